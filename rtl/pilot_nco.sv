// Pilot NCO of a lane pair, giving each lane the phase of its own sampling instant.
module pilot_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  pair_index,
  input  logic [23:0] tune_word,
  input  logic        tune_pending,
  output logic        tune_load,
  output logic [9:0]  phase_index0,
  output logic [9:0]  phase_index1
);

  // The pilot rebuild needs the table value of frame k one cycle before
  // frame k is at the partition pins, so the accumulator runs three frames
  // ahead of the pins. A new word must therefore be taken while frame 1021
  // of the block is at the pins, to be active from frame 0 of the next one,
  // and a commit that reaches the pins less than three cycles before the
  // dump waits for the following dump.
  localparam logic [9:0] SWITCH_FRAME = 10'd1021;

  logic [9:0]  frame_count;
  logic [23:0] frame_phase;
  logic [23:0] active_word;
  logic [23:0] step_word;
  logic [23:0] lane0_phase;
  logic [23:0] lane1_phase;
  logic [23:0] lane0_number;
  logic [23:0] lane1_number;
  logic        word_clk;

  // FRAME COUNT
  // Holds the number of the frame at the pins, modulo the block length.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '1;
    end else begin
      frame_count <= frame_count + 10'd1;
    end
  end

  assign tune_load = tune_pending && (frame_count == SWITCH_FRAME);
  assign step_word = tune_load ? tune_word : active_word;

  // ACTIVE WORD
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tune_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_word <= '0;
    end else begin
      active_word <= tune_word;
    end
  end

  // FRAME ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + {step_word[20:0], 3'b000};
    end
  end

  // LANE PHASES
  assign lane0_number = {21'd0, pair_index, 1'b0};
  assign lane1_number = {21'd0, pair_index, 1'b1};
  assign lane0_phase = frame_phase + step_word * lane0_number;
  assign lane1_phase = frame_phase + step_word * lane1_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_index0 <= '0;
      phase_index1 <= '0;
    end else begin
      phase_index0 <= 10'(lane0_phase >> 14);
      phase_index1 <= 10'(lane1_phase >> 14);
    end
  end

endmodule
