// A saury_top without its slices
module saury_top (clk, scan_out);
  input clk;
  output scan_out;
  BUFx2_ASAP7_75t_R u_buffer (.A(clk), .Y(scan_out));
endmodule
