// One Farrow branch, the sum of its tap products scaled to c_b.
module farrow_branch #(
  parameter int FARROW_TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] taps [FARROW_TAPS],
  input  logic signed [15:0] coefficients [FARROW_TAPS],
  output logic signed [19:0] branch_sum
);

  logic signed [29:0] products [FARROW_TAPS];
  logic signed [31:0] product_total;

  // TAP PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      products <= '{default: '0};
    end else begin
      for (int t = 0; t < FARROW_TAPS; t++) begin
        products[t] <= taps[t] * coefficients[t];
      end
    end
  end

  // BRANCH SUM
  always_comb begin
    product_total = '0;
    for (int t = 0; t < FARROW_TAPS; t++) begin
      product_total = product_total + 32'(products[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_sum <= '0;
    end else begin
      branch_sum <= 20'(product_total >>> 12);
    end
  end

endmodule
