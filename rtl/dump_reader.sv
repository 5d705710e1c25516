// Dump reader that fetches one lane's held I and Q sums from its partition.
module dump_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lane,
  input  logic         select_i,
  input  logic         select_q,
  input  logic         take_i,
  input  logic         take_q,
  output logic [1:0]   dump_sel,
  input  logic [91:0]  dump_word,    // partition p at [23p+22:23p]
  output logic [22:0]  sample_i,
  output logic [22:0]  sample_q
);

  // SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_sel <= '0;
    end else if (select_i || select_q) begin
      dump_sel <= {lane[0], select_q};
    end
  end

  // PARTITION WORDS
  logic [91:0] word_pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pins <= '0;
    end else begin
      word_pins <= dump_word;
    end
  end

  // LANE SUMS
  logic [22:0] word;
  logic        sample_clk;

  assign word = word_pins[23*lane[2:1] +: 23];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (take_i || take_q),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      if (take_i) begin
        sample_i <= word;
      end
      if (take_q) begin
        sample_q <= word;
      end
    end
  end

endmodule
