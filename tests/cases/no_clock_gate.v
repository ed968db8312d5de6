// A one-flop scan chain with an ungated clock
module saury_slice (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(1'b0), .SE(1'b1), .SI(scan_in[0]), .QN(scan_out[0]));
endmodule
