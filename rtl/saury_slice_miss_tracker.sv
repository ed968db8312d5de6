// Miss tracker: outstanding header fetches, their waiting requests and the replay head
//
// A stage-5 lookup that misses the cache either matches an entry in flight or
// allocates the lowest free entry, which then asks for its header fetch, and a
// demand lookup also appends its request to the replay queue. A good fill
// writes the entry's data buffer, and the replay head whose entry has data, or
// gets it in this very cycle from the fill register, goes to the burst
// generator. A failed fill, or an invalidate for every entry in use, takes an
// entry out of the match and out of the installs, and the waiters of a failed
// entry are dropped at the replay head. An entry is freed once nobody waits on
// it and it is installed, failed, or retired with its data in.

module saury_slice_miss_tracker #(
  parameter int MISS_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // stage 5 lookups
  input  logic         probe_valid,
  input  logic         probe_walker,
  input  logic         probe_hit,
  input  logic [35:0]  probe_index,
  input  logic [3:0]   probe_first,
  input  logic [3:0]   probe_last,
  input  logic [27:0]  probe_user,

  // fill register
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [4:0]   fill_entry,
  input  logic         fill_resp_error,

  // replay head toward the burst generator
  output logic         replay_valid,
  output logic [127:0] replay_header,
  output logic [3:0]   replay_first,
  output logic [3:0]   replay_last,
  output logic [27:0]  replay_user,
  input  logic         replay_go,

  // header fetches
  output logic         fetch_valid,
  output logic [4:0]   fetch_entry,
  output logic [35:0]  fetch_index,
  input  logic         fetch_sent,

  // installs
  output logic         install_request,
  output logic [4:0]   install_request_entry,
  output logic [35:0]  install_request_index,
  output logic [127:0] install_data,
  input  logic         install_busy,
  input  logic [4:0]   install_entry,
  input  logic         install_done,

  // invalidate
  input  logic         retire,

  // occupancy
  output logic [5:0]   free_entries,
  output logic [5:0]   walker_entries,
  output logic [7:0]   free_replay,

  // events
  output logic         event_miss,
  output logic         event_prefetch,
  output logic         event_replay,
  output logic         event_replay_drop,
  output logic         event_fill_error
);

  localparam int QUEUE_WIDTH = 41;

  logic [MISS_ENTRIES-1:0] busy;
  logic [MISS_ENTRIES-1:0] walker;
  logic [MISS_ENTRIES-1:0] fetch_pending;
  logic [MISS_ENTRIES-1:0] filled;
  logic [MISS_ENTRIES-1:0] failed;
  logic [MISS_ENTRIES-1:0] installed;
  logic [MISS_ENTRIES-1:0] retired;
  logic [7:0]   count [MISS_ENTRIES];
  logic [35:0]  index [MISS_ENTRIES];
  logic [127:0] data [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] data_clk;

  logic [31:0] busy_wide;
  logic [31:0] fetch_pending_wide;
  logic [31:0] filled_wide;
  logic [31:0] failed_wide;

  logic [MISS_ENTRIES-1:0] match;
  logic [MISS_ENTRIES-1:0] install_ready;
  logic       matched;
  logic [4:0] match_entry;
  logic [4:0] allocate_entry;
  logic       allocate;
  logic       append;
  logic [4:0] append_entry;

  logic       fill_in_flight;
  logic       fill_bad_length;
  logic       fill_good;
  logic       fill_fail;

  logic                   head_valid;
  logic [QUEUE_WIDTH-1:0] head_data;
  logic [4:0] head_entry;
  logic       head_failed;
  logic       head_filled;
  logic       head_bypass;
  logic [127:0] head_stored;
  logic       head_drop;
  logic       pop;

  assign busy_wide = 32'(busy);
  assign fetch_pending_wide = 32'(fetch_pending);
  assign filled_wide = 32'(filled);
  assign failed_wide = 32'(failed);

  // match and allocation
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_match
    assign match[e] = busy[e] && !failed[e] && !retired[e] && index[e] == probe_index;
  end

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (match[e]) begin
        match_entry = match_entry | 5'(e);
      end
    end
  end

  always_comb begin
    allocate_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        allocate_entry = 5'(e);
      end
    end
  end

  assign matched = match != '0;
  assign allocate = probe_valid && !probe_hit && !matched;
  assign append = probe_valid && !probe_walker && !probe_hit;
  assign append_entry = matched ? match_entry : allocate_entry;

  // fill checks
  always_comb begin
    fill_bad_length = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (fill_data[32 + 5*i +: 5] > 5'd16) begin
        fill_bad_length = 1'b1;
      end
    end
  end

  assign fill_in_flight = 32'(fill_entry) < 32'(MISS_ENTRIES) && busy_wide[fill_entry] && !fetch_pending_wide[fill_entry] && !filled_wide[fill_entry] && !failed_wide[fill_entry];
  assign fill_good = fill_valid && fill_in_flight && !fill_resp_error && !fill_bad_length;
  assign fill_fail = fill_valid && fill_in_flight && (fill_resp_error || fill_bad_length);

  // replay head
  saury_slice_replay_queue #(
    .WIDTH (QUEUE_WIDTH)
  ) u_replay (
    .clk        (clk),
    .reset      (reset),
    .push       (append),
    .push_data  ({append_entry, probe_first, probe_last, probe_user}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .free_slots (free_replay)
  );

  assign head_entry = head_data[40:36];
  assign head_failed = failed_wide[head_entry];
  assign head_filled = filled_wide[head_entry];
  assign head_bypass = fill_good && fill_entry == head_entry;
  assign head_drop = head_valid && head_failed;

  assign replay_valid = head_valid && !head_failed && (head_filled || head_bypass);
  assign replay_header = head_filled ? head_stored : fill_data;
  assign replay_first = head_data[35:32];
  assign replay_last = head_data[31:28];
  assign replay_user = head_data[27:0];
  assign pop = head_drop || replay_go;

  // entry state
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic       increment;
    logic       decrement;
    logic [7:0] count_next;
    logic       installed_now;
    logic       failed_now;
    logic       filled_now;
    logic       release_now;
    logic [127:0] buffer;

    assign increment = append && append_entry == 5'(e);
    assign decrement = pop && head_entry == 5'(e);
    assign count_next = count[e] + 8'(increment) - 8'(decrement);
    assign installed_now = installed[e] || (install_done && install_entry == 5'(e));
    assign failed_now = failed[e] || (fill_fail && fill_entry == 5'(e));
    assign filled_now = filled[e] || (fill_good && fill_entry == 5'(e));
    assign release_now = busy[e] && (installed_now || failed_now || (retired[e] && filled_now)) && count_next == '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[e] <= 1'b0;
        walker[e] <= 1'b0;
        fetch_pending[e] <= 1'b0;
        filled[e] <= 1'b0;
        failed[e] <= 1'b0;
        installed[e] <= 1'b0;
        retired[e] <= 1'b0;
        count[e] <= '0;
      end else if (allocate && allocate_entry == 5'(e)) begin
        busy[e] <= 1'b1;
        walker[e] <= probe_walker;
        fetch_pending[e] <= 1'b1;
        filled[e] <= 1'b0;
        failed[e] <= 1'b0;
        installed[e] <= 1'b0;
        retired[e] <= retire;
        count[e] <= 8'(increment);
      end else if (release_now) begin
        busy[e] <= 1'b0;
        walker[e] <= 1'b0;
        fetch_pending[e] <= 1'b0;
        filled[e] <= 1'b0;
        failed[e] <= 1'b0;
        installed[e] <= 1'b0;
        retired[e] <= 1'b0;
        count[e] <= '0;
      end else begin
        fetch_pending[e] <= fetch_pending[e] && !(fetch_sent && fetch_entry == 5'(e));
        filled[e] <= filled_now;
        failed[e] <= failed_now;
        retired[e] <= retired[e] || retire;
        installed[e] <= installed_now;
        count[e] <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && allocate_entry == 5'(e)) begin
        index[e] <= probe_index;
      end
    end

    // data buffer, clocked only when its fill arrives
    saury_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_good && fill_entry == 5'(e)),
      .scan_en   (scan_en),
      .gated_clk (data_clk[e])
    );

    always_ff @(posedge data_clk[e]) begin
      buffer <= fill_data;
    end

    assign data[e] = buffer;

    assign install_ready[e] = filled[e] && !installed[e] && !retired[e] && !(install_busy && install_entry == 5'(e));
  end

  // header fetch, lowest entry first
  always_comb begin
    fetch_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (fetch_pending[e]) begin
        fetch_entry = 5'(e);
      end
    end
  end

  assign fetch_valid = fetch_pending != '0;

  // install, lowest entry first
  always_comb begin
    install_request_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (install_ready[e]) begin
        install_request_entry = 5'(e);
      end
    end
  end

  assign install_request = install_ready != '0;

  // entry reads by number
  always_comb begin
    head_stored = '0;
    fetch_index = '0;
    install_request_index = '0;
    install_data = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (head_entry == 5'(e)) begin
        head_stored = data[e];
      end
      if (fetch_entry == 5'(e)) begin
        fetch_index = index[e];
      end
      if (install_request_entry == 5'(e)) begin
        install_request_index = index[e];
      end
      if (install_entry == 5'(e)) begin
        install_data = data[e];
      end
    end
  end

  // occupancy
  always_comb begin
    free_entries = '0;
    walker_entries = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      free_entries = free_entries + 6'(!busy[e]);
      walker_entries = walker_entries + 6'(busy[e] && walker[e]);
    end
  end

  // events
  assign event_miss = append;
  assign event_prefetch = allocate && probe_walker;
  assign event_replay = pop;
  assign event_replay_drop = head_drop;
  assign event_fill_error = fill_valid && !fill_good;

  // Admission keeps a free entry for every lookup in flight, and a header
  // matches at most one entry.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!allocate || !(&busy));
      assert ((match & (match - 1'b1)) == '0);
    end
  end

endmodule
