// I/Q demodulator of one lane with the held sums of the last block.
module iq_demodulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] sine,
  input  logic signed [11:0] cosine,
  input  logic               block_end,
  output logic signed [22:0] held_in_phase,
  output logic signed [22:0] held_quadrature
);

  logic signed [11:0] sine_delayed;
  logic signed [11:0] cosine_delayed;
  logic signed [11:0] sine_aligned;
  logic signed [11:0] cosine_aligned;
  logic signed [23:0] in_phase_product;
  logic signed [23:0] quadrature_product;
  logic signed [32:0] in_phase_sum;
  logic signed [32:0] quadrature_sum;
  logic signed [32:0] in_phase_total;
  logic signed [32:0] quadrature_total;
  logic               held_clk;

  // TABLE ALIGNMENT
  // The table value of a frame leaves the table two cycles before its
  // sample leaves the partition input register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_delayed <= '0;
      cosine_delayed <= '0;
      sine_aligned <= '0;
      cosine_aligned <= '0;
    end else begin
      sine_delayed <= sine;
      cosine_delayed <= cosine;
      sine_aligned <= sine_delayed;
      cosine_aligned <= cosine_delayed;
    end
  end

  // PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_product <= '0;
      quadrature_product <= '0;
    end else begin
      in_phase_product <= sample * cosine_aligned;
      quadrature_product <= sample * sine_aligned;
    end
  end

  // BLOCK SUMS
  assign in_phase_total = in_phase_sum + 33'(in_phase_product);
  assign quadrature_total = quadrature_sum + 33'(quadrature_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_sum <= '0;
      quadrature_sum <= '0;
    end else if (block_end) begin
      in_phase_sum <= '0;
      quadrature_sum <= '0;
    end else begin
      in_phase_sum <= in_phase_total;
      quadrature_sum <= quadrature_total;
    end
  end

  // HELD SUMS
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_in_phase <= '0;
      held_quadrature <= '0;
    end else begin
      held_in_phase <= 23'(in_phase_total >>> 10);
      held_quadrature <= 23'(quadrature_total >>> 10);
    end
  end

endmodule
