// Driggs-TSC top level: four lane pairs with the shared control, telemetry and APB.
module driggs_tsc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // sub-ADC lanes
  input  logic [11:0]  adc_lane0,
  input  logic [11:0]  adc_lane1,
  input  logic [11:0]  adc_lane2,
  input  logic [11:0]  adc_lane3,
  input  logic [11:0]  adc_lane4,
  input  logic [11:0]  adc_lane5,
  input  logic [11:0]  adc_lane6,
  input  logic [11:0]  adc_lane7,

  // corrected lanes
  output logic [13:0]  cor_lane0,
  output logic [13:0]  cor_lane1,
  output logic [13:0]  cor_lane2,
  output logic [13:0]  cor_lane3,
  output logic [13:0]  cor_lane4,
  output logic [13:0]  cor_lane5,
  output logic [13:0]  cor_lane6,
  output logic [13:0]  cor_lane7,
  output logic         cor_valid,

  // frame bus
  input  logic [127:0] fbus_in,
  input  logic         fbus_in_valid,
  output logic [127:0] fbus_out,
  output logic         fbus_out_valid,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,       // chains 4 to 7 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  // The APB bridge also samples the core's synchronized reset, through its
  // own two-flop synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic apb_reset_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_reset_n)
  );

  // INPUT REGISTERS
  logic [95:0] raw_lanes;

  adc_input u_adc_input (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .adc_lanes ({adc_lane7, adc_lane6, adc_lane5, adc_lane4,
                 adc_lane3, adc_lane2, adc_lane1, adc_lane0}),
    .raw_lanes (raw_lanes)
  );

  // FRAME COUNTER
  logic dump;
  logic dump_near;

  frame_counter u_frame_counter (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .dump      (dump),
    .dump_near (dump_near)
  );

  // APB BRIDGE AND ACCESS ENGINE
  logic        req;
  logic        ack;
  logic [11:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] response_data;
  logic        response_error;

  apb_bridge u_apb_bridge (
    .clk            (apb_clk),
    .rst_n          (apb_reset_n),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .req            (req),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ack            (ack),
    .response_data  (response_data),
    .response_error (response_error),
    .core_rst_n     (core_reset_n)
  );

  logic [31:0] access_wdata;
  logic        bank_write;
  logic [4:0]  bank_index;
  logic [31:0] bank_rdata;
  logic        log_request;
  logic        log_select;
  logic        log_access_write;
  logic [7:0]  log_address;
  logic        log_done;
  logic [31:0] log_rdata;
  logic        cfg_request;
  logic        cfg_access_write;
  logic        cfg_broadcast;
  logic [1:0]  cfg_partition;
  logic [9:0]  cfg_address;
  logic        cfg_done;
  logic [15:0] cfg_read;
  logic        capture_busy;

  access_engine u_access_engine (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .req            (req),
    .hold_address   (hold_address),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ack            (ack),
    .response_data  (response_data),
    .response_error (response_error),
    .wdata          (access_wdata),
    .bank_write     (bank_write),
    .bank_index     (bank_index),
    .bank_rdata     (bank_rdata),
    .log_request    (log_request),
    .log_select     (log_select),
    .log_write      (log_access_write),
    .log_address    (log_address),
    .log_done       (log_done),
    .log_rdata      (log_rdata),
    .cfg_request    (cfg_request),
    .cfg_write      (cfg_access_write),
    .cfg_broadcast  (cfg_broadcast),
    .cfg_partition  (cfg_partition),
    .cfg_address    (cfg_address),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_read),
    .capture_busy   (capture_busy)
  );

  // REGISTER BANK
  logic          broadcast_issue;
  logic          tune_load;
  logic [23:0]   tune_word;
  logic [7:0]    status_weak;
  logic          status_hold;
  logic [15:0]   dump_count;
  logic [4:0]    log_pointer;
  logic [127:0]  shadow;
  logic [127:0]  active;
  logic          loop_enable;
  logic          hold;
  logic [3:0]    smoothing_shift;
  logic [15:0]   loop_gain_active;
  logic [15:0]   amplitude_threshold;
  logic          command_apply;
  logic          command_capture;
  logic          shadow_write;
  logic [2:0]    shadow_lane;
  logic [15:0]   shadow_data;

  register_bank u_register_bank (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .write               (bank_write),
    .index               (bank_index),
    .wdata               (access_wdata[23:0]),
    .rdata               (bank_rdata),
    .dump                (dump),
    .broadcast_issue     (broadcast_issue),
    .tune_load           (tune_load),
    .tune_word           (tune_word),
    .capture_busy        (capture_busy),
    .status_weak         (status_weak),
    .status_hold         (status_hold),
    .dump_count          (dump_count),
    .log_pointer         (log_pointer),
    .shadow              (shadow),
    .active              (active),
    .loop_enable         (loop_enable),
    .hold                (hold),
    .smoothing_shift     (smoothing_shift),
    .loop_gain_active    (loop_gain_active),
    .amplitude_threshold (amplitude_threshold),
    .command_apply       (command_apply),
    .command_capture     (command_capture),
    .shadow_write        (shadow_write),
    .shadow_lane         (shadow_lane),
    .shadow_data         (shadow_data)
  );

  // CAPTURE
  logic capture;

  capture_control u_capture_control (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .start   (command_capture),
    .capture (capture),
    .busy    (capture_busy)
  );

  // CONFIGURATION BUS
  logic [3:0]  cfg_sel;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [23:0] cfg_wdata;
  logic [63:0] cfg_rdata;

  config_master u_config_master (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .request         (cfg_request),
    .write           (cfg_access_write),
    .broadcast       (cfg_broadcast),
    .partition       (cfg_partition),
    .address         (cfg_address),
    .wdata           (access_wdata[15:0]),
    .tune_word       (tune_word),
    .dump_near       (dump_near),
    .done            (cfg_done),
    .rdata           (cfg_read),
    .broadcast_issue (broadcast_issue),
    .cfg_sel         (cfg_sel),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata)
  );

  // DUMP READER, CORDIC AND LOOP
  logic [2:0]  pass_lane;
  logic        select_i;
  logic        select_q;
  logic        take_i;
  logic        take_q;
  logic [1:0]  dump_sel;
  logic [91:0] dump_word;
  logic [22:0] sample_i;
  logic [22:0] sample_q;
  logic        cordic_load;
  logic        cordic_iterate;
  logic [15:0] phase;
  logic [15:0] amplitude;
  logic        loop_write;
  logic [15:0] loop_data;
  logic        log_write;
  logic [31:0] log_iq_word;
  logic [31:0] log_delay_word;
  logic        auto_apply;

  dump_reader u_dump_reader (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .lane      (pass_lane),
    .select_i  (select_i),
    .select_q  (select_q),
    .take_i    (take_i),
    .take_q    (take_q),
    .dump_sel  (dump_sel),
    .dump_word (dump_word),
    .sample_i  (sample_i),
    .sample_q  (sample_q)
  );

  cordic u_cordic (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .load      (cordic_load),
    .iterate   (cordic_iterate),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .phase     (phase),
    .amplitude (amplitude)
  );

  loop_estimator u_loop_estimator (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .dump                (dump),
    .tune_load           (tune_load),
    .loop_enable         (loop_enable),
    .hold                (hold),
    .smoothing_shift     (smoothing_shift),
    .loop_gain           (loop_gain_active),
    .amplitude_threshold (amplitude_threshold),
    .shadow              (shadow),
    .lane                (pass_lane),
    .select_i            (select_i),
    .select_q            (select_q),
    .take_i              (take_i),
    .take_q              (take_q),
    .log_i               (sample_i[22:7]),
    .log_q               (sample_q[22:7]),
    .cordic_load         (cordic_load),
    .cordic_iterate      (cordic_iterate),
    .phase               (phase),
    .amplitude           (amplitude),
    .loop_write          (loop_write),
    .loop_data           (loop_data),
    .log_write           (log_write),
    .log_iq_word         (log_iq_word),
    .log_delay_word      (log_delay_word),
    .auto_apply          (auto_apply),
    .status_weak         (status_weak),
    .status_hold         (status_hold),
    .dump_count          (dump_count)
  );

  // SHADOW DELAYS AND APPLY
  logic dly_apply;

  shadow_delays u_shadow_delays (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .software_write (shadow_write),
    .software_lane  (shadow_lane),
    .software_data  (shadow_data),
    .loop_write     (loop_write),
    .loop_lane      (pass_lane),
    .loop_data      (loop_data),
    .software_apply (command_apply),
    .auto_apply     (auto_apply),
    .shadow         (shadow),
    .active         (active),
    .apply          (dly_apply)
  );

  // TELEMETRY LOGGER
  telemetry_logger u_telemetry_logger (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .dump           (dump),
    .log_write      (log_write),
    .log_lane       (pass_lane),
    .log_iq_word    (log_iq_word),
    .log_delay_word (log_delay_word),
    .log_pointer    (log_pointer),
    .request        (log_request),
    .select         (log_select),
    .write          (log_access_write),
    .address        (log_address),
    .wdata          (access_wdata),
    .done           (log_done),
    .rdata          (log_rdata)
  );

  // FRAME BUS
  frame_bus u_frame_bus (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .bus_in        (fbus_in),
    .bus_in_valid  (fbus_in_valid),
    .bus_out       (fbus_out),
    .bus_out_valid (fbus_out_valid)
  );

  // LANE PAIRS
  // West outputs of partition 0 feed partition 3's east inputs directly as
  // lanes 8 and 9, and partition 3's east outputs reach partition 0 through
  // the wrap register as lanes -2 and -1.
  logic [13:0] west_out   [4][2];
  logic [13:0] east_out   [4][2];
  logic [13:0] west_in    [4][2];
  logic [13:0] east_in    [4][2];
  logic [13:0] corrected  [4][2];
  logic [3:0]  pair_valid;
  logic [3:0]  chain      [5];

  wrap_register u_wrap_register (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .lane6_in  (east_out[3][0]),
    .lane7_in  (east_out[3][1]),
    .lane6_out (west_in[0][0]),
    .lane7_out (west_in[0][1])
  );

  assign chain[0] = scan_in[3:0];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    if (pair > 0) begin : g_west
      assign west_in[pair][0] = east_out[pair-1][0];
      assign west_in[pair][1] = east_out[pair-1][1];
    end

    if (pair < 3) begin : g_east
      assign east_in[pair][0] = west_out[pair+1][0];
      assign east_in[pair][1] = west_out[pair+1][1];
    end else begin : g_wrap
      assign east_in[pair][0] = west_out[0][0];
      assign east_in[pair][1] = west_out[0][1];
    end
  end

  lane_pair u_pair0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .pair_index (2'd0),
    .raw_lane0  (raw_lanes[11:0]),
    .raw_lane1  (raw_lanes[23:12]),
    .cor_lane0  (corrected[0][0]),
    .cor_lane1  (corrected[0][1]),
    .cor_valid  (pair_valid[0]),
    .xw_in0     (west_in[0][0]),
    .xw_in1     (west_in[0][1]),
    .xe_in0     (east_in[0][0]),
    .xe_in1     (east_in[0][1]),
    .xw_out0    (west_out[0][0]),
    .xw_out1    (west_out[0][1]),
    .xe_out0    (east_out[0][0]),
    .xe_out1    (east_out[0][1]),
    .dump       (dump),
    .dump_sel   (dump_sel),
    .dump_word  (dump_word[22:0]),
    .dly_lane0  (shadow[15:0]),
    .dly_lane1  (shadow[31:16]),
    .dly_apply  (dly_apply),
    .capture    (capture),
    .cfg_sel    (cfg_sel[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[15:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[0]),
    .scan_out   (chain[1])
  );

  lane_pair u_pair1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .pair_index (2'd1),
    .raw_lane0  (raw_lanes[35:24]),
    .raw_lane1  (raw_lanes[47:36]),
    .cor_lane0  (corrected[1][0]),
    .cor_lane1  (corrected[1][1]),
    .cor_valid  (pair_valid[1]),
    .xw_in0     (west_in[1][0]),
    .xw_in1     (west_in[1][1]),
    .xe_in0     (east_in[1][0]),
    .xe_in1     (east_in[1][1]),
    .xw_out0    (west_out[1][0]),
    .xw_out1    (west_out[1][1]),
    .xe_out0    (east_out[1][0]),
    .xe_out1    (east_out[1][1]),
    .dump       (dump),
    .dump_sel   (dump_sel),
    .dump_word  (dump_word[45:23]),
    .dly_lane0  (shadow[47:32]),
    .dly_lane1  (shadow[63:48]),
    .dly_apply  (dly_apply),
    .capture    (capture),
    .cfg_sel    (cfg_sel[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[31:16]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[1]),
    .scan_out   (chain[2])
  );

  lane_pair u_pair2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .pair_index (2'd2),
    .raw_lane0  (raw_lanes[59:48]),
    .raw_lane1  (raw_lanes[71:60]),
    .cor_lane0  (corrected[2][0]),
    .cor_lane1  (corrected[2][1]),
    .cor_valid  (pair_valid[2]),
    .xw_in0     (west_in[2][0]),
    .xw_in1     (west_in[2][1]),
    .xe_in0     (east_in[2][0]),
    .xe_in1     (east_in[2][1]),
    .xw_out0    (west_out[2][0]),
    .xw_out1    (west_out[2][1]),
    .xe_out0    (east_out[2][0]),
    .xe_out1    (east_out[2][1]),
    .dump       (dump),
    .dump_sel   (dump_sel),
    .dump_word  (dump_word[68:46]),
    .dly_lane0  (shadow[79:64]),
    .dly_lane1  (shadow[95:80]),
    .dly_apply  (dly_apply),
    .capture    (capture),
    .cfg_sel    (cfg_sel[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[47:32]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[2]),
    .scan_out   (chain[3])
  );

  lane_pair u_pair3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .pair_index (2'd3),
    .raw_lane0  (raw_lanes[83:72]),
    .raw_lane1  (raw_lanes[95:84]),
    .cor_lane0  (corrected[3][0]),
    .cor_lane1  (corrected[3][1]),
    .cor_valid  (pair_valid[3]),
    .xw_in0     (west_in[3][0]),
    .xw_in1     (west_in[3][1]),
    .xe_in0     (east_in[3][0]),
    .xe_in1     (east_in[3][1]),
    .xw_out0    (west_out[3][0]),
    .xw_out1    (west_out[3][1]),
    .xe_out0    (east_out[3][0]),
    .xe_out1    (east_out[3][1]),
    .dump       (dump),
    .dump_sel   (dump_sel),
    .dump_word  (dump_word[91:69]),
    .dly_lane0  (shadow[111:96]),
    .dly_lane1  (shadow[127:112]),
    .dly_apply  (dly_apply),
    .capture    (capture),
    .cfg_sel    (cfg_sel[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[63:48]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain[3]),
    .scan_out   (chain[4])
  );

  // CORRECTED LANES
  assign cor_lane0 = corrected[0][0];
  assign cor_lane1 = corrected[0][1];
  assign cor_lane2 = corrected[1][0];
  assign cor_lane3 = corrected[1][1];
  assign cor_lane4 = corrected[2][0];
  assign cor_lane5 = corrected[2][1];
  assign cor_lane6 = corrected[3][0];
  assign cor_lane7 = corrected[3][1];
  assign cor_valid = &pair_valid;

  // The chains are stitched in the layout.
  assign scan_out = '0;

endmodule
