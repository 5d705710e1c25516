// Per-dump pass over the eight lanes: fetch, CORDIC, loop estimator, log and apply.
module loop_estimator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // control
  input  logic          dump,
  input  logic          tune_load,
  input  logic          loop_enable,
  input  logic          hold,
  input  logic [3:0]    smoothing_shift,
  input  logic [15:0]   loop_gain,
  input  logic [15:0]   amplitude_threshold,
  input  logic [127:0]  shadow,

  // dump reader and CORDIC
  output logic [2:0]    lane,
  output logic          select_i,
  output logic          select_q,
  output logic          take_i,
  output logic          take_q,
  input  logic [15:0]   log_i,        // I[22:7] of the lane
  input  logic [15:0]   log_q,
  output logic          cordic_load,
  output logic          cordic_iterate,
  input  logic [15:0]   phase,
  input  logic [15:0]   amplitude,

  // results
  output logic          loop_write,
  output logic [15:0]   loop_data,
  output logic          log_write,
  output logic [31:0]   log_iq_word,
  output logic [31:0]   log_delay_word,
  output logic          auto_apply,
  output logic [7:0]    status_weak,
  output logic          status_hold,
  output logic [15:0]   dump_count
);

  // The first select reaches the partitions 16 cycles after the dump, and the
  // automatic apply leaves its register 515 cycles after the dump.
  localparam logic [9:0] FIRST_LANE_CYCLE = 10'd14;
  localparam logic [9:0] APPLY_CYCLE      = 10'd514;
  localparam logic [5:0] LAST_STEP        = 6'd59;

  // PASS SEQUENCER
  logic [9:0] cycle;           // cycles since the dump
  logic       running;
  logic       stepping;
  logic [5:0] step;
  logic       pass_enabled;
  logic       pass_hold;
  logic       sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (dump || running),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle        <= '0;
      running      <= 1'b0;
      stepping     <= 1'b0;
      step         <= '0;
      lane         <= '0;
      pass_enabled <= 1'b0;
      pass_hold    <= 1'b0;
    end else if (dump) begin
      cycle        <= 10'd1;
      running      <= 1'b1;
      pass_enabled <= loop_enable && !hold && !tune_load;
      pass_hold    <= hold;
    end else begin
      cycle <= cycle + 10'd1;
      if (cycle == APPLY_CYCLE) begin
        running <= 1'b0;
      end
      if (cycle == FIRST_LANE_CYCLE) begin
        stepping <= 1'b1;
        step     <= '0;
        lane     <= '0;
      end else if (stepping) begin
        if (step == LAST_STEP) begin
          step <= '0;
          lane <= lane + 3'd1;
          if (lane == 3'd7) begin
            stepping <= 1'b0;
          end
        end else begin
          step <= step + 6'd1;
        end
      end
    end
  end

  assign auto_apply = running && pass_enabled && (cycle == APPLY_CYCLE);

  // STEP DECODE
  logic at_result;
  logic multiplying;
  logic at_target;
  logic at_correction;
  logic at_update;

  assign select_i       = stepping && (step == 6'd0);
  assign select_q       = stepping && (step == 6'd1);
  assign take_i         = stepping && (step == 6'd4);
  assign take_q         = stepping && (step == 6'd5);
  assign cordic_load    = stepping && (step == 6'd6);
  assign cordic_iterate = stepping && (step >= 6'd7) && (step <= 6'd38);
  assign at_result      = stepping && (step == 6'd39);
  assign multiplying    = stepping && (step >= 6'd40) && (step <= 6'd55);
  assign at_target      = stepping && (step == 6'd56);
  assign at_correction  = stepping && (step == 6'd57);
  assign at_update      = stepping && (step == 6'd58);
  assign log_write      = stepping && (step == 6'd59);

  // LANE RESULT
  logic [15:0] reference_phase;  // lane 0
  logic [15:0] lane_amplitude;
  logic [7:0]  weak_lanes;
  logic        result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (at_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_phase <= '0;
      lane_amplitude  <= '0;
      weak_lanes            <= '0;
    end else begin
      if (lane == 3'd0) begin
        reference_phase <= phase;
      end
      lane_amplitude <= amplitude;
      weak_lanes[lane]     <= amplitude < amplitude_threshold;
    end
  end

  // GAIN PRODUCT
  // Shift-and-add over the 16 gain bits, one bit per cycle, while the CORDIC
  // is idle. The low half starts as the gain and fills with product bits.
  logic signed [15:0] difference;
  logic signed [16:0] product_high;
  logic        [15:0] product_low;
  logic signed [17:0] partial;
  logic               product_clk;

  assign partial = 18'(product_high) + (product_low[0] ? 18'(difference) : 18'sd0);

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (at_result || multiplying),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference   <= '0;
      product_high <= '0;
      product_low  <= '0;
    end else if (at_result) begin
      difference   <= signed'(phase - reference_phase);
      product_high <= '0;
      product_low  <= loop_gain;
    end else begin
      product_high <= partial[17:1];
      product_low  <= {partial[0], product_low[15:1]};
    end
  end

  // MEASURED DELAY
  logic signed [23:0] product_scaled;
  logic signed [15:0] reference_delay;
  logic signed [24:0] target_wide;
  logic signed [15:0] target;
  logic signed [15:0] lane_delay;     // shadow of the lane as the update starts
  logic signed [16:0] correction;
  logic               target_clk;

  assign product_scaled  = {product_high, product_low[15:9]};
  assign reference_delay = signed'(shadow[15:0]);
  assign target_wide     = 25'(reference_delay) - 25'(product_scaled);

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (at_target || at_correction),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target     <= '0;
      lane_delay <= '0;
      correction <= '0;
    end else if (at_target) begin
      target     <= saturate(target_wide);
      lane_delay <= signed'(shadow[16*lane +: 16]);
    end else begin
      correction <= (17'(target) - 17'(lane_delay)) >>> smoothing_shift;
    end
  end

  // SMOOTHED UPDATE
  // A software write between the start of the update and the loop's write
  // is overwritten, unless it falls in the same cycle as the loop's write.
  logic signed [17:0] updated;

  assign updated    = 18'(lane_delay) + 18'(correction);
  assign loop_data  = saturate(25'(updated));

  assign loop_write = at_update && pass_enabled && (lane != 3'd0) && !weak_lanes[0] && !weak_lanes[lane];

  // LOG WORDS
  assign log_iq_word    = {log_i, log_q};
  assign log_delay_word = {lane_amplitude, shadow[16*lane +: 16]};

  // STATUS
  logic status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (log_write && (lane == 3'd7)),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_weak <= '0;
      status_hold <= 1'b0;
      dump_count  <= '0;
    end else begin
      status_weak <= weak_lanes;
      status_hold <= pass_hold;
      dump_count  <= dump_count + 16'd1;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -25'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
