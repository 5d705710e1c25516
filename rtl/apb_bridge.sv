// APB3 slave that passes each transfer to the core through a four-phase handshake.
module apb_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // APB3
  input  logic         psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         penable,       // a transfer is taken from its setup phase
  input  logic         pwrite,
  input  logic [13:0]  paddr,         // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // handshake to the core domain
  output logic         req,
  output logic [11:0]  hold_address,
  output logic         hold_write,
  output logic [31:0]  hold_wdata,
  input  logic         ack,
  input  logic [31:0]  response_data,
  input  logic         response_error,
  input  logic         core_rst_n
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   core_up;
  logic   open;
  logic   start;

  // SYNCHRONIZERS
  // Both reset to 1, so that after its own reset the bridge waits for a real
  // sample of ack low before it raises a request.
  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // A transfer is open from its setup phase until the cycle with PREADY high.
  assign open  = psel && !pready;
  assign start = (state == IDLE) && open && core_up && !ack_seen;

  // HOLD REGISTERS
  // No reset, so that a reset never changes a word the core may still read.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= paddr[13:2];
    hold_write   <= pwrite;
    hold_wdata   <= pwdata;
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (open && !core_up) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
          end else if (start) begin
            req   <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            pready  <= 1'b1;
            pslverr <= response_error;
            prdata  <= response_data;
            req     <= 1'b0;
            state   <= RELEASE;
          end else if (!core_up) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
            req     <= 1'b0;
            state   <= RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
