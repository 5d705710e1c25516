// Pilot rebuild from the held sums and the notch that subtracts it from one lane.
module pilot_notch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] sine,
  input  logic signed [11:0] cosine,
  input  logic signed [22:0] held_in_phase,
  input  logic signed [22:0] held_quadrature,
  input  logic               sums_load,
  input  logic signed [11:0] sample,
  output logic signed [13:0] notched
);

  logic signed [22:0] notch_in_phase;
  logic signed [22:0] notch_quadrature;
  logic signed [34:0] in_phase_product;
  logic signed [34:0] quadrature_product;
  logic signed [35:0] pilot_sum;
  logic signed [13:0] pilot;
  logic signed [14:0] difference;
  logic               sums_clk;

  // NOTCH SUMS
  // A separate copy, because the notch takes a block's sums NOTCH_LAG frames
  // after the block ends, later than the held sums are read out.
  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_load),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_in_phase <= '0;
      notch_quadrature <= '0;
    end else begin
      notch_in_phase <= held_in_phase;
      notch_quadrature <= held_quadrature;
    end
  end

  // PILOT REBUILD
  assign pilot_sum = 36'(in_phase_product) + 36'(quadrature_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_product <= '0;
      quadrature_product <= '0;
      pilot <= '0;
    end else begin
      in_phase_product <= notch_in_phase * cosine;
      quadrature_product <= notch_quadrature * sine;
      pilot <= 14'(pilot_sum >>> 21);
    end
  end

  // NOTCH
  assign difference = 15'(sample) - 15'(pilot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notched <= '0;
    end else if (difference > 15'sd8191) begin
      notched <= 14'sd8191;
    end else if (difference < -15'sd8192) begin
      notched <= -14'sd8192;
    end else begin
      notched <= difference[13:0];
    end
  end

endmodule
