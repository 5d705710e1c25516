module scan_top_fixture (core_clk, core_rst_n, apb_clk, apb_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input apb_clk;
  input apb_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  output [3:0] data_out;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire core_leaf;
  wire core_falling;
  wire chain0_in;
  wire link0;
  wire link1;
  wire pass0;
  wire pass1;
  wire pass1_inverted;
  wire [1:0] block_data;
  wire [1:0] unused_data;
  wire c0;
  wire c1;
  wire f0;
  wire s0;
  wire s0_held;
  wire f1;
  wire s1;
  wire f2;
  wire c2;
  wire a0;
  wire a1;

  sg13g2_buf_4 u_core_buffer (.A(core_clk), .X(core_leaf));
  sg13g2_inv_2 u_core_inverter (.A(core_leaf), .Y(core_falling));
  sg13g2_buf_2 u_scan_in0 (.A(scan_in[0]), .X(chain0_in));
  sg13g2_buf_2 u_hold_buffer (.A(s0), .X(s0_held));

  scan_block_fixture u_block0 (.core_clk(core_leaf),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out({block_data[1],
    block_data[0]}),
    .scan_in({scan_in[1],
    chain0_in}),
    .scan_out({link1,
    link0}));
  scan_block_fixture u_block1 (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(block_data),
    .data_out(unused_data),
    .scan_in({link1,
    link0}),
    .scan_out({pass1,
    pass0}));

  sg13g2_sdfrbpq_1 u_core0 (.CLK(core_leaf), .D(pass0), .RESET_B(core_rst_n), .SCD(pass0), .SCE(scan_en), .Q(c0));
  sg13g2_buf_2 u_scan_out0 (.A(c0), .X(scan_out[0]));

  sg13g2_inv_2 u_chain1_inverter (.A(pass1), .Y(pass1_inverted));
  sg13g2_sdfrbpq_1 u_core1 (.CLK(core_leaf), .D(pass1), .RESET_B(core_rst_n), .SCD(pass1_inverted), .SCE(scan_en), .Q(c1));
  sg13g2_buf_2 u_scan_out1 (.A(c1), .X(scan_out[1]));

  sg13g2_sdfrbpq_1 u_fall0 (.CLK(core_falling), .D(data_in[0]), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(f0));
  sg13g2_sdfrbpq_1 u_sample0 (.CLK(core_leaf), .D(data_in[1]), .RESET_B(core_rst_n), .SCD(f0), .SCE(scan_en), .Q(s0));
  sg13g2_sdfrbpq_1 u_fall1 (.CLK(core_falling), .D(s0_held), .RESET_B(core_rst_n), .SCD(s0), .SCE(scan_en), .Q(f1));
  sg13g2_sdfrbpq_2 u_sample1 (.CLK(core_clk), .D(f0), .RESET_B(core_rst_n), .SCD(f1), .SCE(scan_en), .Q(s1));
  sg13g2_sdfrbpq_1 u_fall2 (.CLK(core_falling), .D(s1), .RESET_B(core_rst_n), .SCD(s1), .SCE(scan_en), .Q(f2));
  sg13g2_sdfrbpq_1 u_core2 (.CLK(core_leaf), .D(f1), .RESET_B(core_rst_n), .SCD(f2), .SCE(scan_en), .Q(c2));
  sg13g2_buf_2 u_scan_out2 (.A(c2), .X(scan_out[2]));

  sg13g2_sdfrbpq_1 u_apb0 (.CLK(apb_clk), .D(c2), .RESET_B(apb_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbpq_1 u_apb1 (.CLK(apb_clk), .D(a0), .RESET_B(apb_rst_n), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_buf_2 u_scan_out3 (.A(a1), .X(scan_out[3]));

  assign data_out = {a1, f2, c1, c0};
endmodule
