// Iterative vectoring CORDIC giving the pilot phase and amplitude of one lane.
module cordic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         iterate,
  input  logic [22:0]  sample_i,
  input  logic [22:0]  sample_q,
  output logic [15:0]  phase,        // unit 2^-16 cycle
  output logic [15:0]  amplitude
);

  logic signed [24:0] x;
  logic signed [24:0] y;
  logic        [15:0] z;
  logic        [3:0]  step;
  logic               cordic_clk;

  // ARCTANGENT TABLE
  // A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)
  logic [15:0] angle;

  always_comb begin
    case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // START VECTOR
  // The vector (I, -Q) is turned into the right half plane first.
  logic signed [24:0] start_i;
  logic signed [24:0] start_q;
  logic               left_half;

  assign start_i   = 25'(signed'(sample_i));
  assign start_q   = 25'(signed'(sample_q));
  assign left_half = sample_i[22];

  // MICRO-ROTATION
  // Each iteration takes two cycles. The first registers the shifted words,
  // already inverted where they are subtracted, and the angle with its sign,
  // and the second adds them with a carry in. Shifter and adder together do
  // not fit one cycle at the slow corner.
  logic signed [24:0] x_addend;
  logic signed [24:0] y_addend;
  logic        [15:0] z_addend;
  logic               negative;      // y < 0 when the words were shifted
  logic               adding;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || iterate),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      x        <= '0;
      y        <= '0;
      z        <= '0;
      step     <= '0;
      adding   <= 1'b0;
      x_addend <= '0;
      y_addend <= '0;
      z_addend <= '0;
      negative <= 1'b0;
    end else if (load) begin
      x      <= left_half ? -start_i : start_i;
      y      <= left_half ? start_q : -start_q;
      z      <= left_half ? 16'h8000 : 16'h0000;
      step   <= '0;
      adding <= 1'b0;
    end else if (!adding) begin
      x_addend <= (y < 0) ? ~(y >>> step) : (y >>> step);
      y_addend <= (y < 0) ? (x >>> step) : ~(x >>> step);
      z_addend <= (y < 0) ? ~angle : angle;
      negative <= (y < 0);
      adding   <= 1'b1;
    end else begin
      x      <= x + x_addend + 25'(negative);
      y      <= y + y_addend + 25'(!negative);
      z      <= z + z_addend + 16'(negative);
      step   <= step + 4'd1;
      adding <= 1'b0;
    end
  end

  assign phase     = z;
  assign amplitude = x[23:8];

endmodule
