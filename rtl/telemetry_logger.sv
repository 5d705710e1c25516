// Telemetry logger with the log_iq and log_delay SRAMs and their software port.
module telemetry_logger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // logger writes, one per lane and pass
  input  logic         dump,
  input  logic         log_write,
  input  logic [2:0]   log_lane,
  input  logic [31:0]  log_iq_word,
  input  logic [31:0]  log_delay_word,
  output logic [4:0]   log_pointer,

  // software access
  input  logic         request,
  input  logic         select,        // 0 log_iq, 1 log_delay
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic [31:0]  rdata
);

  logic        logging;
  logic [2:0]  read_pipe;
  logic        accept;
  logic        port_load;
  logic        port_clk;

  // ARBITRATION
  // Software waits from the dump until the logger has loaded its eighth write.
  assign accept    = request && !logging && !log_write && (read_pipe == '0);
  assign port_load = log_write || accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      logging     <= 1'b0;
      log_pointer <= '0;
      read_pipe   <= '0;
    end else begin
      if (dump) begin
        logging <= 1'b1;
      end else if (log_write && (log_lane == 3'd7)) begin
        logging <= 1'b0;
      end
      if (log_write && (log_lane == 3'd7)) begin
        log_pointer <= log_pointer + 5'd1;
      end
      read_pipe <= {read_pipe[1:0], accept && !write};
    end
  end

  // SRAM PORT REGISTERS
  logic        iq_enable;
  logic        delay_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] iq_wdata;
  logic [31:0] delay_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_enable    <= 1'b0;
      delay_enable <= 1'b0;
    end else begin
      iq_enable    <= log_write || (accept && !select);
      delay_enable <= log_write || (accept && select);
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write   <= 1'b0;
      port_address <= '0;
      iq_wdata     <= '0;
      delay_wdata  <= '0;
    end else begin
      port_write   <= log_write || write;
      port_address <= log_write ? {log_pointer, log_lane} : address;
      iq_wdata     <= log_write ? log_iq_word : wdata;
      delay_wdata  <= log_write ? log_delay_word : wdata;
    end
  end

  // MEMORIES
  logic [31:0] iq_dout;
  logic [31:0] delay_dout;

  sram_256x32 u_log_iq (
    .clk    (clk),
    .enable (iq_enable),
    .write  (port_write),
    .addr   (port_address),
    .wdata  (iq_wdata),
    .rdata  (iq_dout)
  );

  sram_256x32 u_log_delay (
    .clk    (clk),
    .enable (delay_enable),
    .write  (port_write),
    .addr   (port_address),
    .wdata  (delay_wdata),
    .rdata  (delay_dout)
  );

  // READ DATA
  // Clock to data is 5.4 ns at the slow corner, so the outputs go straight
  // into registers placed at the macro pins.
  logic [31:0] iq_read;
  logic [31:0] delay_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_read    <= '0;
      delay_read <= '0;
    end else begin
      iq_read    <= iq_dout;
      delay_read <= delay_dout;
    end
  end

  assign done  = (accept && write) || read_pipe[2];
  assign rdata = select ? delay_read : iq_read;

endmodule
