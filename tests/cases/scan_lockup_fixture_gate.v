module scan_lockup_fixture (core_clk, core_rst_n, apb_clk, apb_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input apb_clk;
  input apb_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  output [3:0] data_out;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire core_leaf;
  wire core_falling;
  wire apb_leaf;
  wire latch_reset_n;
  wire chain0_in;
  wire block0_out0;
  wire block0_out1;
  wire block1_in0;
  wire block1_out0;
  wire block1_out1;
  wire [1:0] block_data;
  wire [1:0] unused_data;
  wire c0;
  wire c1;
  wire c1_inverted;
  wire a0;
  wire a1;
  wire a1_buffered;
  wire c2;
  wire f2;
  wire c3;
  wire c3_buffered;
  wire lockup1_q;
  wire a2;

  sg13g2_buf_4 u_core_buffer (.A(core_clk), .X(core_leaf));
  sg13g2_inv_2 u_core_inverter (.A(core_leaf), .Y(core_falling));
  sg13g2_buf_4 u_apb_buffer (.A(apb_clk), .X(apb_leaf));
  sg13g2_tiehi u_tie_high (.L_HI(latch_reset_n));
  sg13g2_buf_2 u_scan_in0 (.A(scan_in[0]), .X(chain0_in));

  scan_block_fixture u_block0 (.core_clk(core_leaf),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out({block_data[1],
    block_data[0]}),
    .scan_in({scan_in[1],
    block1_out1}),
    .scan_out({block0_out1,
    block0_out0}));
  scan_block_fixture u_block1 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(block_data),
    .data_out(unused_data),
    .scan_in({chain0_in,
    block1_in0}),
    .scan_out({block1_out1,
    block1_out0}));

  sg13g2_sdfrbpq_1 u_core0 (.CLK(core_leaf), .D(block0_out0), .RESET_B(core_rst_n), .SCD(block0_out0), .SCE(scan_en), .Q(c0));
  sg13g2_buf_2 u_scan_out0 (.A(c0), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 u_core1 (.CLK(core_leaf), .D(c0), .RESET_B(core_rst_n), .SCD(block0_out1), .SCE(scan_en), .Q(c1));
  sg13g2_inv_2 u_scan_out1 (.A(c1), .Y(c1_inverted));
  assign scan_out[1] = c1_inverted;

  sg13g2_sdfrbpq_1 u_apb0 (.CLK(apb_leaf), .D(c3), .RESET_B(apb_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbpq_1 u_apb1 (.CLK(apb_clk), .D(a0), .RESET_B(apb_rst_n), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_buf_2 u_lockup0_buffer (.A(a1), .X(a1_buffered));
  sg13g2_dllrq_1 u_lockup0 (.D(a1_buffered), .GATE_N(apb_leaf), .RESET_B(latch_reset_n), .Q(block1_in0));
  sg13g2_sdfrbpq_1 u_core2 (.CLK(core_leaf), .D(block1_out0), .RESET_B(core_rst_n), .SCD(block1_out0), .SCE(scan_en), .Q(c2));
  sg13g2_sdfrbpq_1 u_fall2 (.CLK(core_falling), .D(c2), .RESET_B(core_rst_n), .SCD(c2), .SCE(scan_en), .Q(f2));
  sg13g2_sdfrbpq_1 u_core3 (.CLK(core_clk), .D(c1), .RESET_B(core_rst_n), .SCD(f2), .SCE(scan_en), .Q(c3));
  sg13g2_buf_2 u_lockup1_buffer (.A(c3), .X(c3_buffered));
  sg13g2_dllrq_1 u_lockup1 (.D(c3_buffered), .GATE_N(apb_leaf), .RESET_B(latch_reset_n), .Q(lockup1_q));
  sg13g2_sdfrbpq_1 u_apb2 (.CLK(apb_leaf), .D(a1), .RESET_B(apb_rst_n), .SCD(lockup1_q), .SCE(scan_en), .Q(a2));
  sg13g2_buf_2 u_scan_out2 (.A(a2), .X(scan_out[2]));

  assign data_out = {a2, f2, c1, c0};
endmodule
