// Capture strobe to the partitions and the busy flag that covers their writes.
module capture_control (
  input  logic clk,
  input  logic rst_n,
  input  logic start,        // CMD.CAPTURE written
  output logic capture,
  output logic busy
);

  // Busy covers the strobe cycle and the 256 writes, which start one cycle
  // later behind the partition input register.
  localparam int unsigned BUSY_CYCLES = 257;

  logic [8:0] remaining;

  assign busy = (remaining != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture   <= 1'b0;
      remaining <= '0;
    end else begin
      capture <= start && !busy;
      if (start && !busy) begin
        remaining <= 9'(BUSY_CYCLES);
      end else if (busy) begin
        remaining <= remaining - 9'd1;
      end
    end
  end

endmodule
