// Cubic Farrow fractional-delay filter of one lane, from tap window to corrected output.
module farrow_filter #(
  parameter int FARROW_TAPS = 4,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] taps [6],
  input  logic [15:0]        sample_delay,
  input  logic signed [15:0] coefficients [4][FARROW_TAPS],
  output logic signed [13:0] corrected
);

  logic signed [13:0] window [FARROW_TAPS];
  logic [14:0]        mu_stage [3];
  logic signed [19:0] branch_sums [4];

  // TAP WINDOW
  // taps[i] is lane 2p-2+i. A delay at or above zero interpolates from lane
  // l-1 onwards, a negative one from lane l-2 with mu = delay + 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '{default: '0};
    end else begin
      for (int t = 0; t < FARROW_TAPS; t++) begin
        window[t] <= sample_delay[15] ? taps[LANE + t] : taps[LANE + t + 1];
      end
    end
  end

  // MU PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_stage <= '{default: '0};
    end else begin
      mu_stage[0] <= sample_delay[14:0];
      mu_stage[1] <= mu_stage[0];
      mu_stage[2] <= mu_stage[1];
    end
  end

  // BRANCHES
  for (genvar b = 0; b < 4; b++) begin : g_branch
    farrow_branch #(
      .FARROW_TAPS (FARROW_TAPS)
    ) u_branch (
      .clk          (clk),
      .rst_n        (rst_n),
      .taps         (window),
      .coefficients (coefficients[b]),
      .branch_sum   (branch_sums[b])
    );
  end

  // HORNER
  farrow_horner u_horner (
    .clk       (clk),
    .rst_n     (rst_n),
    .branch0   (branch_sums[0]),
    .branch1   (branch_sums[1]),
    .branch2   (branch_sums[2]),
    .branch3   (branch_sums[3]),
    .mu        (mu_stage[2]),
    .corrected (corrected)
  );

endmodule
