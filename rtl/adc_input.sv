// Input registers for the eight sub-ADC lanes.
module adc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  adc_lanes,    // lane l at [12l+11:12l]
  output logic [95:0]  raw_lanes
);

  logic [95:0] sampled;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= '0;
    end else begin
      sampled <= adc_lanes;
    end
  end

  // FALLING-EDGE STAGE
  // The pin registers are clocked early and the partitions' input registers
  // late, so this stage takes each sample half a cycle in between, and
  // neither link needs delay for hold. It has no reset, since a reset tree
  // would have only half a cycle to reach it, and it takes the cleared pin
  // registers' zeros at the first falling edge of a reset.
  always_ff @(negedge clk) begin
    raw_lanes <= sampled;
  end

endmodule
