// Master of the configuration bus to the four partitions.
module config_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request from the handshake engine
  input  logic         request,
  input  logic         write,
  input  logic         broadcast,     // tuning word to every partition
  input  logic [1:0]   partition,
  input  logic [9:0]   address,
  input  logic [15:0]  wdata,
  input  logic [23:0]  tune_word,
  input  logic         dump_near,
  output logic         done,
  output logic [15:0]  rdata,
  output logic         broadcast_issue,

  // bus
  output logic [3:0]   cfg_sel,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [23:0]  cfg_wdata,
  input  logic [63:0]  cfg_rdata      // partition p at [16p+15:16p]
);

  // Read data is valid from the fourth cycle after the select, and a gap of
  // five idle cycles keeps every partition below its access rate.
  localparam logic [2:0] GAP_CYCLES = 3'd5;

  localparam logic [9:0] TUNE_ADDRESS = 10'h3FF;

  logic [2:0]  gap;
  logic        reading;
  logic        issue;
  logic [63:0] rdata_pins;
  logic        bus_clk;

  // ISSUE
  // The partition NCO takes a new word two cycles before the dump reaches its
  // pins, so a broadcast is held back from the last three cycles of a block.
  // Every level then finds the word pending at the same dump.
  assign issue = request && !reading && (gap == '0) && !(broadcast && dump_near);

  assign broadcast_issue = issue && broadcast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
      gap     <= '0;
      reading <= 1'b0;
    end else begin
      if (issue) begin
        cfg_sel <= broadcast ? 4'b1111 : (4'b0001 << partition);
        gap     <= GAP_CYCLES;
      end else begin
        cfg_sel <= '0;
        if (gap != '0) begin
          gap <= gap - 3'd1;
        end
      end
      if (issue && !write && !broadcast) begin
        reading <= 1'b1;
      end else if (gap == '0) begin
        reading <= 1'b0;
      end
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= write || broadcast;
      cfg_addr  <= broadcast ? TUNE_ADDRESS : address;
      cfg_wdata <= broadcast ? tune_word : {8'd0, wdata};
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_pins <= '0;
    end else begin
      rdata_pins <= cfg_rdata;
    end
  end

  assign done  = (issue && (write || broadcast)) || (reading && (gap == '0));
  assign rdata = rdata_pins[16*partition +: 16];

endmodule
