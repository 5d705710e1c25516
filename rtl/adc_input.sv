// Input registers for the eight sub-ADC lanes.
module adc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  adc_lanes,    // lane l at [12l+11:12l]
  output logic [95:0]  raw_lanes
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_lanes <= '0;
    end else begin
      raw_lanes <= adc_lanes;
    end
  end

endmodule
