module eco_banned (a, y, z);
 input a;
 output y;
 output z;

 wire n1;

 sg13g2_buf_2 kept (.A(a),
    .X(n1));
 sg13g2_inv_1 \banned_inverter[0]  (.A(n1),
    .Y(y));
 sg13g2_dlygate4sd3_1 banned_delay (.A(n1),
    .X(z));
endmodule
