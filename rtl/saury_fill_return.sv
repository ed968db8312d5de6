// Fill return for one half. Fills enter through a port register and skid
// buffer, and the head goes to the slice named by fill_id[6:5] once that
// slice shows ready. The four slices share one data register and each has
// its own valid flop. A beat with fill_id[7] at 0 answers no header fetch,
// so it is taken at once, dropped and reported as a fill error.
module saury_fill_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  input  logic [7:0]   fill_id,
  input  logic [1:0]   fill_resp,

  // slices of this half, by position in the half
  input  logic [3:0]   slice_ready,
  output logic [3:0]   slice_valid,
  output logic [127:0] slice_data,
  output logic [4:0]   slice_entry,
  output logic [1:0]   slice_resp,

  output logic         id_error
);

  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_id;
  logic [1:0]   head_resp;
  logic [1:0]   target;
  logic         bad_id;
  logic         send;
  logic         take;
  logic         send_clk;

  saury_skid #(
    .WIDTH(138),
    .PORT_REGISTER(1'b1)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data({fill_data, fill_id, fill_resp}),
    .out_valid(head_valid),
    .out_data({head_data, head_id, head_resp}),
    .out_take(take)
  );

  // routing
  assign target = head_id[6:5];
  assign bad_id = !head_id[7];
  assign send = head_valid && !bad_id && slice_ready[target];
  assign take = send || (head_valid && bad_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 4'b0000;
      id_error <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_valid[slice] <= send && target == 2'(slice);
      end
      id_error <= head_valid && bad_id;
    end
  end

  saury_clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    slice_data <= head_data;
    slice_entry <= head_id[4:0];
    slice_resp <= head_resp;
  end

endmodule
