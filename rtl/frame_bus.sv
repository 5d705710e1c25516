// Two pipeline stages of the channelizer frame bus.
module frame_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] bus_in,
  input  logic         bus_in_valid,
  output logic [127:0] bus_out,
  output logic         bus_out_valid
);

  logic [127:0] west_data;     // stage 1, west end
  logic         west_valid;
  logic         bus_out_release;
  logic         east_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data  <= '0;
      west_valid <= 1'b0;
    end else begin
      west_data  <= bus_in;
      west_valid <= bus_in_valid;
    end
  end

  // EAST RESET
  // Stage 2 sits at the far end of the die from the reset synchronizer, so
  // its reset is released through one flop placed beside it: the long wire
  // then has a single load and a whole cycle. Stage 2 leaves reset one cycle
  // after stage 1, which cannot be seen, since stage 1 still holds zero then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_out_release <= 1'b0;
    end else begin
      bus_out_release <= 1'b1;
    end
  end

  assign east_rst_n = test_mode ? rst_n : bus_out_release;

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      bus_out       <= '0;
      bus_out_valid <= 1'b0;
    end else begin
      bus_out       <= west_data;
      bus_out_valid <= west_valid;
    end
  end

endmodule
