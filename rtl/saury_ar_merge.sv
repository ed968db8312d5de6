// AR merge for one half of the slices. Each slice's AR channel ends in a
// skid queue that the arbiter can bypass, so an AR that wins at once is in
// the output register one cycle after the slice sent it. A 4:1 round-robin
// arbiter issues one AR a cycle while the output stage has room. The output
// register drives the pins and holds its AR until m_arready; the one-entry
// spare behind it lets the arbiter work from a registered space flag.
module saury_ar_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // slices of this half, by position in the half
  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,
  input  logic [3:0][39:0] slice_addr,
  input  logic [3:0][7:0]  slice_len,
  input  logic [3:0]       slice_fetch,
  input  logic [3:0][4:0]  slice_entry,
  input  logic [3:0][27:0] slice_user,

  // AXI4 read-address master
  output logic             m_arvalid,
  input  logic             m_arready,
  output logic [39:0]      m_araddr,
  output logic [7:0]       m_arlen,
  output logic [7:0]       m_arid,
  output logic [27:0]      m_aruser
);

  localparam int SLICE_WIDTH = 82;
  localparam int AR_WIDTH = 84;

  logic [3:0][SLICE_WIDTH-1:0] slice_payload;
  logic [3:0]                  candidate;
  logic [3:0][SLICE_WIDTH-1:0] candidate_payload;
  logic [3:0]                  grant;
  logic [1:0]                  last;
  logic [1:0]                  winner;
  logic [1:0]                  position;
  logic                        found;
  logic                        space;
  logic                        issue;
  logic [39:0]                 issue_addr;
  logic [7:0]                  issue_len;
  logic                        issue_fetch;
  logic [4:0]                  issue_entry;
  logic [27:0]                 issue_user;
  logic [AR_WIDTH-1:0]         issue_ar;
  logic [AR_WIDTH-1:0]         out_ar;
  logic                        out_free;
  logic                        spare_valid;
  logic [AR_WIDTH-1:0]         spare_ar;
  logic                        out_valid_next;
  logic                        spare_valid_next;
  logic                        out_load;
  logic                        spare_load;
  logic                        out_clk;
  logic                        spare_clk;

  // receive queues
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    assign slice_payload[slice] = {slice_addr[slice], slice_len[slice], slice_fetch[slice],
                                   slice_entry[slice], slice_user[slice]};

    saury_skid #(
      .WIDTH(SLICE_WIDTH),
      .PORT_REGISTER(1'b0)
    ) u_receive (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(slice_valid[slice]),
      .in_ready(slice_ready[slice]),
      .in_data(slice_payload[slice]),
      .out_valid(candidate[slice]),
      .out_data(candidate_payload[slice]),
      .out_take(grant[slice])
    );
  end

  // round-robin 4:1, starting after the last grant
  assign issue = space && (candidate != 4'b0000);

  always_comb begin
    winner = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      position = last + 2'(step);
      if (!found && candidate[position]) begin
        winner = position;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    grant = 4'b0000;
    grant[winner] = issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd0;
    end else if (issue) begin
      last <= winner;
    end
  end

  assign {issue_addr, issue_len, issue_fetch, issue_entry, issue_user} = candidate_payload[winner];
  assign issue_ar = {issue_addr, issue_len, issue_fetch, winner, issue_entry, issue_user};

  // Output stage. m_arready goes straight to these enables and to the output
  // clock gates, because a master must know at the same edge whether its AR
  // was taken.
  assign out_free = !m_arvalid || m_arready;
  assign out_valid_next = out_free ? (spare_valid || issue) : 1'b1;
  assign spare_valid_next = out_free ? (spare_valid && issue) : (spare_valid || issue);

  // The pin's valid is cleared asynchronously, so that it is 0 as soon as the
  // reset falls and cannot go metastable then; the release is timed as
  // recovery.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_arvalid <= 1'b0;
    end else begin
      m_arvalid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      space <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      space <= !(out_valid_next && spare_valid_next);
    end
  end

  assign out_load = out_free && (spare_valid || issue);
  assign spare_load = issue && (spare_valid || !out_free);

  saury_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  saury_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_ar <= spare_valid ? spare_ar : issue_ar;
  end

  always_ff @(posedge spare_clk) begin
    spare_ar <= issue_ar;
  end

  assign {m_araddr, m_arlen, m_arid, m_aruser} = out_ar;

endmodule
