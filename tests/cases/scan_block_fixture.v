module scan_block_fixture (core_clk, core_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  output [1:0] data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_leaf;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q4_n;

  sg13g2_buf_4 u_clock_buffer (.A(core_clk), .X(clk_leaf));

  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk_leaf), .D(data_in[0]), .RESET_B(core_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk_leaf), .D(q0), .RESET_B(core_rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 u_flop2 (.CLK(clk_leaf), .D(q1), .RESET_B(core_rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_buf_2 u_scan_out0 (.A(q2), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 u_flop3 (.CLK(core_clk), .D(data_in[1]), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q3));
  sg13g2_sdfrbp_1 u_flop4 (.CLK(clk_leaf), .D(q3), .RESET_B(core_rst_n), .SCD(q3), .SCE(scan_en), .Q(q4), .Q_N(q4_n));
  sg13g2_buf_2 u_scan_out1 (.A(q4_n), .X(scan_out[1]));

  assign data_out = {q4, q2};
endmodule
