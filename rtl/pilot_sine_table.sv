// Sine and cosine of one lane's pilot phase, folded from a quarter-wave table.
module pilot_sine_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         phase_index,
  output logic signed [11:0] sine,
  output logic signed [11:0] cosine
);

  logic [1:0]  quadrant;
  logic [7:0]  sine_address;
  logic [7:0]  cosine_address;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // Every phase is zero until the first tuning word is loaded, so the
  // outputs reset to the table values of phase 0 (sine Q[0], cosine Q[255]).
  // Frame 0 passes this stage while the partition is still in reset.
  localparam logic signed [11:0] SINE_AT_ZERO = 12'sd6;
  localparam logic signed [11:0] COSINE_AT_ZERO = 12'sd2047;

  // QUADRANT FOLDING
  // The cosine is the sine one quadrant later, so its mirror and sign bits
  // come from the next quadrant number.
  assign quadrant = phase_index[9:8];
  assign sine_address = quadrant[0] ? ~phase_index[7:0] : phase_index[7:0];
  assign cosine_address = quadrant[0] ? phase_index[7:0] : ~phase_index[7:0];
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  nco_quarter_table u_sine_table (
    .index (sine_address),
    .value (sine_magnitude)
  );

  nco_quarter_table u_cosine_table (
    .index (cosine_address),
    .value (cosine_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= SINE_AT_ZERO;
      cosine <= COSINE_AT_ZERO;
    end else begin
      sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
      cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    end
  end

endmodule
