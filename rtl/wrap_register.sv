// Wrap register that delays lanes 6 and 7 by one frame on their way to partition 0.
module wrap_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] lane6_in,
  input  logic [13:0] lane7_in,
  output logic [13:0] lane6_out,
  output logic [13:0] lane7_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane6_out <= '0;
      lane7_out <= '0;
    end else begin
      lane6_out <= lane6_in;
      lane7_out <= lane7_in;
    end
  end

endmodule
