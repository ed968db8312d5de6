// Request ingress: port register, skid buffer and slice hash
module saury_ingress
  import saury_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [79:0] req_data,
  output logic        head_valid,
  output logic [79:0] head_data,
  output logic [2:0]  head_slice,
  input  logic        head_take
);

  request_t head_request;

  saury_skid #(
    .WIDTH(80),
    .PORT_REGISTER(1'b1)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data(req_data),
    .out_valid(head_valid),
    .out_data(head_data),
    .out_take(head_take)
  );

  assign head_request = head_data;
  assign head_slice = head_request.tile_x[2:0] ^ head_request.tile_y[2:0];

endmodule
