module driggs_tsc (core_clk);
  input core_clk;

  wire clk_root;
  wire clk_delay0;
  wire clk_delay1;
  wire clk_pair;

  // CLOCK TREE
  sg13g2_buf_8 clkbuf_root (.A(core_clk), .X(clk_root));
  sg13g2_dlygate4sd3_1 clkdly_0 (.A(clk_root), .X(clk_delay0));
  sg13g2_dlygate4sd3_1 clkdly_1 (.A(clk_delay0), .X(clk_delay1));
  sg13g2_dlygate4sd3_1 clkdly_2 (.A(clk_delay1), .X(clk_pair));

  // PARTITIONS
  lane_pair u_pair0 (.core_clk(clk_pair));
  lane_pair u_pair1 (.core_clk(clk_pair));
  lane_pair u_pair2 (.core_clk(clk_pair));
  lane_pair u_pair3 (.core_clk(clk_pair));
endmodule
