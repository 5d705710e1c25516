module driggs_tsc (core_clk, core_rst_n, scan_en, adc_lane0, apb_prdata, fbus_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input adc_lane0;
  output apb_prdata;
  output fbus_out;

  wire clk_root;
  wire clk_early;
  wire clk_delay0;
  wire clk_delay1;
  wire clk_pair;
  wire clk_delay3;
  wire clk_late;
  wire clk_fall;
  wire clk_gated;
  wire [11:0] pair0_lane;
  wire [11:0] pair1_lane;
  wire [13:0] pair0_out;
  wire adc_held;
  wire adc_delayed;
  wire sampled;
  wire sampled_held;
  wire raw;
  wire raw_to_pair;
  wire raw_held;
  wire raw_inverted;
  wire raw_buffered;
  wire west;
  wire west_held;
  wire west_logic;
  wire tune;
  wire tune_held;
  wire address;
  wire dangling;

  // CLOCK TREE
  sg13g2_buf_8 clkbuf_root (.A(core_clk), .X(clk_root));
  sg13g2_buf_4 clkbuf_early (.A(clk_root), .X(clk_early));
  sg13g2_dlygate4sd3_1 clkdly_0 (.A(clk_root), .X(clk_delay0));
  sg13g2_dlygate4sd3_1 clkdly_1 (.A(clk_delay0), .X(clk_delay1));
  sg13g2_dlygate4sd3_1 clkdly_2 (.A(clk_delay1), .X(clk_pair));
  sg13g2_dlygate4sd3_1 clkdly_3 (.A(clk_pair), .X(clk_delay3));
  sg13g2_dlygate4sd3_1 clkdly_4 (.A(clk_delay3), .X(clk_late));
  sg13g2_inv_4 clkinv_fall (.A(clk_late), .Y(clk_fall));
  sg13g2_slgcp_1 \u_register_bank.u_gate (.CLK(clk_late), .GATE(core_rst_n), .SCE(scan_en), .GCLK(clk_gated));

  // PARTITIONS AND SRAM
  lane_pair u_pair0 (.core_clk(clk_pair), .raw_lane0(pair0_lane), .cor_lane0(pair0_out));
  lane_pair u_pair1 (.core_clk(clk_pair), .raw_lane0(pair1_lane));
  lane_pair u_pair2 (.core_clk(clk_pair));
  lane_pair u_pair3 (.core_clk(clk_pair));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_telemetry_logger.u_log_iq.u_macro (.A_CLK(clk_late));

  // REGISTERS
  sg13g2_sdfrbpq_1 \u_adc_input.sampled[0]$_DFF_PP0_ (.CLK(clk_early), .D(adc_delayed), .RESET_B(core_rst_n), .SCD(pair1_lane[0]), .SCE(scan_en), .Q(sampled));
  sg13g2_sdfrbpq_1 \u_adc_input.raw_lanes[0]$_DFF_N_ (.CLK(clk_fall), .D(sampled_held), .RESET_B(core_rst_n), .SCD(sampled), .SCE(scan_en), .Q(raw));
  sg13g2_sdfrbpq_1 \u_frame_bus.west_data[0]$_DFF_PP0_ (.CLK(clk_late), .D(raw_buffered), .RESET_B(core_rst_n), .SCD(raw), .SCE(scan_en), .Q(west));
  sg13g2_sdfrbpq_1 \u_register_bank.tune_word[0]$_DFF_PP0_ (.CLK(clk_gated), .D(west_logic), .RESET_B(core_rst_n), .SCD(west), .SCE(scan_en), .Q(tune));
  sg13g2_sdfrbpq_1 \u_apb_bridge.hold_address[0]$_DFF_P_ (.CLK(clk_late), .D(tune), .RESET_B(core_rst_n), .SCD(tune), .SCE(scan_en), .Q(address));

  // LOGIC
  sg13g2_nand2_1 _100_ (.A(west_held), .B(core_rst_n), .Y(west_logic));

  // HOLD CELLS
  sg13g2_buf_2 hold1 (.A(adc_lane0), .X(adc_held));
  sg13g2_dlygate4sd3_1 hold2 (.A(adc_held), .X(adc_delayed));
  sg13g2_dlygate4sd1_1 hold3 (.A(sampled), .X(sampled_held));
  sg13g2_buf_2 flathold1 (.A(raw), .X(pair0_lane[0]));
  sg13g2_buf_2 flathold2 (.A(pair0_out[0]), .X(pair1_lane[0]));
  sg13g2_buf_2 hold4 (.A(raw), .X(raw_held));
  sg13g2_inv_2 rebuffer1 (.A(raw_held), .Y(raw_inverted));
  sg13g2_inv_2 rebuffer2 (.A(raw_inverted), .Y(raw_buffered));
  sg13g2_buf_4 hold5 (.A(west), .X(fbus_out));
  sg13g2_buf_2 hold6 (.A(address), .X(apb_prdata));
  sg13g2_buf_2 hold7 (.A(west), .X(west_held));
  sg13g2_buf_2 hold9 (.A(tune), .X(dangling));
endmodule
