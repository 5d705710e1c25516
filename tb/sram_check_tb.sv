`timescale 1ns / 1ps

// SRAM INPUT CHECK AT A CORE RESET IN EITHER MODE
// Runs one case of +case=NAME on the top's RTL with the SRAM wrappers'
// input check, and lets a core reset fall in the low half of a cycle:
//   test_read     test_mode high; after software reads of both log SRAMs
//                 and a capture SRAM, with every SRAM enable low
//   test_capture  test_mode high; during a capture, with the capture SRAMs
//                 enabled
//   func_read     as test_read with test_mode low
//   func_capture  as test_capture with test_mode low
// The bench itself judges only its own sequence (every access completes,
// the capture is running when the reset falls). The input check reports in
// the log, and the make rule counts its reports.

module sram_check_tb;

  localparam realtime CORE_PERIOD = 7.5;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime APB_PHASE = 3.3;
  localparam realtime RESET_LOW = 110.0;     // minimum low time of either reset
  localparam realtime RESET_LEAD = 1.6;      // reset falls this long before a rising edge
  localparam int      APB_TIMEOUT = 64;      // APB cycles without PREADY

  localparam logic [13:0] ADDR_LOG_IQ = 14'h0000;
  localparam logic [13:0] ADDR_LOG_DELAY = 14'h0400;
  localparam logic [13:0] ADDR_ID = 14'h0800;
  localparam logic [13:0] ADDR_CMD = 14'h0808;
  localparam logic [13:0] ADDR_STATUS = 14'h080C;
  localparam logic [13:0] ADDR_CAPTURE_5_79 = 14'h353C;   // CAPTURE[5] word 79
  localparam logic [31:0] ID_VALUE = 32'h5453_4301;
  localparam logic [31:0] CMD_CAPTURE = 32'h2;

  // CLOCKS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // DUT
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic [11:0]  adc_lane [8];
  logic [127:0] fbus_in = '0;
  logic         fbus_in_valid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [13:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  wire  [13:0]  cor_lane [8];
  wire          cor_valid;
  wire  [127:0] fbus_out;
  wire          fbus_out_valid;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  driggs_tsc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .adc_lane0      (adc_lane[0]),
    .adc_lane1      (adc_lane[1]),
    .adc_lane2      (adc_lane[2]),
    .adc_lane3      (adc_lane[3]),
    .adc_lane4      (adc_lane[4]),
    .adc_lane5      (adc_lane[5]),
    .adc_lane6      (adc_lane[6]),
    .adc_lane7      (adc_lane[7]),
    .cor_lane0      (cor_lane[0]),
    .cor_lane1      (cor_lane[1]),
    .cor_lane2      (cor_lane[2]),
    .cor_lane3      (cor_lane[3]),
    .cor_lane4      (cor_lane[4]),
    .cor_lane5      (cor_lane[5]),
    .cor_lane6      (cor_lane[6]),
    .cor_lane7      (cor_lane[7]),
    .cor_valid      (cor_valid),
    .fbus_in        (fbus_in),
    .fbus_in_valid  (fbus_in_valid),
    .fbus_out       (fbus_out),
    .fbus_out_valid (fbus_out_valid),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // LANE TRAFFIC
  // Known but changing samples, so that a capture writes changing words.
  logic [31:0] pattern = 32'h2468_ace1;

  initial begin
    for (int lane = 0; lane < 8; lane++)
      adc_lane[lane] = '0;
  end

  always @(negedge core_clk) begin
    pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    for (int lane = 0; lane < 8; lane++)
      adc_lane[lane] <= 12'(pattern >> lane);
  end

  // APB MASTER
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("no PREADY within %0d APB cycles for address %h", APB_TIMEOUT, address));
        break;
      end
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    if (apb_pready === 1'b1 && apb_pslverr !== 1'b0)
      fail($sformatf("PSLVERR %b at address %h", apb_pslverr, address));
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Lets core_rst_n fall RESET_LEAD before a rising edge of core_clk, in the
  // low half of the cycle, and releases it after RESET_LOW between edges.
  task automatic core_reset_in_low_half();
    @(posedge core_clk);
    #(CORE_PERIOD - RESET_LEAD);
    $display("core reset falls at %0.2f ns, test_mode %b", $realtime, test_mode);
    core_rst_n = 1'b0;
    #(RESET_LOW);
    @(negedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
  endtask

  // SEQUENCE
  string       test_case;
  logic [31:0] rdata;

  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "";
    if (test_case != "test_read" && test_case != "test_capture" && test_case != "func_read" && test_case != "func_capture") begin
      $error("unknown case '%s'", test_case);
      $display("SRAM CHECK BENCH FAIL");
      $finish;
    end
    test_mode = test_case.substr(0, 3) == "test";

    // Both resets from the start, released between edges.
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_LOW);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);

    apb_access(1'b0, ADDR_ID, 32'h0, rdata);
    if (rdata !== ID_VALUE)
      fail($sformatf("ID read gave %h", rdata));

    if (test_case == "test_read" || test_case == "func_read") begin
      // Software accesses of the three kinds of SRAM port; the last one
      // ends with every SRAM enable low.
      apb_access(1'b1, ADDR_CAPTURE_5_79, 32'h0000_a5c3, rdata);
      apb_access(1'b0, ADDR_LOG_IQ + 14'h0C, 32'h0, rdata);
      apb_access(1'b0, ADDR_LOG_DELAY + 14'h14, 32'h0, rdata);
      apb_access(1'b0, ADDR_CAPTURE_5_79, 32'h0, rdata);
      if (rdata !== 32'h0000_a5c3)
        fail($sformatf("CAPTURE[5] word 79 read %h, written 0000a5c3", rdata));
      repeat (4) @(posedge core_clk);
      core_reset_in_low_half();
    end else begin
      // A capture of 256 frames, with the core reset in its middle.
      apb_access(1'b1, ADDR_CMD, CMD_CAPTURE, rdata);
      apb_access(1'b0, ADDR_STATUS, 32'h0, rdata);
      if (rdata[0] !== 1'b1)
        fail($sformatf("CAPTURE_BUSY not high after the command (STATUS %h)", rdata));
      core_reset_in_low_half();
    end

    repeat (40) @(posedge core_clk);
    $display("case %s ended at %0.2f ns with %0d bench errors", test_case, $realtime, errors);
    if (errors == 0)
      $display("SRAM CHECK BENCH DONE");
    else
      $display("SRAM CHECK BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $error("watchdog: the sequence did not end");
    $display("SRAM CHECK BENCH FAIL");
    $finish;
  end

endmodule
