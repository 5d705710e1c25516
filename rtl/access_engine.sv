// Core side of the APB handshake: decodes each access and performs it once.
module access_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // handshake from the APB domain
  input  logic         req,
  input  logic [11:0]  hold_address,   // word address
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,
  output logic         ack,
  output logic [31:0]  response_data,
  output logic         response_error,

  // shared write data
  output logic [31:0]  wdata,

  // register bank
  output logic         bank_write,
  output logic [4:0]   bank_index,
  input  logic [31:0]  bank_rdata,

  // log SRAMs
  output logic         log_request,
  output logic         log_select,
  output logic         log_write,
  output logic [7:0]   log_address,
  input  logic         log_done,
  input  logic [31:0]  log_rdata,

  // configuration bus
  output logic         cfg_request,
  output logic         cfg_write,
  output logic         cfg_broadcast,
  output logic [1:0]   cfg_partition,
  output logic [9:0]   cfg_address,
  input  logic         cfg_done,
  input  logic [15:0]  cfg_rdata,
  input  logic         capture_busy
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    TUNE,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_seen;
  logic   accept;
  logic   dropped;

  // The synchronizer resets to 1, so that after a core reset a request is
  // taken only once it has been seen low.
  sync_2ff #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign accept = (state == IDLE) && req_seen;

  // ACCESS REGISTERS
  // The access is copied when it is taken, so that a bridge restarted by its
  // own reset can load its hold registers while this one is still running.
  logic [11:0] address;
  logic        write;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      write   <= 1'b0;
      wdata   <= '0;
    end else begin
      address <= hold_address;
      write   <= hold_write;
      wdata   <= hold_wdata;
    end
  end

  // ADDRESS DECODE
  logic is_log;
  logic is_bank;
  logic is_coefficient;
  logic is_capture;
  logic is_tune;

  assign is_log         = (address[11:9] == 3'b000);
  assign is_bank        = (address[11:5] == 7'b0010000) && (address[4] || (address[3:0] <= 4'd9));
  assign is_coefficient = (address[11:8] == 4'b0100) && !address[5];
  assign is_capture     = address[11];
  assign is_tune        = write && (address[4:0] == 5'h02) && wdata[2];

  assign bank_index    = address[4:0];
  assign log_select    = address[8];
  assign log_write     = write;
  assign log_address   = address[7:0];
  assign cfg_write     = write;
  assign cfg_broadcast = (state == TUNE);
  assign cfg_partition = is_capture ? address[10:9] : address[7:6];
  assign cfg_address   = is_capture ? {1'b0, address[8:0]} : {5'b10000, address[4:0]};

  // EXECUTION
  logic executing;
  logic finish;
  logic [31:0] read_data;

  assign executing   = (state == EXECUTE);
  assign bank_write  = executing && is_bank && write;
  assign log_request = executing && is_log;
  assign cfg_request = (executing && (is_coefficient || (is_capture && !capture_busy)))
                    || (state == TUNE);

  always_comb begin
    finish    = 1'b0;
    read_data = '0;
    if (state == TUNE) begin
      finish = cfg_done;
    end else if (executing) begin
      if (is_bank) begin
        finish    = !is_tune;
        read_data = bank_rdata;
      end else if (is_log) begin
        finish    = log_done;
        read_data = log_rdata;
      end else if (is_coefficient || is_capture) begin
        finish    = cfg_done;
        read_data = {16'd0, cfg_rdata};
      end else begin
        finish = 1'b1;
      end
    end
  end

  // RESPONSE HOLD REGISTERS
  // No reset, like the bridge's hold registers.
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= write ? 32'd0 : read_data;
    response_error <= executing && !(is_bank || is_log || is_coefficient || is_capture);
  end

  // HANDSHAKE
  // A request that falls before the access ends comes from a bridge reset, so
  // the access completes without an acknowledge.
  logic req_fell;

  assign dropped = req_fell || !req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= WAIT_LOW;
      ack      <= 1'b0;
      req_fell <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          req_fell <= 1'b0;
          if (req_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE, TUNE: begin
          if (!req_seen) begin
            req_fell <= 1'b1;
          end
          if (executing && is_bank && is_tune) begin
            state <= TUNE;
          end else if (finish) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (dropped) begin
            state <= IDLE;
          end else begin
            ack   <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
