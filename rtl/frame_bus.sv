// Two pipeline stages of the channelizer frame bus.
module frame_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] bus_in,
  input  logic         bus_in_valid,
  output logic [127:0] bus_out,
  output logic         bus_out_valid
);

  logic [127:0] west_data;     // stage 1, west end
  logic         west_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data     <= '0;
      west_valid    <= 1'b0;
      bus_out       <= '0;
      bus_out_valid <= 1'b0;
    end else begin
      west_data     <= bus_in;
      west_valid    <= bus_in_valid;
      bus_out       <= west_data;
      bus_out_valid <= west_valid;
    end
  end

endmodule
