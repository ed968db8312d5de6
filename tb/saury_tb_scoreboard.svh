// Scoreboard: expected outcomes, request queueing, fill answers and AR checks

// failures
static function void fail(string message);
  error_count++;
  $display("BENCH FAIL cycle %0d: %s", cycle, message);
  if (error_count >= 20) begin
    $display("BENCH FAIL too many errors");
    $finish;
  end
endfunction

// expectations
static function logic [38:0] slice_key(logic [2:0] slice, logic [35:0] index);
  return {slice, index};
endfunction

static function void add_candidate(inout expectation_t entry, burst_t burst);
  for (int i = 0; i < int'(entry.count); i++)
    if (entry.candidate[i] == {burst.address, burst.length}) return;
  if (entry.count == 4) begin
    fail("bench: more than four candidate bursts for one request");
    return;
  end
  entry.candidate[entry.count] = {burst.address, burst.length};
  entry.count = entry.count + 1;
endfunction

static function void add_walk(descriptor_t descriptor, request_t request, int distance);
  logic [15:0] tile_x;
  logic [15:0] tile_y;
  logic [2:0] slice;
  slice = slice_of(request);
  tile_x = request.tile_x;
  tile_y = request.tile_y;
  for (int step = 0; step < distance; step++) begin
    if (!walker_step(descriptor, slice, tile_x, tile_y)) break;
    walk_set[slice_key(slice, tile_index(descriptor, tile_x, tile_y))] = 1;
  end
endfunction

// adds the outcomes of one descriptor for a request
static function void add_outcomes(inout expectation_t entry, descriptor_t descriptor);
  logic [35:0] index;
  burst_t burst;
  if (decode_drops(descriptor, entry.request)) begin
    entry.allow_drop = 1;
    entry.decode_dropped = 1;
    return;
  end
  entry.decode_legal = 1;
  index = header_index_of(descriptor, entry.request);
  if (entry.count == 0) entry.index = index;
  demand_set[slice_key(entry.slice, index)] = 1;
  if (prefetch_view > 0 || prefetch_window > 0)
    add_walk(descriptor, entry.request, (prefetch_view > prefetch_window) ? prefetch_view : prefetch_window);
  burst = burst_of(header_now(index), entry.request.byte_first, entry.request.byte_last);
  case (burst.kind)
    KIND_BURST: begin
      entry.allow_burst = 1;
      add_candidate(entry, burst);
    end
    KIND_EMPTY: entry.allow_empty = 1;
    default: entry.allow_drop = 1;
  endcase
  if (header_window_open && header_previous.exists(index)) begin
    burst = burst_of(header_previous[index], entry.request.byte_first, entry.request.byte_last);
    case (burst.kind)
      KIND_BURST: begin
        entry.allow_burst = 1;
        add_candidate(entry, burst);
      end
      KIND_EMPTY: entry.allow_empty = 1;
      default: entry.allow_drop = 1;
    endcase
  end
  if (error_budget.exists(index) && error_budget[index] > 0) entry.allow_drop = 1;
endfunction

static function void apply_mode(inout expectation_t entry);
  if (entry.mode == MODE_DROP) begin
    entry.allow_burst = 0;
    entry.allow_empty = 0;
    entry.allow_drop = 1;
  end else if (entry.mode == MODE_BURST_OR_DROP) begin
    entry.allow_drop = 1;
  end
endfunction

static function void accept_request(int port, request_t request, logic [1:0] mode, logic [1:0] probe);
  expectation_t entry;
  if (expectation.exists(request.tag)) begin
    fail($sformatf("bench: tag %h used twice", request.tag));
    return;
  end
  entry = '0;
  entry.request = request;
  entry.port = port[0];
  entry.slice = slice_of(request);
  entry.probe = probe;
  entry.accept_cycle = cycle;
  entry.mode = mode;
  add_outcomes(entry, descriptor_view[request.surface]);
  if (descriptor_window[request.surface]) add_outcomes(entry, descriptor_alternate[request.surface]);
  apply_mode(entry);
  expectation[request.tag] = entry;
  accepted_total++;
endfunction

// Widens recent requests still without a burst to a newly committed descriptor,
// because a request taken before the commit may still be queued. Queues stall for
// a few hundred cycles at most in these tests, so older requests keep their outcome.
static function void widen_for_commit(int surface, descriptor_t descriptor);
  foreach (expectation[tag]) begin
    expectation_t entry;
    entry = expectation[tag];
    if (!entry.seen && entry.request.surface == surface[3:0] && cycle - entry.accept_cycle < WIDEN_HORIZON) begin
      add_outcomes(entry, descriptor);
      apply_mode(entry);
      expectation[tag] = entry;
    end
  end
endfunction

static function void widen_for_header(logic [35:0] index);
  foreach (expectation[tag]) begin
    expectation_t entry;
    burst_t burst;
    entry = expectation[tag];
    if (!entry.seen && entry.decode_legal && cycle - entry.accept_cycle < WIDEN_HORIZON) begin
      for (int surface_choice = 0; surface_choice < 2; surface_choice++) begin
        descriptor_t descriptor;
        if (surface_choice == 0) descriptor = descriptor_view[entry.request.surface];
        else if (descriptor_window[entry.request.surface]) descriptor = descriptor_alternate[entry.request.surface];
        else continue;
        if (!decode_drops(descriptor, entry.request) && header_index_of(descriptor, entry.request) == index) begin
          burst = burst_of(header_now(index), entry.request.byte_first, entry.request.byte_last);
          case (burst.kind)
            KIND_BURST: begin
              entry.allow_burst = 1;
              add_candidate(entry, burst);
            end
            KIND_EMPTY: entry.allow_empty = 1;
            default: entry.allow_drop = 1;
          endcase
        end
      end
      apply_mode(entry);
      expectation[tag] = entry;
    end
  end
endfunction

// core reset empties everything
static function void scoreboard_core_reset();
  foreach (expectation[tag]) cancelled_tag[tag] = 1;
  expectation.delete();
  demand_set.delete();
  walk_set.delete();
  inflight_entry.delete();
  inflight_index.delete();
  accepted_total = 0;
  burst_total = 0;
  fetch_total = 0;
  fill_error_expected = 0;
  walk_possible = 0;
  prefetch_view = 0;
  prefetch_window = 0;
  for (int surface = 0; surface < 16; surface++) begin
    descriptor_view[surface] = '0;
    descriptor_window[surface] = 0;
  end
  model_clear();
endfunction

// request queueing
static function void send(int port, request_t request, int gap = 0, logic [1:0] mode = MODE_NORMAL,
                          logic [1:0] probe = PROBE_NONE);
  send_item_t item;
  item.request = request;
  item.gap = 16'(gap);
  item.mode = mode;
  item.probe = probe;
  send_queue[port].push_back(item);
endfunction

static function bit senders_idle();
  return !send_busy[0] && !send_busy[1] && send_queue[0].size() == 0 && send_queue[1].size() == 0;
endfunction

static function request_t make_request(int surface, int tile_x, int tile_y, int byte_first, int byte_last);
  request_t request;
  request.surface = 4'(surface);
  request.tile_x = 16'(tile_x);
  request.tile_y = 16'(tile_y);
  request.byte_first = 8'(byte_first);
  request.byte_last = 8'(byte_last);
  request.tag = next_tag;
  next_tag = next_tag + 28'h1;
  return request;
endfunction

// fill answers
static function int choose_fill(int master);
  int eligible [$];
  for (int i = 0; i < fill_jobs[master].size(); i++) begin
    fill_job_t job;
    job = fill_jobs[master][i];
    if (job.injected) return i;
    if (!fill_hold_all && (job.unpinned || (!fill_hold.exists(job.index) && !job.pinned)) && job.due <= cycle) begin
      if (!fill_random_order) return i;
      eligible.push_back(i);
    end
  end
  if (eligible.size() == 0) return -1;
  return eligible[random_below(eligible.size())];
endfunction

static function fill_job_t complete_fill(fill_job_t job);
  if (job.injected) return job;
  if (error_budget.exists(job.index) && error_budget[job.index] > 0) begin
    error_budget[job.index] = error_budget[job.index] - 1;
    job.resp = error_code[job.index];
    job.data = {random32(), random32(), random32(), random32()};
  end else if (reference_strict && !header_override.exists(job.index)) begin
    reference_unlisted++;
    job.resp = 2'b10;
    job.data = 0;
  end else begin
    job.resp = random_percent(fill_exokay_percent) ? 2'b01 : 2'b00;
  end
  return job;
endfunction

static function void fill_taken(int master, fill_job_t job);
  logic [2:0] slice;
  bit is_error;
  slice = slice_of_position(master[0], job.id[6:5]);
  is_error = job.resp[1] || !header_is_legal(job.data) || !job.id[7] || job.bad_entry;
  if (is_error) fill_error_expected++;
  if (!job.injected) begin
    inflight_entry.delete({slice, job.id[4:0]});
    if (inflight_index.exists(slice_key(slice, job.index)) && inflight_index[slice_key(slice, job.index)] == job.id[4:0])
      inflight_index.delete(slice_key(slice, job.index));
    fill_cycle[slice_key(slice, job.index)] = cycle;
    fill_log.push_back({master[0], slice, job.id[4:0], job.index, cycle});
    if (!is_error && model_active) model_install(slice, job.index);
  end
endfunction

static function void inject_fill(int master, logic [7:0] id, logic [127:0] data, logic [1:0] resp,
                                 bit bad_entry);
  fill_job_t job;
  job = '0;
  job.id = id;
  job.injected = 1;
  job.bad_entry = bad_entry;
  job.data = data;
  job.resp = resp;
  fill_jobs[master].push_back(job);
endfunction

// Holds the fills of the fetches already issued for a header, whatever fill_hold says later
static function int pin_fills(logic [35:0] index);
  int pinned;
  pinned = 0;
  for (int master = 0; master < 2; master++)
    for (int i = 0; i < fill_jobs[master].size(); i++)
      if (!fill_jobs[master][i].injected && fill_jobs[master][i].index == index) begin
        fill_jobs[master][i].pinned = 1;
        pinned++;
      end
  return pinned;
endfunction

static function void unpin_fills(logic [35:0] index);
  for (int master = 0; master < 2; master++)
    for (int i = 0; i < fill_jobs[master].size(); i++)
      if (fill_jobs[master][i].pinned && fill_jobs[master][i].index == index) begin
        fill_jobs[master][i].pinned = 0;
        fill_jobs[master][i].unpinned = 1;
      end
endfunction

static function bit fills_idle();
  return !fill_busy[0] && !fill_busy[1] && fill_jobs[0].size() == 0 && fill_jobs[1].size() == 0;
endfunction

// AR channel
static function void handle_fetch(int master, logic [39:0] address, logic [7:0] length, logic [7:0] id,
                                  logic [27:0] user);
  logic [2:0] slice;
  logic [35:0] index;
  logic [38:0] key;
  fill_job_t job;
  slice = slice_of_position(master[0], id[6:5]);
  index = address[39:4];
  key = slice_key(slice, index);
  if (length != 0 || user != 0 || address[3:0] != 0)
    fail($sformatf("m%0d fetch %h has ARLEN %0d ARUSER %h", master, address, length, user));
  if (int'(id[4:0]) >= TRACKER_ENTRIES)
    fail($sformatf("m%0d fetch %h names entry %0d of slice %0d, beyond the tracker", master, address, id[4:0], slice));
  if (inflight_entry.exists({slice, id[4:0]}))
    fail($sformatf("m%0d fetch %h reuses entry %0d of slice %0d while in flight", master, address, id[4:0], slice));
  if (inflight_index.exists(key) && !invalidate_pending)
    fail($sformatf("m%0d second fetch of header %h by slice %0d while the first is in flight", master, address, slice));
  if (!demand_set.exists(key) && !walk_set.exists(key))
    fail($sformatf("m%0d fetch of header %h (slice %0d) that no request or walk needs", master, address, slice));
  inflight_entry[{slice, id[4:0]}] = 1;
  inflight_index[key] = id[4:0];
  if (fetch_count.exists(key)) fetch_count[key] = fetch_count[key] + 1;
  else fetch_count[key] = 1;
  fetch_total++;
  fetch_log.push_back({master[0], slice, id[4:0], index, cycle});
  // The memory answers with the header as it was when the fetch was issued
  job = '0;
  job.id = id;
  job.index = index;
  job.data = header_now(index);
  job.due = cycle + fill_delay_minimum + random_below(fill_delay_maximum - fill_delay_minimum + 1);
  fill_jobs[master].push_back(job);
endfunction

static function void handle_burst(int master, logic [39:0] address, logic [7:0] length, logic [7:0] id,
                                  logic [27:0] user);
  expectation_t entry;
  bit matched;
  if (!expectation.exists(user)) begin
    if (cancelled_tag.exists(user)) fail($sformatf("m%0d burst for tag %h taken before the core reset", master, user));
    else fail($sformatf("m%0d burst %h len %0d with unknown tag %h", master, address, length, user));
    return;
  end
  entry = expectation[user];
  if (entry.seen) begin
    fail($sformatf("m%0d second burst for tag %h", master, user));
    return;
  end
  entry.seen = 1;
  expectation[user] = entry;
  burst_total++;
  burst_log.push_back({master[0], user, cycle});
  if (!entry.allow_burst) begin
    fail($sformatf("m%0d burst %h len %0d for tag %h, expected %s", master, address, length, user,
                   entry.allow_drop ? "a drop" : "an empty count"));
    return;
  end
  if (master[0] != master_of_slice(entry.slice) || id != {1'b0, position_of_slice(entry.slice), 5'd0}) begin
    fail($sformatf("tag %h burst on m%0d with ARID %h, expected m%0d ARID %h", user, master, id,
                   master_of_slice(entry.slice), {1'b0, position_of_slice(entry.slice), 5'd0}));
    return;
  end
  matched = 0;
  for (int i = 0; i < int'(entry.count); i++)
    if (entry.candidate[i] == {address, length}) matched = 1;
  if (!matched)
    fail($sformatf("tag %h burst %h len %0d, expected %h len %0d%s (surface %0d tile %0d,%0d bytes %h-%h header %h)",
                   user, address, length, entry.candidate[0][47:8], entry.candidate[0][7:0],
                   entry.count > 1 ? " or another candidate" : "", entry.request.surface, entry.request.tile_x,
                   entry.request.tile_y, entry.request.byte_first, entry.request.byte_last, {entry.index, 4'h0}));
endfunction

static function void first_valid(int master, logic [7:0] id, logic [27:0] user);
  expectation_t entry;
  int latency;
  if (id[7] || !expectation.exists(user)) return;
  entry = expectation[user];
  if (entry.probe == PROBE_HIT) begin
    latency = int'(cycle - entry.accept_cycle);
    hit_probe_count++;
    if (latency > hit_latency_worst) hit_latency_worst = latency;
  end else if (entry.probe == PROBE_FILL && fill_cycle.exists(slice_key(entry.slice, entry.index))) begin
    latency = int'(cycle - fill_cycle[slice_key(entry.slice, entry.index)]);
    fill_probe_count++;
    if (latency > fill_latency_worst) fill_latency_worst = latency;
  end
endfunction

// waiting
static task wait_idle(int quiet = 64, int limit = 20000, string what = "idle");
  int waited;
  waited = 0;
  // The idle count lags a queued request by an edge, so it is read from the second edge on
  repeat (2) @(posedge clk);
  while (idle_cycles < quiet) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("timed out after %0d cycles waiting for %s", limit, what));
      finish_bench();
    end
  end
endtask

static task wait_cycles(int count);
  repeat (count) @(posedge clk);
endtask

// waits until a number of fetches have been seen since a mark in the fetch log
static task wait_fetches(int mark, int count, int limit = 4000);
  int waited;
  waited = 0;
  while (fetch_log.size() < mark + count) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("timed out waiting for %0d header fetches, saw %0d", count, fetch_log.size() - mark));
      finish_bench();
    end
  end
endtask

static task wait_sent(int limit = 20000);
  int waited;
  waited = 0;
  while (!senders_idle()) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("timed out waiting for the request ports, %0d and %0d left",
                     send_queue[0].size() + send_busy[0], send_queue[1].size() + send_busy[1]));
      finish_bench();
    end
  end
endtask

// Ranges of decode drops and empties for the counters, and a failure for every
// request that still lacks the burst it needed
static task check_outcomes(output int decode_minimum, output int decode_maximum, output int empty_minimum,
                           output int empty_maximum);
  decode_minimum = 0;
  decode_maximum = 0;
  empty_minimum = 0;
  empty_maximum = 0;
  foreach (expectation[tag]) begin
    expectation_t entry;
    entry = expectation[tag];
    if (entry.decode_dropped) begin
      decode_maximum++;
      if (!entry.decode_legal) decode_minimum++;
    end
    if (!entry.seen) begin
      if (!entry.allow_drop && !entry.allow_empty)
        fail($sformatf("no burst for tag %h (port %0d, taken at cycle %0d, surface %0d tile %0d,%0d)", tag,
                       entry.port, entry.accept_cycle, entry.request.surface, entry.request.tile_x,
                       entry.request.tile_y));
      if (entry.allow_empty) begin
        empty_maximum++;
        if (!entry.allow_drop) empty_minimum++;
      end
    end
  end
endtask
