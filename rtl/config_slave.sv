// Configuration slave of a lane pair, holding the Farrow coefficients and the tuning word shadow.
module config_slave #(
  parameter int FARROW_TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               select,
  input  logic               write,
  input  logic [9:0]         address,
  input  logic [23:0]        write_data,
  output logic [15:0]        read_data,
  output logic signed [15:0] coefficients [4][FARROW_TAPS],
  output logic [23:0]        tune_word,
  output logic               tune_pending,
  input  logic               tune_load,
  output logic               memory_access,
  output logic               memory_write,
  output logic               memory_lane,
  output logic [7:0]         memory_address,
  output logic [15:0]        memory_data,
  input  logic               memory_dropped,
  input  logic [15:0]        memory_read0,
  input  logic [15:0]        memory_read1
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_MEMORY0,
    READ_MEMORY1,
    READ_COEFFICIENT
  } read_source_t;

  logic               select_stage;
  logic               write_stage;
  logic [9:0]         address_stage;
  logic [23:0]        data_stage;
  logic               memory_hit;
  logic               coefficient_hit;
  logic               tune_hit;
  logic [1:0]         branch_number;
  logic [2:0]         tap_number;
  logic [1:0]         tap_index;
  logic               tune_write;
  logic [23:0]        tune_shadow;
  logic               pending_flag;
  logic               shadow_clk;
  logic signed [15:0] coefficient_read;
  logic signed [15:0] coefficient_word;
  read_source_t       read_source;
  logic               read_first;
  logic               read_second;
  read_source_t       source_first;
  read_source_t       source_second;

  // RESET COEFFICIENTS
  // Lagrange interpolator on the nodes -1, 0, 1 and 2 for four taps, its
  // quadratic form on -1, 0 and 1 for three.
  function automatic logic signed [15:0] reset_coefficient(logic [1:0] branch, logic [1:0] tap);
    logic signed [15:0] cubic [4][4];
    logic signed [15:0] quadratic [4][3];
    cubic = '{
      '{16'sd0, 16'sd16384, 16'sd0, 16'sd0},
      '{-16'sd5461, -16'sd8192, 16'sd16384, -16'sd2731},
      '{16'sd8192, -16'sd16384, 16'sd8192, 16'sd0},
      '{-16'sd2731, 16'sd8192, -16'sd8192, 16'sd2731}
    };
    quadratic = '{
      '{16'sd0, 16'sd16384, 16'sd0},
      '{-16'sd8192, 16'sd0, 16'sd8192},
      '{16'sd8192, -16'sd16384, 16'sd8192},
      '{16'sd0, 16'sd0, 16'sd0}
    };
    if (FARROW_TAPS == 4) begin
      return cubic[branch][tap];
    end
    return quadratic[branch][tap];
  endfunction

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_stage <= 1'b0;
      write_stage <= 1'b0;
      address_stage <= '0;
      data_stage <= '0;
    end else begin
      select_stage <= select;
      write_stage <= write;
      address_stage <= address;
      data_stage <= write_data;
    end
  end

  // ADDRESS DECODE
  assign memory_hit = (address_stage[9] == 1'b0);
  assign branch_number = address_stage[4:3];
  assign tap_number = address_stage[2:0];
  assign coefficient_hit = (address_stage[9:5] == 5'b10000) && (tap_number < 3'(FARROW_TAPS));
  assign tune_hit = (address_stage == 10'h3FF);

  // CAPTURE SRAM ACCESS
  assign memory_access = select_stage && memory_hit;
  assign memory_write = write_stage;
  assign memory_lane = address_stage[8];
  assign memory_address = address_stage[7:0];
  assign memory_data = data_stage[15:0];

  // COEFFICIENTS
  for (genvar b = 0; b < 4; b++) begin : g_branch
    for (genvar t = 0; t < FARROW_TAPS; t++) begin : g_tap
      logic               coefficient_clk;
      logic               coefficient_write;
      logic signed [15:0] coefficient_value;

      assign coefficient_write = select_stage && write_stage && coefficient_hit && (branch_number == 2'(b)) && (tap_number == 3'(t));

      clock_gate u_coefficient_gate (
        .clk         (clk),
        .enable      (coefficient_write),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
      );

      always_ff @(posedge coefficient_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient_value <= reset_coefficient(2'(b), 2'(t));
        end else begin
          coefficient_value <= data_stage[15:0];
        end
      end

      assign coefficients[b][t] = coefficient_value;
    end
  end

  // TUNING WORD SHADOW
  // The NCO may take the word in the very cycle of the write, so the word
  // and the pending flag it sees include a write in progress.
  assign tune_write = select_stage && write_stage && tune_hit;
  assign tune_word = tune_write ? data_stage : tune_shadow;
  assign tune_pending = tune_write || pending_flag;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (tune_write),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_shadow <= '0;
    end else begin
      tune_shadow <= data_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_flag <= 1'b0;
    end else begin
      pending_flag <= tune_pending && !tune_load;
    end
  end

  // READ PIPELINE
  // Select in cycle c, input register in c+1, SRAM read data at its pins in
  // c+2, in the SRAM read data register in c+3 and on cfg_rdata from c+4.
  // Out-of-range taps read tap 0, whose word the read mux then discards, so
  // that no read passes the end of the coefficient array.
  assign tap_index = coefficient_hit ? tap_number[1:0] : 2'd0;
  assign coefficient_word = coefficients[branch_number][tap_index];

  always_comb begin
    read_source = READ_NONE;
    if (memory_hit && !memory_dropped) begin
      read_source = memory_lane ? READ_MEMORY1 : READ_MEMORY0;
    end else if (coefficient_hit) begin
      read_source = READ_COEFFICIENT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      source_first <= READ_NONE;
      source_second <= READ_NONE;
      coefficient_read <= '0;
    end else begin
      read_first <= select_stage && !write_stage;
      read_second <= read_first;
      source_first <= read_source;
      source_second <= source_first;
      if (select_stage && !write_stage) begin
        coefficient_read <= coefficient_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_second) begin
      case (source_second)
        READ_MEMORY0: read_data <= memory_read0;
        READ_MEMORY1: read_data <= memory_read1;
        READ_COEFFICIENT: read_data <= coefficient_read;
        default: read_data <= '0;
      endcase
    end
  end

endmodule
