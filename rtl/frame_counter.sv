// Frame counter that raises dump with the last frame of every block.
module frame_counter (
  input  logic clk,
  input  logic rst_n,
  output logic dump,
  output logic dump_near      // frames 1021 to 1023 at the coming edge
);

  logic [9:0] frame;
  logic       dump_next;

  // The counter holds the number of the frame that the input registers take
  // at the coming edge, so the dump register loads together with frame 1023.
  assign dump_next = &frame;
  assign dump_near = (&frame[9:2]) && (frame[1:0] != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      dump  <= 1'b0;
    end else begin
      frame <= frame + 10'd1;
      dump  <= dump_next;
    end
  end

endmodule
