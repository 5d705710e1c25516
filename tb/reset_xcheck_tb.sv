`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 7.5;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime APB_PHASE = 3.3;
  localparam realtime RESET_LOW = 110.0;     // minimum low time of either reset
  localparam int      RUN_CYCLES = 400;      // core cycles after the first reset
  localparam int      APB_TIMEOUT = 64;      // APB cycles without PREADY
  localparam logic [31:0] ID_VALUE = 32'h5453_4301;

  localparam logic [13:0] ADDR_ID = 14'h0800;
  localparam logic [13:0] ADDR_CTRL = 14'h0804;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0030;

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
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // LANE AND FRAME BUS TRAFFIC
  // Known but changing values, so that the datapath moves after reset.
  logic [31:0] pattern = 32'h1357_9bdf;

  initial begin
    for (int lane = 0; lane < 8; lane++)
      adc_lane[lane] = '0;
  end

  always @(negedge core_clk) begin
    pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    for (int lane = 0; lane < 8; lane++)
      adc_lane[lane] <= 12'(pattern >> lane);
    fbus_in <= {4{pattern}};
    fbus_in_valid <= pattern[5];
  end

  // OUTPUT CHECK
  // Every output named here must be 0 or 1 at every falling edge of either
  // clock once checking has started. Control outputs are the handshake and
  // valid flags, data outputs the values that the specification clears.
  bit      checking = 1'b0;
  string   phase = "power-up";
  int      samples = 0;
  int      control_unknown = 0;
  int      data_unknown = 0;
  int      valid_samples = 0;
  bit      reported [string];

  function automatic void check_output(string name, logic [127:0] value, bit control);
    if (!$isunknown(value))
      return;
    if (control)
      control_unknown++;
    else
      data_unknown++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s is %h at %0.1f ns, %s", name, value, $realtime, phase);
    end
  endfunction

  task automatic check_all();
    if (!checking)
      return;
    samples++;
    if (cor_valid === 1'b1)
      valid_samples++;
    check_output("cor_valid", 128'(cor_valid), 1);
    check_output("fbus_out_valid", 128'(fbus_out_valid), 1);
    check_output("apb_pready", 128'(apb_pready), 1);
    check_output("apb_pslverr", 128'(apb_pslverr), 1);
    for (int lane = 0; lane < 8; lane++)
      check_output($sformatf("cor_lane%0d", lane), 128'(cor_lane[lane]), 0);
    check_output("fbus_out", fbus_out, 0);
    check_output("apb_prdata", 128'(apb_prdata), 0);
  endtask

  always @(negedge core_clk) check_all();
  always @(negedge apb_clk) check_all();

  // APB MASTER
  int accesses = 0;

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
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
        $error("no PREADY within %0d APB cycles for address %h, %s", APB_TIMEOUT, address, phase);
        break;
      end
      @(negedge apb_clk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (apb_pready === 1'b1)
      accesses++;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] rdata;
  logic        error;

  initial begin
    // Every register and SRAM word starts unknown, with the resets released.
    repeat (3) @(posedge core_clk);
    #1.1;

    // Checking starts one APB cycle after both resets assert, when an
    // asynchronous reset has acted and a synchronous one has seen an edge.
    phase = "both resets";
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(APB_PERIOD);
        checking = 1'b1;
      end
      begin
        #(RESET_LOW);
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
      end
    join
    phase = "after both resets";

    repeat (60) @(posedge core_clk);
    apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0)
      $error("ID read gave %h with PSLVERR %b", rdata, error);
    apb_access(1'b1, ADDR_CTRL, CTRL_VALUE, rdata, error);
    if (error !== 1'b0)
      $error("CTRL write gave PSLVERR %b", error);
    apb_access(1'b0, ADDR_CTRL, 32'h0, rdata, error);
    if (rdata !== CTRL_VALUE || error !== 1'b0)
      $error("CTRL read gave %h with PSLVERR %b", rdata, error);

    // Core reset alone, in traffic, with an access that starts inside it.
    repeat (20) @(posedge core_clk);
    #1.7;
    phase = "core reset alone";
    core_rst_n = 1'b0;
    fork
      begin
        #(RESET_LOW);
        core_rst_n = 1'b1;
      end
      apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
    join
    phase = "after the core reset";
    if (error !== 1'b1)
      $error("read in core reset gave PSLVERR %b", error);

    // APB reset alone, in traffic.
    repeat (40) @(posedge core_clk);
    #2.3;
    phase = "APB reset alone";
    apb_rst_n = 1'b0;
    #(RESET_LOW);
    apb_rst_n = 1'b1;
    phase = "after the APB reset";

    repeat (20) @(posedge core_clk);
    apb_access(1'b0, ADDR_ID, 32'h0, rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0)
      $error("ID read after the APB reset gave %h with PSLVERR %b", rdata, error);

    repeat (RUN_CYCLES - 200) @(posedge core_clk);
    @(negedge apb_clk);
    checking = 1'b0;

    $display("samples %0d, with cor_valid high %0d, control outputs unknown %0d, data outputs unknown %0d, APB accesses %0d",
             samples, valid_samples, control_unknown, data_unknown, accesses);
    if (accesses != 5)
      $error("%0d of 5 APB accesses completed", accesses);
    if (samples < RUN_CYCLES)
      $error("only %0d samples checked", samples);
    if (valid_samples == 0)
      $error("cor_valid never rose after reset");
    if (control_unknown == 0 && data_unknown == 0 && accesses == 5 && samples >= RUN_CYCLES && valid_samples > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $error("watchdog: the sequence did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
