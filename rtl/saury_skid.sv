// Receiver of a channel whose ready comes from a flop. Every transfer is
// either taken by the consumer at once or queued, oldest first, in a
// two-entry queue, and the consumer sees the queue head or else the new
// transfer. Because the sender may already be committed to two more
// transfers when ready falls, ready drops as soon as anything is queued.
module saury_skid #(
  parameter int WIDTH = 8,
  parameter bit PORT_REGISTER = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic             arrive_valid;
  logic [WIDTH-1:0] arrive_data;
  logic [1:0]       count;
  logic [WIDTH-1:0] head;
  logic             queued;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  // Port register for a pin, where valid counts only with ready. On the slice
  // boundary every valid on the wire is a transfer and the wire goes straight in.
  if (PORT_REGISTER) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrive_valid <= 1'b0;
      end else begin
        arrive_valid <= in_valid && in_ready;
      end
    end

    always_ff @(posedge clk) begin
      arrive_data <= in_data;
    end
  end else begin : g_wire
    assign arrive_valid = in_valid;
    assign arrive_data = in_data;
  end

  // head or bypass
  assign queued = count != 2'd0;
  assign out_valid = queued || arrive_valid;
  assign out_data = queued ? head : arrive_data;
  assign pop = out_take && queued;
  assign push = arrive_valid && !(out_take && !queued);

  saury_queue #(
    .WIDTH(WIDTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(arrive_data),
    .pop(pop),
    .count(count),
    .head(head)
  );

  assign count_next = count - {1'b0, pop} + {1'b0, push};

  // With one entry queued, ready may rise only if it was low this cycle,
  // because then nothing can arrive in the next one.
  logic ready_next;

  assign ready_next = count_next == 2'd0 || (count_next == 2'd1 && !in_ready);

  // A pin's ready is cleared asynchronously, so that it is 0 as soon as the
  // reset falls and cannot go metastable then; the reset's release is timed
  // as recovery. On the slice boundary the sender is in reset with us.
  if (PORT_REGISTER) begin : g_pin_ready
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= ready_next;
      end
    end
  end else begin : g_wire_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_ready <= 1'b0;
      end else begin
        in_ready <= ready_next;
      end
    end
  end

endmodule
