// Skew correction partition serving lanes 2p and 2p+1.
module lane_pair #(
  parameter int FARROW_TAPS = 3
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic [1:0]         pair_index,
  input  logic signed [11:0] raw_lane0,
  input  logic signed [11:0] raw_lane1,
  output logic signed [13:0] cor_lane0,
  output logic signed [13:0] cor_lane1,
  output logic               cor_valid,
  input  logic signed [13:0] xw_in0,
  input  logic signed [13:0] xw_in1,
  input  logic signed [13:0] xe_in0,
  input  logic signed [13:0] xe_in1,
  output logic signed [13:0] xw_out0,
  output logic signed [13:0] xw_out1,
  output logic signed [13:0] xe_out0,
  output logic signed [13:0] xe_out1,
  input  logic               dump,
  input  logic [1:0]         dump_sel,
  output logic signed [22:0] dump_word,
  input  logic [15:0]        dly_lane0,
  input  logic [15:0]        dly_lane1,
  input  logic               dly_apply,
  input  logic               capture,
  input  logic               cfg_sel,
  input  logic               cfg_write,
  input  logic [9:0]         cfg_addr,
  input  logic [23:0]        cfg_wdata,
  output logic [15:0]        cfg_rdata,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  // Frame 0 reaches the output register 14 edges after the first edge out
  // of reset.
  localparam logic [3:0] VALID_EDGE = 4'd14;

  logic signed [11:0] sample0;
  logic signed [11:0] sample1;
  logic               capture_stage;
  logic [1:0]         dump_sel_stage;
  logic [6:0]         dump_stage;
  logic               block_end;
  logic               sums_load;
  logic [3:0]         valid_count;

  logic [23:0]        tune_word;
  logic               tune_pending;
  logic               tune_load;
  logic [9:0]         phase_index0;
  logic [9:0]         phase_index1;
  logic signed [11:0] sine0;
  logic signed [11:0] cosine0;
  logic signed [11:0] sine1;
  logic signed [11:0] cosine1;

  logic signed [22:0] held_in_phase0;
  logic signed [22:0] held_quadrature0;
  logic signed [22:0] held_in_phase1;
  logic signed [22:0] held_quadrature1;
  logic signed [13:0] notched0;
  logic signed [13:0] notched1;

  logic [15:0]        active_delay0;
  logic [15:0]        active_delay1;
  logic [15:0]        sample_delay0;
  logic [15:0]        sample_delay1;
  logic signed [13:0] taps [6];
  logic signed [15:0] coefficients [4][FARROW_TAPS];

  logic               memory_access;
  logic               memory_write;
  logic               memory_lane;
  logic [7:0]         memory_address;
  logic [15:0]        memory_data;
  logic               memory_dropped;
  logic [15:0]        memory_read0;
  logic [15:0]        memory_read1;

  if (FARROW_TAPS < 3 || FARROW_TAPS > 4) begin : g_taps_check
    $error("FARROW_TAPS must be 3 or 4");
  end

  // INPUT REGISTERS
  // Stage 2 of the lanes, which also feeds the capture SRAM writes.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample0 <= '0;
      sample1 <= '0;
      capture_stage <= 1'b0;
      dump_sel_stage <= '0;
    end else begin
      sample0 <= raw_lane0;
      sample1 <= raw_lane1;
      capture_stage <= capture;
      dump_sel_stage <= dump_sel;
    end
  end

  // DUMP TIMING
  // dump_stage[i] is high i+1 cycles after the dump at the pins. The last
  // product of a block reaches the sums two cycles after the dump, and the
  // notch takes the block's sums for frame 1024j+1032, seven cycles after.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_stage <= '0;
    end else begin
      dump_stage <= {dump_stage[5:0], dump};
    end
  end

  assign block_end = dump_stage[1];
  assign sums_load = dump_stage[6];

  // PILOT NCO AND TABLES
  pilot_nco u_nco (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pair_index   (pair_index),
    .tune_word    (tune_word),
    .tune_pending (tune_pending),
    .tune_load    (tune_load),
    .phase_index0 (phase_index0),
    .phase_index1 (phase_index1)
  );

  pilot_sine_table u_table0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .phase_index (phase_index0),
    .sine        (sine0),
    .cosine      (cosine0)
  );

  pilot_sine_table u_table1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .phase_index (phase_index1),
    .sine        (sine1),
    .cosine      (cosine1)
  );

  // DEMODULATORS
  iq_demodulator u_demodulator0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample          (sample0),
    .sine            (sine0),
    .cosine          (cosine0),
    .block_end       (block_end),
    .held_in_phase   (held_in_phase0),
    .held_quadrature (held_quadrature0)
  );

  iq_demodulator u_demodulator1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample          (sample1),
    .sine            (sine1),
    .cosine          (cosine1),
    .block_end       (block_end),
    .held_in_phase   (held_in_phase1),
    .held_quadrature (held_quadrature1)
  );

  // NOTCHES
  pilot_notch u_notch0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sine            (sine0),
    .cosine          (cosine0),
    .held_in_phase   (held_in_phase0),
    .held_quadrature (held_quadrature0),
    .sums_load       (sums_load),
    .sample          (sample0),
    .notched         (notched0)
  );

  pilot_notch u_notch1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sine            (sine1),
    .cosine          (cosine1),
    .held_in_phase   (held_in_phase1),
    .held_quadrature (held_quadrature1),
    .sums_load       (sums_load),
    .sample          (sample1),
    .notched         (notched1)
  );

  // NEIGHBOUR EXCHANGE
  assign xw_out0 = notched0;
  assign xw_out1 = notched1;
  assign xe_out0 = notched0;
  assign xe_out1 = notched1;

  delay_registers u_delays (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .apply         (dly_apply),
    .shadow_delay0 (dly_lane0),
    .shadow_delay1 (dly_lane1),
    .active_delay0 (active_delay0),
    .active_delay1 (active_delay1)
  );

  tap_alignment u_alignment (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pair_index    (pair_index),
    .own0          (notched0),
    .own1          (notched1),
    .west0         (xw_in0),
    .west1         (xw_in1),
    .east0         (xe_in0),
    .east1         (xe_in1),
    .active_delay0 (active_delay0),
    .active_delay1 (active_delay1),
    .taps          (taps),
    .sample_delay0 (sample_delay0),
    .sample_delay1 (sample_delay1)
  );

  // FARROW FILTERS
  farrow_filter #(
    .FARROW_TAPS (FARROW_TAPS),
    .LANE        (0)
  ) u_farrow0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .taps         (taps),
    .sample_delay (sample_delay0),
    .coefficients (coefficients),
    .corrected    (cor_lane0)
  );

  farrow_filter #(
    .FARROW_TAPS (FARROW_TAPS),
    .LANE        (1)
  ) u_farrow1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .taps         (taps),
    .sample_delay (sample_delay1),
    .coefficients (coefficients),
    .corrected    (cor_lane1)
  );

  // OUTPUT VALID
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_count <= '0;
      cor_valid <= 1'b0;
    end else begin
      if (valid_count != VALID_EDGE) begin
        valid_count <= valid_count + 4'd1;
      end
      cor_valid <= (valid_count == VALID_EDGE);
    end
  end

  // HELD SUM READOUT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_word <= '0;
    end else begin
      case (dump_sel_stage)
        2'd0: dump_word <= held_in_phase0;
        2'd1: dump_word <= held_quadrature0;
        2'd2: dump_word <= held_in_phase1;
        default: dump_word <= held_quadrature1;
      endcase
    end
  end

  // CONFIGURATION AND CAPTURE
  config_slave #(
    .FARROW_TAPS (FARROW_TAPS)
  ) u_config (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .select         (cfg_sel),
    .write          (cfg_write),
    .address        (cfg_addr),
    .write_data     (cfg_wdata),
    .read_data      (cfg_rdata),
    .coefficients   (coefficients),
    .tune_word      (tune_word),
    .tune_pending   (tune_pending),
    .tune_load      (tune_load),
    .memory_access  (memory_access),
    .memory_write   (memory_write),
    .memory_lane    (memory_lane),
    .memory_address (memory_address),
    .memory_data    (memory_data),
    .memory_dropped (memory_dropped),
    .memory_read0   (memory_read0),
    .memory_read1   (memory_read1)
  );

  capture_controller u_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .capture        (capture_stage),
    .sample0        (sample0),
    .sample1        (sample1),
    .access         (memory_access),
    .access_write   (memory_write),
    .access_lane    (memory_lane),
    .access_address (memory_address),
    .access_data    (memory_data),
    .access_dropped (memory_dropped),
    .read_data0     (memory_read0),
    .read_data1     (memory_read1)
  );

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
