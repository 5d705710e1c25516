// Core-domain control and status registers, with the tuning commit.
module register_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // access from the handshake engine
  input  logic          write,
  input  logic [4:0]    index,        // word offset from 0x0800
  input  logic [23:0]   wdata,
  output logic [31:0]   rdata,

  // tuning commit
  input  logic          dump,
  input  logic          broadcast_issue,
  output logic          tune_load,
  output logic [23:0]   tune_word,

  // status sources
  input  logic          capture_busy,
  input  logic [7:0]    status_weak,
  input  logic          status_hold,
  input  logic [15:0]   dump_count,
  input  logic [4:0]    log_pointer,
  input  logic [127:0]  shadow,
  input  logic [127:0]  active,

  // control outputs
  output logic          loop_enable,
  output logic          hold,
  output logic [3:0]    smoothing_shift,
  output logic [15:0]   loop_gain_active,
  output logic [15:0]   amplitude_threshold,
  output logic          command_apply,
  output logic          command_capture,
  output logic          shadow_write,
  output logic [2:0]    shadow_lane,
  output logic [15:0]   shadow_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5453_4301;

  // ADDRESS DECODE
  logic write_ctrl;
  logic write_tune;
  logic write_gain;
  logic write_threshold;

  assign write_ctrl      = write && (index == 5'h01);
  assign write_tune      = write && (index == 5'h04);
  assign write_gain      = write && (index == 5'h05);
  assign write_threshold = write && (index == 5'h06);

  assign command_apply   = write && (index == 5'h02) && wdata[0];
  assign command_capture = write && (index == 5'h02) && wdata[1];

  assign shadow_write = write && (index[4:3] == 2'b10);
  assign shadow_lane  = index[2:0];
  assign shadow_data  = wdata[15:0];

  // CONTROL REGISTERS
  logic ctrl_clk;
  logic tune_clk;
  logic gain_clk;
  logic threshold_clk;
  logic [15:0] loop_gain;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  clock_gate u_tune_gate (
    .clk         (clk),
    .enable      (write_tune),
    .test_enable (scan_en),
    .gated_clk   (tune_clk)
  );

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (write_gain),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable     <= 1'b0;
      hold            <= 1'b0;
      smoothing_shift <= '0;
    end else begin
      loop_enable     <= wdata[0];
      hold            <= wdata[1];
      smoothing_shift <= wdata[7:4];
    end
  end

  always_ff @(posedge tune_clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_word <= '0;
    end else begin
      tune_word <= wdata[23:0];
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_gain <= '0;
    end else begin
      loop_gain <= wdata[15:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_threshold <= '0;
    end else begin
      amplitude_threshold <= wdata[15:0];
    end
  end

  // TUNING COMMIT
  // The pending flag rises with the broadcast at the partition pins, and the
  // configuration master never sends the broadcast close to a dump, so a flag
  // seen at a dump was set in an earlier cycle, as in every partition.
  logic        tune_pending;
  logic [23:0] tune_word_sent;
  logic [23:0] tune_word_active;
  logic        sent_clk;
  logic        load_clk;

  assign tune_load = dump && tune_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_pending <= 1'b0;
    end else begin
      tune_pending <= broadcast_issue || (tune_pending && !dump);
    end
  end

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (broadcast_issue),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_word_sent <= '0;
    end else begin
      tune_word_sent <= tune_word;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (tune_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_word_active <= '0;
      loop_gain_active <= '0;
    end else begin
      tune_word_active <= tune_word_sent;
      loop_gain_active <= loop_gain;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] status;

  assign status = {dump_count, status_weak, 4'b0000, status_weak[0], status_hold,
                   tune_pending, capture_busy};

  always_comb begin
    rdata = '0;
    if (index[4]) begin
      if (index[3]) begin
        rdata[15:0] = active[16*index[2:0] +: 16];
      end else begin
        rdata[15:0] = shadow[16*index[2:0] +: 16];
      end
    end else begin
      case (index[3:0])
        4'h0:    rdata = IDENTIFIER;
        4'h1:    rdata = {24'd0, smoothing_shift, 2'b00, hold, loop_enable};
        4'h3:    rdata = status;
        4'h4:    rdata = {8'd0, tune_word};
        4'h5:    rdata = {16'd0, loop_gain};
        4'h6:    rdata = {16'd0, amplitude_threshold};
        4'h7:    rdata = {27'd0, log_pointer};
        4'h8:    rdata = {8'd0, tune_word_active};
        4'h9:    rdata = {16'd0, loop_gain_active};
        default: rdata = '0;
      endcase
    end
  end

endmodule
