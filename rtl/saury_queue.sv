// Two-entry queue with the oldest entry in head
module saury_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [1:0]       count,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] tail;
  logic [1:0]       slot;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  // pop only with count above 0, push only with room after the pop
  assign slot = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= slot + {1'b0, push};
    end
  end

  // entries, each on its own gated clock
  assign head_load = (push && slot == 2'd0) || pop;
  assign tail_load = push && slot == 2'd1;

  saury_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  saury_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (push && slot == 2'd0) ? push_data : tail;
  end

  always_ff @(posedge tail_clk) begin
    tail <= push_data;
  end

  // push only with room, pop only with an entry
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!pop || count != 2'd0);
      assert (!push || slot != 2'd2);
    end
  end

endmodule
