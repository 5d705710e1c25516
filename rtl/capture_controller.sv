// Capture of 256 raw samples per lane and the configuration port of the two capture SRAMs.
module capture_controller (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               capture,
  input  logic signed [11:0] sample0,
  input  logic signed [11:0] sample1,
  input  logic               access,
  input  logic               access_write,
  input  logic               access_lane,
  input  logic [7:0]         access_address,
  input  logic [15:0]        access_data,
  output logic               access_dropped,
  output logic [15:0]        read_data0,
  output logic [15:0]        read_data1
);

  logic        busy;
  logic [7:0]  capture_address;
  logic        capture_write;
  logic        access_taken;
  logic [1:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [15:0] memory_data0;
  logic [15:0] memory_data1;
  logic [15:0] memory_read0;
  logic [15:0] memory_read1;

  // CAPTURE SEQUENCE
  // The strobe is registered at the pins in the same cycle as the sample of
  // frame f0, so word 0 is written at once. A strobe while busy is ignored.
  assign capture_write = capture || busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      capture_address <= '0;
    end else if (capture_write) begin
      busy <= (capture_address != 8'hFF);
      capture_address <= capture_address + 8'd1;
    end
  end

  // SRAM PORTS
  // A capture owns both SRAMs while it runs, and a configuration access in
  // that time is not performed.
  assign access_dropped = access && capture_write;
  assign access_taken = access && !capture_write;
  assign memory_enable[0] = capture_write || (access_taken && !access_lane);
  assign memory_enable[1] = capture_write || (access_taken && access_lane);
  assign memory_write = capture_write || access_write;
  assign memory_address = capture_write ? capture_address : access_address;
  assign memory_data0 = capture_write ? 16'(sample0) : access_data;
  assign memory_data1 = capture_write ? 16'(sample1) : access_data;

  sram_256x16 u_memory0 (
    .clk    (clk),
    .enable (memory_enable[0]),
    .write  (memory_write),
    .addr   (memory_address),
    .wdata  (memory_data0),
    .rdata  (memory_read0)
  );

  sram_256x16 u_memory1 (
    .clk    (clk),
    .enable (memory_enable[1]),
    .write  (memory_write),
    .addr   (memory_address),
    .wdata  (memory_data1),
    .rdata  (memory_read1)
  );

  // READ DATA REGISTERS
  // Clock to read data is 5.4 ns at the slow corner, so the data goes
  // straight into these registers, placed at the SRAM pins. They load in
  // every cycle, and the configuration slave picks the word of its read
  // one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data0 <= '0;
      read_data1 <= '0;
    end else begin
      read_data0 <= memory_read0;
      read_data1 <= memory_read1;
    end
  end

endmodule
