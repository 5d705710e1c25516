// Shadow delay registers, the apply register and the copies of the applied delays.
module shadow_delays (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          software_write,
  input  logic [2:0]    software_lane,
  input  logic [15:0]   software_data,
  input  logic          loop_write,
  input  logic [2:0]    loop_lane,
  input  logic [15:0]   loop_data,
  input  logic          software_apply,
  input  logic          auto_apply,
  output logic [127:0]  shadow,       // lane l at [16l+15:16l]
  output logic [127:0]  active,
  output logic          apply
);

  // SHADOW REGISTERS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic software_hit;
    logic loop_hit;
    logic gated_clk;

    assign software_hit = software_write && (software_lane == 3'(lane));
    assign loop_hit     = loop_write && (loop_lane == 3'(lane));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (software_hit || loop_hit),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // software wins a write in the same cycle as the loop
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[16*lane +: 16] <= '0;
      end else begin
        shadow[16*lane +: 16] <= software_hit ? software_data : loop_data;
      end
    end
  end

  // APPLY REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= software_apply || auto_apply;
    end
  end

  // APPLIED COPIES
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

endmodule
