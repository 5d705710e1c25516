module scan_fixture (core_clk, core_rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire scan_in_buffered;
  wire reset_n;
  wire gated_clk;
  wire mixed;
  wire q1;
  wire q2;
  wire q2_inverted;
  wire q3;
  wire q3_n;
  wire q4;
  wire q5;
  wire q5_copy;
  wire q6;

  sg13g2_buf_2 u_scan_in_buffer (.A(scan_in[0]), .X(scan_in_buffered));
  sg13g2_buf_2 u_reset_buffer (.A(core_rst_n), .X(reset_n));
  sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_nand2_1 u_mix (.A(data_in), .B(q5), .Y(mixed));

  sg13g2_sdfrbpq_1 u_flop1 (.CLK(core_clk), .D(data_in), .RESET_B(reset_n), .SCD(scan_in_buffered), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 u_flop2 (.CLK(core_clk), .D(q1), .RESET_B(reset_n), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_inv_1 u_chain_inverter (.A(q2), .Y(q2_inverted));
  sg13g2_sdfrbp_1 u_flop3 (.CLK(gated_clk), .D(mixed), .RESET_B(reset_n), .SCD(q2_inverted), .SCE(scan_en), .Q(q3), .Q_N(q3_n));
  sg13g2_sdfrbpq_1 u_flop4 (.CLK(gated_clk), .D(q3), .RESET_B(reset_n), .SCD(1'b0), .SCE(scan_en), .Q(q4));
  sg13g2_sdfrbpq_1 u_flop5 (.CLK(core_clk), .D(q4), .RESET_B(reset_n), .SCD(q4), .SCE(scan_en), .Q(q5));
  assign q5_copy = q5;
  sg13g2_sdfrbpq_1 u_flop6 (.CLK(core_clk), .D(mixed), .RESET_B(reset_n), .SCD(q5_copy), .SCE(scan_en), .Q(q6));
  sg13g2_inv_1 u_scan_out_inverter (.A(q6), .Y(scan_out[0]));
  sg13g2_buf_1 u_data_out_buffer (.A(q6), .X(data_out));
endmodule
