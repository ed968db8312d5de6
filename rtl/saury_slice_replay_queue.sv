// Replay queue: 128 waiting requests in a register file, read ahead into flops
//
// Requests are written into the register file in arrival order and read back
// a cycle later into a three-entry head queue, so that the head is a flop and
// replays can leave one per cycle. While the register file is empty a new
// request goes straight into the head queue. A row is only read in a cycle
// after its write, which keeps the two ports of the macro off the same row.

module saury_slice_replay_queue #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [7:0]       free_slots
);

  localparam int HEAD_DEPTH = 3;

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        read_pending;
  logic        read_issue;
  logic        write_macro;
  logic        bypass;
  logic [63:0] read_data;
  logic        head_push;
  logic [WIDTH-1:0] head_push_data;
  logic [1:0]  head_count;
  logic        unused_read_bits;

  // ordering: bypass only when everything older is already in the head queue
  assign bypass = push && stored == '0 && !read_pending && head_count != 2'(HEAD_DEPTH);
  assign write_macro = push && !bypass;
  assign read_issue = stored != '0 && 3'(head_count) + 3'(read_pending) < 3'(HEAD_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(write_macro);
      read_pointer <= read_pointer + 7'(read_issue);
      stored <= stored + 8'(write_macro) - 8'(read_issue);
      read_pending <= read_issue;
    end
  end

  saury_rf_128x64 u_queue (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer),
    .read_data    (read_data),
    .write_enable (write_macro),
    .write_addr   (write_pointer),
    .write_data   (64'(push_data))
  );

  assign unused_read_bits = ^read_data[63:WIDTH];

  // head queue
  assign head_push = bypass || read_pending;
  assign head_push_data = read_pending ? read_data[WIDTH-1:0] : push_data;

  saury_slice_queue #(
    .WIDTH (WIDTH),
    .DEPTH (HEAD_DEPTH)
  ) u_head (
    .clk        (clk),
    .reset      (reset),
    .push       (head_push),
    .push_data  (head_push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (head_count)
  );

  assign free_slots = 8'd128 - stored - 8'(read_pending) - 8'(head_count);

  // admission keeps a slot for every request in flight
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!push || free_slots != 8'd0);
    end
  end

endmodule
