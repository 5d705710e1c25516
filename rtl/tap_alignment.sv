// Tap registers T and frame alignment registers D of the neighbour exchange.
module tap_alignment (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         pair_index,
  input  logic signed [13:0] own0,
  input  logic signed [13:0] own1,
  input  logic signed [13:0] west0,
  input  logic signed [13:0] west1,
  input  logic signed [13:0] east0,
  input  logic signed [13:0] east1,
  input  logic [15:0]        active_delay0,
  input  logic [15:0]        active_delay1,
  output logic signed [13:0] taps [6],
  output logic [15:0]        sample_delay0,
  output logic [15:0]        sample_delay1
);

  logic signed [13:0] tap_stage [6];
  logic signed [13:0] aligned_stage [6];
  logic               wrap_east;

  // TAP REGISTERS T
  // Order is lanes 2p-2 to 2p+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_stage <= '{default: '0};
    end else begin
      tap_stage[0] <= west0;
      tap_stage[1] <= west1;
      tap_stage[2] <= own0;
      tap_stage[3] <= own1;
      tap_stage[4] <= east0;
      tap_stage[5] <= east1;
    end
  end

  // ALIGNMENT REGISTERS D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_stage <= '{default: '0};
      sample_delay0 <= '0;
      sample_delay1 <= '0;
    end else begin
      aligned_stage <= tap_stage;
      sample_delay0 <= active_delay0;
      sample_delay1 <= active_delay1;
    end
  end

  // TAP SELECTION
  // The east inputs of the last partition come from lanes 0 and 1 of the
  // next frame, which arrive one frame early, so they skip stage D.
  assign wrap_east = (pair_index == 2'd3);

  assign taps[0] = aligned_stage[0];
  assign taps[1] = aligned_stage[1];
  assign taps[2] = aligned_stage[2];
  assign taps[3] = aligned_stage[3];
  assign taps[4] = wrap_east ? tap_stage[4] : aligned_stage[4];
  assign taps[5] = wrap_east ? tap_stage[5] : aligned_stage[5];

endmodule
