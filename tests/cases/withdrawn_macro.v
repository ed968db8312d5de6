// A slice bank that still instantiates the withdrawn macro
module saury_bank_old (clk, addr, rd_out);
  input clk;
  input [7:0] addr;
  output [127:0] rd_out;
  fakeram_256x128 u_macro (.clk(clk), .addr_in(addr), .rd_out(rd_out));
endmodule
