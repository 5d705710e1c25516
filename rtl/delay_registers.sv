// Active delay registers of both lanes, loaded by the common apply strobe.
module delay_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apply,
  input  logic [15:0] shadow_delay0,
  input  logic [15:0] shadow_delay1,
  output logic [15:0] active_delay0,
  output logic [15:0] active_delay1
);

  logic delay_clk;

  // The apply strobe and the shadow delays come straight from the top's
  // registers with no input register here, so the load lands on the edge
  // after the strobe.
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay0 <= '0;
      active_delay1 <= '0;
    end else begin
      active_delay0 <= shadow_delay0;
      active_delay1 <= shadow_delay1;
    end
  end

endmodule
