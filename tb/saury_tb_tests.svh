// Test sequences, one task for each +test value

static task finish_bench();
  $display("FIGURE cycles %0d", cycle);
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL with %0d errors", error_count);
  $finish;
endtask

// resets
// Both pins are asserted away from the clock edges, as an asynchronous source would.
static task core_reset_assert();
  @(posedge clk);
  #(period_ns * 0.3);
  rst_n_level = 0;
  core_reset_fall = $realtime;
  scoreboard_core_reset();
  register_model_reset();
endtask

static task core_reset_release();
  @(posedge clk);
  #(period_ns * 0.4);
  rst_n_level = 1;
endtask

static task wait_request_ready(int limit = 400);
  int waited;
  waited = 0;
  while (req_ready != 2'b11) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("req_ready %b for %0d cycles after reset", req_ready, limit));
      finish_bench();
    end
  end
endtask

static task power_on_reset();
  scoreboard_core_reset();
  register_model_reset();
  repeat (50) @(posedge clk);
  @(posedge hclk);
  #0.9;
  hresetn_level = 1;
  core_reset_release();
  wait_request_ready();
  wait_core_settled();
endtask

// surfaces
static function descriptor_t make_descriptor(logic [35:0] base, int width, int height, bit enable = 1);
  descriptor_t descriptor;
  descriptor.header_base = base;
  descriptor.width_tiles = 16'(width);
  descriptor.height_tiles = 16'(height);
  descriptor.enable = enable;
  return descriptor;
endfunction

// Rows of 64 headers from index 0, so every header of a slice has a set of its own
static function descriptor_t plain_surface();
  return make_descriptor(36'h0_0000_0000, 64, 16);
endfunction

// Rows of 1024 headers: in one slice, one tile per row falls into each set
static function descriptor_t wide_surface();
  return make_descriptor(36'h0_0100_0000, 1024, 64);
endfunction

// Headers at 0x0F_FFFF_F000 move to 0x10_0000_0000 with a new shape
static function descriptor_t moving_surface_old();
  return make_descriptor(36'h0_FFFF_FF00, 40, 20);
endfunction

static function descriptor_t moving_surface_new();
  return make_descriptor(36'h1_0000_0000, 24, 30);
endfunction

// Header indices wrap past 2**36
static function descriptor_t wrap_surface();
  return make_descriptor(36'hF_FFFF_FFF0, 9, 5);
endfunction

static function descriptor_t disabled_surface();
  return make_descriptor(36'h0_0200_0000, 32, 32, 0);
endfunction

static function descriptor_t walk_surface();
  return make_descriptor(36'h0_0300_0000, 20, 6);
endfunction

static function descriptor_t huge_surface();
  return make_descriptor(36'h8_0000_0000, 65535, 65535);
endfunction

static function logic [35:0] index_of(int surface, int tile_x, int tile_y);
  return tile_index(descriptor_view[surface], 16'(tile_x), 16'(tile_y));
endfunction

static function logic [2:0] tile_slice(int tile_x, int tile_y);
  return 3'(tile_x) ^ 3'(tile_y);
endfunction

// a request with a non-empty byte range where the header allows one
static function request_t tile_request(int surface, int tile_x, int tile_y);
  header_t header;
  int first;
  int last;
  logic [7:0] byte_first;
  logic [7:0] byte_last;
  header = header_now(index_of(surface, tile_x, tile_y));
  for (int attempt = 0; attempt < 24; attempt++) begin
    first = random_below(16);
    last = first + random_below(16 - first);
    byte_first = {4'(first), 4'(random_below(16))};
    byte_last = {4'(last), 4'(random_below(16))};
    if (byte_first > byte_last) byte_last = {4'(last), 4'hf};
    if (burst_of(header, byte_first, byte_last).kind == KIND_BURST)
      return make_request(surface, tile_x, tile_y, byte_first, byte_last);
  end
  return make_request(surface, tile_x, tile_y, 8'h00, 8'hff);
endfunction

// a request with a random byte range, empty or not
static function request_t random_range_request(int surface, int tile_x, int tile_y);
  int first;
  int last;
  first = random_below(16);
  last = first + random_below(16 - first);
  return make_request(surface, tile_x, tile_y, {4'(first), 4'(random_below(16))}, {4'(last), 4'hf});
endfunction

// Tiles of one slice whose headers share one set
static function void tiles_in_set(int surface, logic [2:0] slice, logic [6:0] set, int count,
                                  output int tile_x [$], output int tile_y [$]);
  descriptor_t descriptor;
  descriptor = descriptor_view[surface];
  tile_x.delete();
  tile_y.delete();
  for (int y = 0; y < int'(descriptor.height_tiles) && tile_x.size() < count; y++)
    for (int x = int'(slice ^ 3'(y)); x < int'(descriptor.width_tiles) && tile_x.size() < count; x += 8)
      if (set_of_index(tile_index(descriptor, 16'(x), 16'(y))) == set) begin
        tile_x.push_back(x);
        tile_y.push_back(y);
      end
endfunction

static task isolated(int port, request_t request, logic [1:0] probe = PROBE_NONE);
  send(port, request, 0, MODE_NORMAL, probe);
  wait_idle(24, 4000, "an isolated request");
endtask

// Cache-model access for an isolated request: a hit moves the replacement bits
static task isolated_model(int port, request_t request);
  logic [35:0] index;
  int way;
  index = header_index_of(descriptor_view[request.surface], request);
  way = model_find(slice_of(request), index);
  if (way >= 0) model_touch(slice_of(request), set_of_index(index), way);
  isolated(port, request);
endtask

static function int fetches_since(int mark, logic [2:0] slice, logic [35:0] index);
  int count;
  count = 0;
  for (int i = mark; i < fetch_log.size(); i++)
    if (fetch_log[i].slice == slice && fetch_log[i].index == index) count++;
  return count;
endfunction

static function void expect_fetch_count(int mark, logic [2:0] slice, logic [35:0] index, int count, string what);
  int seen;
  seen = fetches_since(mark, slice, index);
  if (seen != count)
    fail($sformatf("%s: %0d fetches of header %h in slice %0d, expected %0d", what, seen, {index, 4'h0}, slice, count));
endfunction

// waits until the request ports have taken nothing for a while
static task wait_stalled(int quiet, int limit);
  int last_total;
  int still;
  int waited;
  last_total = taken_count[0] + taken_count[1];
  still = 0;
  waited = 0;
  while (still < quiet) begin
    @(posedge clk);
    waited++;
    if (taken_count[0] + taken_count[1] != last_total) begin
      last_total = taken_count[0] + taken_count[1];
      still = 0;
    end else begin
      still++;
    end
    if (waited > limit) begin
      fail("request ports never stalled");
      finish_bench();
    end
  end
endtask

// checks the bench arithmetic against the worked example of the specification
static function void check_worked_example();
  descriptor_t descriptor;
  request_t request;
  header_t header;
  burst_t burst;
  descriptor = make_descriptor(36'h0_0123_4560, 100, 50);
  request = 80'h2_0015_0003_30_9F_ABCDEF1;
  header = 128'h0000_0894_4840_7049_C106_1510_00AB_CDE0;
  burst = burst_of(header, request.byte_first, request.byte_last);
  if (descriptor != 69'h10_0320_0640_0123_4560) fail("bench: worked example descriptor");
  if (header_index_of(descriptor, request) != 36'h0_0123_46A1) fail("bench: worked example header index");
  if (set_of_index(36'h0_0123_46A1) != 7'h40) fail("bench: worked example set");
  if (slice_of(request) != 3'd6 || position_of_slice(3'd6) != 2'd2 || master_of_slice(3'd6) != 1)
    fail("bench: worked example slice");
  if (burst.kind != KIND_BURST || burst.address != 40'h00_ABCD_E01D || burst.length != 8'd4)
    fail($sformatf("bench: worked example burst %h len %0d", burst.address, burst.length));
endfunction

// workload
static task test_workload();
  int tiles_x [8][$];
  int tiles_y [8][$];
  int taken_start;
  int bursts_start;
  int window_cycles;
  int steady_requests;
  int hit_probes;
  int fill_probes;
  real requests_per_cycle;
  real bursts_per_cycle;
  logic [2:0] port_slices [2][4];

  watchdog_cycles = 20000;
  check_worked_example();
  fill_delay_minimum = 2;
  fill_delay_maximum = 4;
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_WIDE, wide_surface());

  // warm rows 0 to 3, 32 headers a slice
  for (int y = 0; y < 4; y++)
    for (int x = 0; x < 64; x++) begin
      tiles_x[tile_slice(x, y)].push_back(x);
      tiles_y[tile_slice(x, y)].push_back(y);
      send(master_of_slice(tile_slice(x, y)), tile_request(SURFACE_PLAIN, x, y));
    end
  wait_sent();
  wait_idle(32, 8000, "the warm-up");

  // steady window: port 0 feeds master 0's slices and port 1 master 1's
  port_slices[0] = '{3'd0, 3'd1, 3'd4, 3'd5};
  port_slices[1] = '{3'd2, 3'd3, 3'd6, 3'd7};
  steady_requests = 1600;
  for (int i = 0; i < steady_requests; i++)
    for (int port = 0; port < 2; port++) begin
      logic [2:0] slice;
      int pick;
      slice = port_slices[port][i % 4];
      pick = (i / 4) % 32;
      send(port, tile_request(SURFACE_PLAIN, tiles_x[slice][pick], tiles_y[slice][pick]));
    end
  while (taken_count[0] < 200) @(posedge clk);
  window_cycles = 1200;
  taken_start = taken_count[0] + taken_count[1];
  bursts_start = payload_handshakes[0] + payload_handshakes[1];
  repeat (window_cycles) @(posedge clk);
  requests_per_cycle = real'(taken_count[0] + taken_count[1] - taken_start) / real'(window_cycles);
  bursts_per_cycle = real'(payload_handshakes[0] + payload_handshakes[1] - bursts_start) / real'(window_cycles);
  wait_sent();
  wait_idle(32, 8000, "the steady window");

  // Hit probes on cached headers, three on each slice, sent in clk cycles that differ
  // modulo 3 so that a slice whose ready idles in a short cycle is met in every phase of it
  hit_probes = 24;
  for (int i = 0; i < hit_probes; i++) begin
    logic [2:0] slice;
    slice = 3'(i);
    while (cycle % 3 != (i / 8)) @(posedge clk);
    isolated((i / 8) % 2, tile_request(SURFACE_PLAIN, tiles_x[slice][i], tiles_y[slice][i]), PROBE_HIT);
  end

  // fill probes: the fill is held until the request waits at the replay head
  fill_probes = 8;
  for (int i = 0; i < fill_probes; i++) begin
    request_t request;
    int mark;
    int tile_x;
    tile_x = 8 * i + (i ^ 5) % 8;
    request = tile_request(SURFACE_WIDE, tile_x, 5);
    fill_hold[index_of(SURFACE_WIDE, tile_x, 5)] = 1;
    mark = fetch_log.size();
    send(i % 2, request, 0, MODE_NORMAL, PROBE_FILL);
    wait_fetches(mark, 1);
    wait_cycles(30);
    fill_hold.delete(index_of(SURFACE_WIDE, tile_x, 5));
    wait_idle(24, 4000, "a fill probe");
  end

  $display("FIGURE requests_per_cycle %0.3f", requests_per_cycle);
  $display("FIGURE bursts_per_cycle %0.3f", bursts_per_cycle);
  $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
  $display("FIGURE fill_latency_cycles %0d", fill_latency_worst);

  // throughput and latency bounds of the specification
  if (requests_per_cycle < 2.0 || bursts_per_cycle < 2.0)
    fail($sformatf("all-hit window gave %0.3f requests and %0.3f bursts a cycle, expected 2 of each",
                   requests_per_cycle, bursts_per_cycle));
  if (hit_latency_worst > 11 || fill_latency_worst > 11)
    fail($sformatf("hit latency %0d and fill latency %0d cycles, bound 11", hit_latency_worst, fill_latency_worst));
  if (hit_probe_count != hit_probes || fill_probe_count != fill_probes)
    fail($sformatf("latency probes measured %0d hit and %0d fill, expected %0d and %0d", hit_probe_count,
                   fill_probe_count, hit_probes, fill_probes));

  expected_misses = 256 + fill_probes;
  expected_hits = 2 * steady_requests + hit_probes;
  expected_prefetches = 0;
  fetches_equal_lookups = 1;
  check_counters("workload");
endtask

// misses, walker, replay order and installs against lookups
static task test_miss_replay();
  int mark;
  int fetch_mark;
  request_t sent [$];
  int tile_x [$];
  int tile_y [$];
  logic [35:0] first_index;
  logic [35:0] second_index;
  int prefetch_total;

  watchdog_cycles = 30000;
  fill_delay_minimum = 3;
  fill_delay_maximum = 6;
  commit_descriptor(SURFACE_WIDE, wide_surface());
  commit_descriptor(SURFACE_WALK, walk_surface());

  // replay order: two missing headers of slice 0, the second filled first
  first_index = index_of(SURFACE_WIDE, 8, 0);
  second_index = index_of(SURFACE_WIDE, 16, 0);
  fill_hold[first_index] = 1;
  fill_hold[second_index] = 1;
  mark = burst_log.size();
  fetch_mark = fetch_log.size();
  sent.delete();
  for (int i = 0; i < 6; i++) begin
    sent.push_back(tile_request(SURFACE_WIDE, (i % 2 == 0) ? 8 : 16, 0));
    send(0, sent[i]);
  end
  wait_sent();
  wait_fetches(fetch_mark, 2);
  wait_cycles(40);
  if (burst_log.size() != mark) fail("replay: a burst left before its header was filled");
  fill_hold.delete(second_index);
  wait_cycles(40);
  if (burst_log.size() != mark) fail("replay: a burst passed an earlier request of its slice at the replay head");
  fill_hold.delete(first_index);
  wait_idle(32, 4000, "the replay order case");
  if (burst_log.size() != mark + 6) begin
    fail($sformatf("replay: %0d bursts, expected 6", burst_log.size() - mark));
  end else begin
    for (int i = 0; i < 6; i++)
      if (burst_log[mark + i].tag != sent[i].tag)
        fail($sformatf("replay: burst %0d has tag %h, expected %h", i, burst_log[mark + i].tag, sent[i].tag));
  end
  expect_fetch_count(fetch_mark, 3'd0, first_index, 1, "replay");
  expect_fetch_count(fetch_mark, 3'd0, second_index, 1, "replay");

  // two ports, one tile, one edge
  fetch_mark = fetch_log.size();
  for (int round = 0; round < 2; round++) begin
    send(0, tile_request(SURFACE_WIDE, 7, 0));
    send(1, tile_request(SURFACE_WIDE, 7, 0));
    wait_idle(24, 4000, "two requests for one tile");
  end
  expect_fetch_count(fetch_mark, 3'd7, index_of(SURFACE_WIDE, 7, 0), 1, "one tile on both ports");

  // walker: own tiles after a demand request, across a row end and at the last row
  write_prefetch(3);
  prefetch_total = 0;
  begin
    int demand_x [3];
    int demand_y [3];
    demand_x = '{11, 19, 2};
    demand_y = '{0, 5, 4};
    for (int probe = 0; probe < 3; probe++) begin
      logic [15:0] walk_x;
      logic [15:0] walk_y;
      logic [2:0] slice;
      int expected;
      int seen;
      slice = tile_slice(demand_x[probe], demand_y[probe]);
      fetch_mark = fetch_log.size();
      isolated(probe % 2, tile_request(SURFACE_WALK, demand_x[probe], demand_y[probe]));
      expected = 1;
      expect_fetch_count(fetch_mark, slice, index_of(SURFACE_WALK, demand_x[probe], demand_y[probe]), 1, "walker demand");
      walk_x = 16'(demand_x[probe]);
      walk_y = 16'(demand_y[probe]);
      for (int step = 0; step < 3; step++) begin
        if (!walker_step(descriptor_view[SURFACE_WALK], slice, walk_x, walk_y)) break;
        expect_fetch_count(fetch_mark, slice, tile_index(descriptor_view[SURFACE_WALK], walk_x, walk_y), 1,
                           $sformatf("walker after tile %0d,%0d", demand_x[probe], demand_y[probe]));
        expected++;
      end
      seen = fetch_log.size() - fetch_mark;
      if (seen != expected)
        fail($sformatf("walker after tile %0d,%0d: %0d fetches, expected %0d", demand_x[probe], demand_y[probe],
                       seen, expected));
      prefetch_total += expected - 1;
    end
  end
  write_prefetch(0);
  fetch_mark = fetch_log.size();
  isolated(0, tile_request(SURFACE_WALK, 19, 0));
  isolated(1, tile_request(SURFACE_WALK, 2, 1));
  isolated(0, tile_request(SURFACE_WALK, 3, 5));
  if (fetch_log.size() != fetch_mark) fail("walker: a prefetched header was fetched again");

  // replays under a steady stream of hits on their slice
  // The install of the filled header leaves one gap in the stream, which the first
  // replay takes. The others depend on each losing replay holding back a lookup, which
  // opens a gap within three cycles, so replay k must leave within 16 + 4 k cycles
  // of the fill (the isolated fill path takes 7).
  begin
    logic [35:0] waiting_index;
    request_t waiting [4];
    int stream_start;
    int replay_at [4];
    int hits_after;
    int found;
    for (int k = 0; k < 8; k++) isolated(k % 2, tile_request(SURFACE_WIDE, 4 + 8 * k, 0));
    waiting_index = index_of(SURFACE_WIDE, 324, 0);
    fill_hold[waiting_index] = 1;
    fetch_mark = fetch_log.size();
    mark = burst_log.size();
    for (int k = 0; k < 4; k++) begin
      waiting[k] = tile_request(SURFACE_WIDE, 324, 0);
      send(0, waiting[k]);
    end
    wait_fetches(fetch_mark, 1);
    for (int i = 0; i < 300; i++)
      for (int port = 0; port < 2; port++) send(port, tile_request(SURFACE_WIDE, 4 + 8 * ((2 * i + port) % 8), 0));
    stream_start = taken_count[0] + taken_count[1];
    while (taken_count[0] + taken_count[1] < stream_start + 100) @(posedge clk);
    fill_hold.delete(waiting_index);
    wait_sent();
    wait_idle(24, 4000, "the replays under hits");
    found = 0;
    hits_after = 0;
    for (int i = mark; i < burst_log.size(); i++) begin
      if (found < 4 && burst_log[i].tag == waiting[found].tag) begin
        replay_at[found] = int'(burst_log[i].cycle) - int'(fill_cycle[slice_key(3'd4, waiting_index)]);
        found++;
      end else if (found == 4) begin
        hits_after++;
      end
    end
    $display("replays under hits: %0d of 4 in order, %0d hits after the last", found, hits_after);
    for (int k = 0; k < found; k++) begin
      $display("replay %0d left %0d cycles after the fill", k, replay_at[k]);
      if (replay_at[k] > 16 + 4 * k) fail($sformatf("replay %0d under hits left %0d cycles after its fill", k, replay_at[k]));
    end
    if (found < 4) fail($sformatf("replays under hits: only %0d of 4 bursts in order", found));
    if (hits_after < 100) fail($sformatf("replays under hits: only %0d hits after the last replay", hits_after));
  end

  // installs into a warm set while lookups hit the victim and the new header
  tiles_in_set(SURFACE_WIDE, 3'd5, 7'h2a, 12, tile_x, tile_y);
  for (int i = 0; i < 4; i++) isolated(i % 2, tile_request(SURFACE_WIDE, tile_x[i], tile_y[i]));
  for (int k = 4; k < 12; k++) begin
    logic [35:0] new_index;
    int start;
    new_index = index_of(SURFACE_WIDE, tile_x[k], tile_y[k]);
    fill_hold[new_index] = 1;
    fetch_mark = fetch_log.size();
    send(0, tile_request(SURFACE_WIDE, tile_x[k], tile_y[k]));
    wait_fetches(fetch_mark, 1);
    start = taken_count[0];
    for (int i = 0; i < 16; i++) begin
      send(0, tile_request(SURFACE_WIDE, tile_x[k - 4 + i % 5], tile_y[k - 4 + i % 5]));
      send(1, tile_request(SURFACE_WIDE, tile_x[k - 4 + (i + 2) % 5], tile_y[k - 4 + (i + 2) % 5]));
    end
    while (taken_count[0] < start + k - 3) @(posedge clk);
    fill_hold.delete(new_index);
    wait_sent();
    wait_idle(24, 4000, "an install under lookups");
  end

  // eight headers of one set through four ways, twice
  model_active = 1;
  tiles_in_set(SURFACE_WIDE, 3'd2, 7'h70, 8, tile_x, tile_y);
  for (int pass = 0; pass < 2; pass++) begin
    for (int i = 0; i < 8; i++) begin
      logic [35:0] index;
      bit cached;
      index = index_of(SURFACE_WIDE, tile_x[i], tile_y[i]);
      cached = model_find(2, index) >= 0;
      fetch_mark = fetch_log.size();
      isolated_model(1, tile_request(SURFACE_WIDE, tile_x[i], tile_y[i]));
      expect_fetch_count(fetch_mark, 3'd2, index, cached ? 0 : 1, $sformatf("set 70 pass %0d header %0d", pass, i));
    end
  end

  // back-to-back hits on one set, then a miss; the victim follows the replacement rule
  for (int round = 0; round < 6; round++) begin
    int first_way [6];
    int second_way [6];
    int victim;
    int set;
    first_way = '{0, 2, 1, 3, 0, 2};
    second_way = '{2, 0, 3, 1, 1, 3};
    set = 7'h40 + 7'(3 * round);
    tiles_in_set(SURFACE_WIDE, 3'd2, 7'(set), 5, tile_x, tile_y);
    for (int i = 0; i < 4; i++) isolated_model(1, tile_request(SURFACE_WIDE, tile_x[i], tile_y[i]));
    for (int i = 0; i < 4; i++)
      if (model_find(2, index_of(SURFACE_WIDE, tile_x[i], tile_y[i])) != i)
        fail("bench: cache model does not hold the warmed set");
    model_touch(2, set, first_way[round]);
    model_touch(2, set, second_way[round]);
    victim = model_victim(2, set);
    send(1, tile_request(SURFACE_WIDE, tile_x[first_way[round]], tile_y[first_way[round]]));
    send(1, tile_request(SURFACE_WIDE, tile_x[second_way[round]], tile_y[second_way[round]]));
    send(1, tile_request(SURFACE_WIDE, tile_x[4], tile_y[4]));
    wait_idle(24, 4000, "hits followed by a miss");
    fetch_mark = fetch_log.size();
    for (int i = 0; i < 4; i++)
      if (i != victim) isolated_model(1, tile_request(SURFACE_WIDE, tile_x[i], tile_y[i]));
    if (fetch_log.size() != fetch_mark)
      fail($sformatf("LRU round %0d: hits on ways %0d and %0d, then a miss evicted a way other than %0d", round,
                     first_way[round], second_way[round], victim));
    isolated_model(1, tile_request(SURFACE_WIDE, tile_x[victim], tile_y[victim]));
    expect_fetch_count(fetch_mark, 3'd2, index_of(SURFACE_WIDE, tile_x[victim], tile_y[victim]), 1,
                       $sformatf("LRU round %0d victim", round));
  end
  model_active = 0;

  expected_prefetches = prefetch_total;
  check_counters("miss_replay");
endtask

// random traffic with back-pressure on every channel
static task test_backpressure();
  int surfaces [6];
  int prefetch;
  watchdog_cycles = 40000;
  surfaces = '{SURFACE_PLAIN, SURFACE_WIDE, SURFACE_MOVING, SURFACE_WRAP, SURFACE_WALK, SURFACE_HUGE};
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_WIDE, wide_surface());
  commit_descriptor(SURFACE_MOVING, moving_surface_old());
  commit_descriptor(SURFACE_WRAP, wrap_surface());
  commit_descriptor(SURFACE_DISABLED, disabled_surface());
  commit_descriptor(SURFACE_WALK, walk_surface());
  commit_descriptor(SURFACE_HUGE, huge_surface());
  prefetch = random_below(5);
  write_prefetch(prefetch);
  ar_ready_percent = 55;
  fill_delay_minimum = 0;
  fill_delay_maximum = 40;
  fill_stall_percent = 25;
  fill_random_order = 1;
  fill_exokay_percent = 20;

  for (int phase = 0; phase < 3; phase++) begin
    for (int i = 0; i < 400; i++)
      for (int port = 0; port < 2; port++) begin
        int surface;
        int tile_x;
        int tile_y;
        descriptor_t descriptor;
        request_t request;
        surface = surfaces[random_below(6)];
        if (random_percent(3)) surface = SURFACE_DISABLED;
        descriptor = descriptor_view[surface];
        if (surface == SURFACE_WIDE) begin
          tile_x = random_below(128);
          tile_y = random_below(16);
        end else if (surface == SURFACE_HUGE) begin
          tile_x = random_percent(50) ? 65534 - random_below(4) : random_below(4);
          tile_y = random_percent(50) ? 65534 - random_below(4) : random_below(4);
        end else begin
          tile_x = random_below(int'(descriptor.width_tiles));
          tile_y = random_below(int'(descriptor.height_tiles));
        end
        if (random_percent(2)) tile_x = int'(descriptor.width_tiles) + random_below(3);
        if (random_percent(2)) tile_y = int'(descriptor.height_tiles) + random_below(3);
        request = random_range_request(surface, tile_x, tile_y);
        if (random_percent(2)) request.byte_first = request.byte_last + 8'd1 + 8'(random_below(8));
        send(port, request, random_percent(60) ? 0 : random_below(4));
      end
    if (phase == 1) begin
      // hold every fill until the trackers fill up, then let them go
      wait_cycles(200);
      fill_hold_all = 1;
      wait_cycles(400);
      fill_hold_all = 0;
      ar_ready_percent = 15;
      wait_cycles(300);

      // fills must still be taken while every AR waits
      ar_ready_percent = 0;
      wait_cycles(300);
      if (!fills_idle()) fail("fills were not taken while arready was held low");
      ar_ready_percent = 55;
    end
    wait_sent(30000);
  end
  ar_ready_percent = 100;
  wait_sent(30000);
  wait_idle(32, 8000, "the random phases");
  ready_patterns();
  check_counters("backpressure");
endtask

// Ready patterns of the AXI masters
static function bit pattern_ready(int master, bit taken);
  int step;
  step = ar_ready_phase[master];
  ar_ready_phase[master] = step + 1;
  case (ar_ready_pattern)
    READY_ALTERNATE: return step[0] ^ master[0];
    READY_PAIRS: return step[1] ^ master[0];
    READY_LONG_LOW: return (step % 24) >= 20 - 5 * master;
    READY_AFTER_TAKE: return !taken;
    READY_STRETCHES: return (step % (11 + master)) >= 3 + (step / 11) % 4;
    default: return 1;
  endcase
endfunction

// All-hit and all-miss streams under ready patterns of the AXI masters, with the request
// and fill valids in patterns of their own. Hits of one port to one slice keep their
// order, and so do its misses, each on its own header.
static task ready_patterns();
  int patterns [6];
  int tile_x [8][4];
  int tile_y [8][4];
  bit warm_set [logic [9:0]];
  int fresh_row;
  fill_delay_minimum = 2;
  fill_delay_maximum = 6;
  fill_stall_percent = 0;
  write_prefetch(0);
  patterns = '{READY_ALTERNATE, READY_PAIRS, READY_LONG_LOW, READY_AFTER_TAKE, READY_ON_NEW, READY_STRETCHES};

  // four cached headers a slice, each in a set of its own
  for (int slice = 0; slice < 8; slice++)
    for (int k = 0; k < 4; k++) begin
      tile_y[slice][k] = 4 * k + random_below(4);
      tile_x[slice][k] = (slice ^ tile_y[slice][k]) % 8 + 8 * random_below(8);
      warm_set[{3'(slice), set_of_index(index_of(SURFACE_PLAIN, tile_x[slice][k], tile_y[slice][k]))}] = 1;
      send(k % 2, tile_request(SURFACE_PLAIN, tile_x[slice][k], tile_y[slice][k]));
    end
  wait_sent();
  wait_idle(24, 4000, "the ready pattern warm-up");

  fresh_row = 16;
  fill_ready_watch = 1;
  foreach (patterns[p]) begin
    request_t sent [$];
    int group [logic [27:0]];
    int order [logic [27:0]];
    int last_order [32];
    bit used [logic [38:0]];
    int rotation;
    int mark;
    int start;
    int ar_waits [2];
    int request_waits [2];
    mark = burst_log.size();
    rotation = random_below(8);

    // Master 0's four slices for the merge under stretches, one or two slices of each master
    // otherwise, so that their queues fill and the request ports stall too
    for (int i = 0; i < 128; i++) begin
      logic [2:0] slice;
      request_t request;
      bit miss;
      int gap;
      if (patterns[p] == READY_STRETCHES) slice = slice_of_position(0, 2'((i / 2) % 4));
      else if (patterns[p] == READY_ALTERNATE) slice = slice_of_position((i / 2) % 2, 2'(rotation));
      else slice = slice_of_position((i / 2) % 2, 2'(rotation + (i / 4) % 2));
      miss = (i % 7 == 3);
      if (miss) begin
        int x;
        int y;
        logic [35:0] index;
        do begin
          y = fresh_row;
          fresh_row = (fresh_row == 63) ? 16 : fresh_row + 1;
          x = int'(slice ^ 3'(y)) + 8 * random_below(128);
          index = index_of(SURFACE_WIDE, x, y);
        end while (warm_set.exists({slice, set_of_index(index)}) || fetch_count.exists(slice_key(slice, index)) ||
                   used.exists(slice_key(slice, index)));
        used[slice_key(slice, index)] = 1;
        request = tile_request(SURFACE_WIDE, x, y);
      end else begin
        request = tile_request(SURFACE_PLAIN, tile_x[slice][i % 4], tile_y[slice][i % 4]);
      end
      // port 0 in the valid pattern, port 1 back to back
      case (patterns[p])
        READY_ALTERNATE: gap = (i % 2 == 0) ? 1 : 0;
        READY_PAIRS: gap = (i % 8 == 4) ? 2 : 0;
        default: gap = (i % 16 == 14) ? 3 : 0;
      endcase
      sent.push_back(request);
      group[request.tag] = 16 * (i % 2) + 2 * int'(slice) + int'(miss);
      order[request.tag] = i;
      send(i % 2, request, gap);
    end
    case (patterns[p])
      READY_ALTERNATE: fill_valid_pattern = 8'b0101_0101;
      READY_PAIRS: fill_valid_pattern = 8'b0011_0011;
      READY_LONG_LOW: fill_valid_pattern = 8'b0000_0011;
      default: fill_valid_pattern = 8'hff;
    endcase
    ar_waits = ar_wait_cycles;
    request_waits = request_wait_cycles;
    start = cycle;
    ar_ready_pattern = patterns[p];
    wait_sent();
    wait_idle(32, 8000, $sformatf("ready pattern %0d", patterns[p]));
    ar_ready_pattern = READY_RANDOM;
    fill_valid_pattern = 8'hff;
    $display("ready pattern %0d: %0d cycles, %0d bursts, AR waits %0d and %0d cycles, requests wait %0d and %0d cycles",
             patterns[p], cycle - start, burst_log.size() - mark, ar_wait_cycles[0] - ar_waits[0], ar_wait_cycles[1] - ar_waits[1],
             request_wait_cycles[0] - request_waits[0], request_wait_cycles[1] - request_waits[1]);

    expect_served(sent, $sformatf("ready pattern %0d", patterns[p]));
    foreach (last_order[g]) last_order[g] = -1;
    for (int i = mark; i < burst_log.size(); i++) begin
      logic [27:0] tag;
      tag = burst_log[i].tag;
      if (group.exists(tag)) begin
        if (order[tag] < last_order[group[tag]])
          fail($sformatf("ready pattern %0d: tag %h (request %0d) passed request %0d of its port and slice", patterns[p], tag,
                         order[tag], last_order[group[tag]]));
        last_order[group[tag]] = order[tag];
      end
    end
  end
  fill_ready_watch = 0;
endtask

// error fills on demand and walker fetches, bad lengths and bad ids
static task test_fill_errors();
  int fetch_mark;
  int mark;
  logic [35:0] index;
  watchdog_cycles = 30000;
  fill_delay_minimum = 2;
  fill_delay_maximum = 8;
  commit_descriptor(SURFACE_WIDE, wide_surface());
  commit_descriptor(SURFACE_WALK, walk_surface());

  // demand fetches answered with SLVERR, then DECERR
  for (int round = 0; round < 2; round++) begin
    int tile_x;
    tile_x = 5 + 8 * round;
    index = index_of(SURFACE_WIDE, tile_x, 0);
    error_budget[index] = 1;
    error_code[index] = (round == 0) ? 2'b10 : 2'b11;
    fill_hold[index] = 1;
    fetch_mark = fetch_log.size();
    for (int i = 0; i < 3; i++) send(round == 0 ? 0 : i % 2, tile_request(SURFACE_WIDE, tile_x, 0), 0, MODE_DROP);
    wait_fetches(fetch_mark, 1);
    wait_sent();
    wait_cycles(40);
    fill_hold.delete(index);
    wait_idle(24, 4000, "an error fill");
    for (int i = 0; i < 2; i++) send(i, tile_request(SURFACE_WIDE, tile_x, 0));
    wait_idle(24, 4000, "requests after an error fill");
    expect_fetch_count(fetch_mark, tile_slice(tile_x, 0), index, 2, "refetch after an error fill");
  end

  // headers with a length of 17 and with every field at 31
  for (int round = 0; round < 2; round++) begin
    header_t header;
    int tile_x;
    tile_x = 3 + 8 * round;
    index = index_of(SURFACE_WIDE, tile_x, 1);
    if (round == 0) begin
      header = header_default(index);
      header.length[9] = 5'd17;
    end else begin
      header = '1;
    end
    header_override[index] = header;
    fetch_mark = fetch_log.size();
    send(0, tile_request(SURFACE_WIDE, tile_x, 1));
    send(1, make_request(SURFACE_WIDE, tile_x, 1, 8'h00, 8'h0f));
    wait_idle(24, 4000, "a header with a bad length");
    header_override.delete(index);
    send(1, tile_request(SURFACE_WIDE, tile_x, 1));
    wait_idle(24, 4000, "requests after a bad length");
    expect_fetch_count(fetch_mark, tile_slice(tile_x, 1), index, 2, "refetch after a bad length");
  end

  // walker fetches: SLVERR, DECERR and a bad length
  begin
    logic [35:0] walk_index [3];
    header_t header;
    walk_index[0] = index_of(SURFACE_WALK, 19, 0);
    walk_index[1] = index_of(SURFACE_WALK, 2, 1);
    walk_index[2] = index_of(SURFACE_WALK, 10, 1);
    error_budget[walk_index[0]] = 1;
    error_code[walk_index[0]] = 2'b10;
    error_budget[walk_index[1]] = 1;
    error_code[walk_index[1]] = 2'b11;
    header = header_default(walk_index[2]);
    header.length[0] = 5'd31;
    header_override[walk_index[2]] = header;
    write_prefetch(3);
    fetch_mark = fetch_log.size();
    isolated(0, tile_request(SURFACE_WALK, 11, 0));
    if (fetch_log.size() - fetch_mark != 4)
      fail($sformatf("walker errors: %0d fetches, expected the demand and three prefetches", fetch_log.size() - fetch_mark));
    write_prefetch(0);
    header_override.delete(walk_index[2]);
    isolated(1, tile_request(SURFACE_WALK, 19, 0));
    isolated(0, tile_request(SURFACE_WALK, 2, 1));
    isolated(1, tile_request(SURFACE_WALK, 10, 1));
    for (int i = 0; i < 3; i++)
      expect_fetch_count(fetch_mark, 3'd3, walk_index[i], 2, "refetch after a walker error");
  end

  // fills with a bad id: no fetch bit, an entry above the tracker, an idle entry
  fetch_mark = fetch_log.size();
  mark = burst_log.size();
  inject_fill(0, 8'h05, header_default(36'h123), 2'b00, 0);
  inject_fill(1, {1'b1, 2'd2, 5'd31}, header_default(36'h456), 2'b00, 1);
  inject_fill(0, {1'b1, 2'd1, 5'd0}, header_default(36'h789), 2'b00, 1);
  wait_idle(32, 4000, "fills with a bad id");
  if (fetch_log.size() != fetch_mark || burst_log.size() != mark) fail("bad fills: an AR followed a fill with a bad id");
  isolated(0, tile_request(SURFACE_WIDE, 1, 0));
  isolated(1, tile_request(SURFACE_WIDE, 2, 0));

  expected_prefetches = 3;
  check_counters("fill_errors");
endtask

// requests that issue nothing
static task test_illegal();
  header_t header;
  request_t requests [$];
  int port;
  watchdog_cycles = 20000;
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_WRAP, wrap_surface());
  commit_descriptor(SURFACE_DISABLED, disabled_surface());
  commit_descriptor(SURFACE_HUGE, huge_surface());
  commit_descriptor(SURFACE_NARROW, make_descriptor(36'h0_0500_0000, 0, 5));
  commit_descriptor(SURFACE_FLAT, make_descriptor(36'h0_0600_0000, 5, 0));

  // zero-byte sub-blocks
  header = header_default(index_of(SURFACE_PLAIN, 9, 2));
  for (int i = 4; i < 8; i++) header.length[i] = 0;
  header.length[3] = 16;
  header.length[8] = 16;
  header_override[index_of(SURFACE_PLAIN, 9, 2)] = header;
  header_override[index_of(SURFACE_PLAIN, 10, 2)] = header_with_lengths(32'h0BAD_F00D, 5'd0);

  // dropped at decode
  requests.push_back(make_request(SURFACE_DISABLED, 1, 1, 8'h00, 8'hff));
  requests.push_back(make_request(7, 0, 0, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_NARROW, 0, 0, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_FLAT, 0, 0, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_PLAIN, 64, 0, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_PLAIN, 65535, 3, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_PLAIN, 5, 16, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_PLAIN, 5, 65535, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_PLAIN, 6, 1, 8'h20, 8'h1f));
  requests.push_back(make_request(SURFACE_PLAIN, 6, 1, 8'h35, 8'h32));
  requests.push_back(make_request(SURFACE_PLAIN, 6, 1, 8'hff, 8'h00));
  requests.push_back(make_request(SURFACE_HUGE, 65535, 7, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_HUGE, 7, 65535, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_WRAP, 9, 0, 8'h00, 8'hff));

  // empty
  requests.push_back(make_request(SURFACE_PLAIN, 9, 2, 8'h40, 8'h7f));
  requests.push_back(make_request(SURFACE_PLAIN, 9, 2, 8'h45, 8'h4a));
  requests.push_back(make_request(SURFACE_PLAIN, 10, 2, 8'h00, 8'hff));

  // legal neighbours of the cases above
  requests.push_back(make_request(SURFACE_PLAIN, 63, 15, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_PLAIN, 6, 1, 8'h32, 8'h32));
  requests.push_back(make_request(SURFACE_PLAIN, 9, 2, 8'h30, 8'h8f));
  requests.push_back(make_request(SURFACE_PLAIN, 9, 2, 8'h3f, 8'h40));
  requests.push_back(make_request(SURFACE_HUGE, 65534, 65534, 8'h00, 8'hff));
  requests.push_back(make_request(SURFACE_HUGE, 65534, 1, 8'h10, 8'he0));
  for (int y = 0; y < 5; y++)
    for (int x = 0; x < 9; x++) requests.push_back(tile_request(SURFACE_WRAP, x, y));

  // each case alone, then all of them back to back on both ports
  port = 0;
  foreach (requests[i]) begin
    isolated(port, requests[i]);
    port = 1 - port;
  end
  for (int round = 0; round < 3; round++) begin
    requests.shuffle();
    foreach (requests[i]) begin
      request_t copy;
      copy = requests[i];
      copy.tag = next_tag;
      next_tag = next_tag + 28'h1;
      send(random_below(2), copy);
    end
    wait_sent();
    wait_idle(32, 8000, "the illegal mix");
  end
  check_counters("illegal");
endtask

// descriptor commits and cache invalidates under traffic
static task background_traffic(int count, int surface_a, int surface_b, int width, int height);
  for (int i = 0; i < count; i++)
    for (int port = 0; port < 2; port++) begin
      int surface;
      surface = random_percent(60) ? surface_a : surface_b;
      if (surface == surface_a)
        send(port, random_range_request(surface, random_below(width), random_below(height)), random_below(3));
      else
        send(port, tile_request(surface, random_below(64), random_below(2)), random_below(3));
    end
endtask

static task test_commit_traffic();
  logic [35:0] rewritten [$];
  int fetch_mark;
  watchdog_cycles = 40000;
  fill_delay_minimum = 2;
  fill_delay_maximum = 10;
  ar_ready_percent = 80;
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_MOVING, moving_surface_old());

  // warm two rows of the plain surface
  for (int y = 0; y < 2; y++)
    for (int x = 0; x < 64; x++) send(x % 2, tile_request(SURFACE_PLAIN, x, y));
  wait_sent();
  wait_idle(24, 4000, "the warm-up");

  // move surface 2 and back, and switch surface 0 off and on, all under traffic
  background_traffic(1500, SURFACE_MOVING, SURFACE_PLAIN, 40, 30);
  wait_cycles(200);
  commit_descriptor(SURFACE_MOVING, moving_surface_new());
  wait_cycles(300);
  commit_descriptor(SURFACE_MOVING, moving_surface_old());
  wait_cycles(100);
  write_control_word(SURFACE_PLAIN, 32'h0000_0010);
  wait_cycles(100);
  write_control_word(SURFACE_PLAIN, {1'b1, 15'd0, 16'd16});
  wait_cycles(100);
  ahb_write(base_low_address(SURFACE_MOVING), 32'h7777_7770);
  ahb_write(base_high_address(SURFACE_MOVING), 32'h0018_0001);
  wait_cycles(200);
  write_control_word(SURFACE_MOVING, {1'b1, 15'd0, 16'd30});

  // rewrite sixteen cached headers, let the fetches drain, then invalidate
  for (int i = 0; i < 16; i++) begin
    logic [35:0] index;
    index = index_of(SURFACE_PLAIN, 4 * i, i % 2);
    header_previous[index] = header_now(index);
    header_override[index] = header_default(index ^ 36'h5_0000_0000);
    rewritten.push_back(index);
  end
  header_window_open = 1;
  foreach (rewritten[i]) widen_for_header(rewritten[i]);
  wait_cycles(200);
  ahb_write(REG_CONTROL, 1);
  header_window_open = 0;
  begin
    logic [31:0] data;
    int polls;
    ahb_read(REG_CONTROL, data);
    if (data != 1) fail($sformatf("CONTROL read %h right after an invalidate under traffic", data));
    polls = 0;
    while (data != 0 && polls < 200) begin
      ahb_read(REG_CONTROL, data);
      polls++;
    end
    if (data != 0) fail("the invalidate under traffic never finished");
  end
  wait_sent(30000);
  wait_idle(32, 8000, "the commit traffic");

  // a quiet invalidate: every cached header is fetched again
  for (int x = 0; x < 16; x++) isolated(x % 2, tile_request(SURFACE_PLAIN, x, 3));
  invalidate_cache();
  fetch_mark = fetch_log.size();
  for (int x = 0; x < 16; x++) isolated(x % 2, tile_request(SURFACE_PLAIN, x, 3));
  for (int x = 0; x < 16; x++)
    expect_fetch_count(fetch_mark, tile_slice(x, 3), index_of(SURFACE_PLAIN, x, 3), 1, "after an invalidate");
  ar_ready_percent = 100;

  // an invalidate while every entry of every slice waits for its fill: requests taken
  // after it must fetch every header again
  fill_hold_all = 1;
  fetch_mark = fetch_log.size();
  for (int slice = 0; slice < 8; slice++)
    for (int k = 0; k < 8; k++) send(k % 2, tile_request(SURFACE_PLAIN, slice ^ k, 8 + k));
  wait_fetches(fetch_mark, 64);
  invalidate_cache();
  for (int slice = 0; slice < 8; slice++)
    for (int k = 0; k < 8; k++) send(k % 2, tile_request(SURFACE_PLAIN, slice ^ k, 8 + k));
  wait_cycles(100);
  fill_hold_all = 0;
  wait_sent();
  wait_idle(32, 8000, "requests after an invalidate with fetches in flight");
  for (int slice = 0; slice < 8; slice++)
    for (int k = 0; k < 8; k++)
      expect_fetch_count(fetch_mark, 3'(slice), index_of(SURFACE_PLAIN, slice ^ k, 8 + k), 2,
                         "a request after an invalidate with its fetch in flight");
  invalidate_against_old_fills();
  walker_against_sweep();
  check_counters("commit_traffic");
endtask

// The walker of every slice waits at its cap on four held fetches while eleven more of its
// tiles are cached in sets 85 to 95. The invalidate retires the four, and their fills are let
// go as soon as the CONTROL write ends, early in the sweep. Walker lookups wait for the sweep,
// so each of the eleven must miss and be fetched once. A lookup let in during the sweep would
// hit a set not yet cleared and fetch nothing.
static task walker_against_sweep();
  logic [35:0] held [$];
  int fetch_mark;
  fill_delay_minimum = 2;
  fill_delay_maximum = 4;
  commit_descriptor(SURFACE_SWEEP, make_descriptor(36'h0_0000_0280, 256, 4));
  write_prefetch(0);
  for (int slice = 0; slice < 8; slice++) begin
    isolated(slice % 2, tile_request(SURFACE_SWEEP, slice, 0));
    for (int step = 5; step <= 15; step++) send(slice % 2, tile_request(SURFACE_SWEEP, slice + 8 * step, 0));
  end
  wait_sent();
  wait_idle(32, 8000, "the warm-up before the sweep case");

  // the walk from tile 0 of each slice stops at its cap after steps 1 to 4
  for (int slice = 0; slice < 8; slice++)
    for (int step = 1; step <= 4; step++) begin
      fill_hold[index_of(SURFACE_SWEEP, slice + 8 * step, 0)] = 1;
      held.push_back(index_of(SURFACE_SWEEP, slice + 8 * step, 0));
    end
  write_prefetch(15);
  fetch_mark = fetch_log.size();
  for (int slice = 0; slice < 8; slice++) send(slice % 2, tile_request(SURFACE_SWEEP, slice, 0));
  wait_fetches(fetch_mark, 32);
  wait_cycles(60);
  if (fetch_log.size() != fetch_mark + 32)
    fail($sformatf("sweep case: %0d walker fetches before the invalidate, expected 32 at the cap",
                   fetch_log.size() - fetch_mark));

  fetch_mark = fetch_log.size();
  ahb_write(REG_CONTROL, 1);
  foreach (held[i]) fill_hold.delete(held[i]);
  wait_invalidate_done();
  wait_idle(32, 8000, "the walk after the sweep");
  for (int slice = 0; slice < 8; slice++)
    for (int step = 5; step <= 15; step++)
      expect_fetch_count(fetch_mark, 3'(slice), index_of(SURFACE_SWEEP, slice + 8 * step, 0), 1,
                         $sformatf("walker step %0d after the sweep", step));
  write_prefetch(0);
endtask

static function string cycle_list(int values [$]);
  string text;
  text = "";
  foreach (values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
  return text;
endfunction

// waits until a header has been fetched a number of times since a mark
static task wait_header_fetches(int mark, logic [2:0] slice, logic [35:0] index, int count, int limit = 2000);
  int waited;
  waited = 0;
  while (fetches_since(mark, slice, index) < count) begin
    @(posedge clk);
    waited++;
    if (waited > limit) begin
      fail($sformatf("timed out waiting for fetch %0d of header %h in slice %0d", count, {index, 4'h0}, slice));
      finish_bench();
    end
  end
endtask

static task wait_invalidate_done();
  logic [31:0] data;
  int polls;
  polls = 0;
  ahb_read(REG_CONTROL, data);
  while (data != 0) begin
    ahb_read(REG_CONTROL, data);
    polls++;
    if (polls > 200) begin
      fail("INVALIDATE never returned to 0");
      return;
    end
  end
endtask

// Rewritten headers whose old fill is still held at the invalidate. The memory answers a
// fetch with the header as it was at the fetch, so the old data arrive after the invalidate.
// Every slice takes part in each of two invalidates. In the first, slices 0 to 3 hold a
// demand fetch and slices 4 to 7 a walker fetch, and the old fill is let go at the start of
// the sweep, while the later request waits on its own new fetch, after that new header is
// installed, or some cycles into the sweep. In the second, the old fill is let go in a
// different cycle of the CONTROL write itself for each slice.
static task invalidate_against_old_fills();
  write_prefetch(2);
  for (int group = 0; group < 2; group++) begin
    bit walker [8];
    int release_point [8];
    int tile_x [8];
    int tile_y [8];
    logic [35:0] index [8];
    request_t late [8];
    request_t later [8];
    int fetch_mark;
    int fill_mark;
    int invalidate_end;
    wait_invalidate_done();

    // the old headers and their held fetches
    fetch_mark = fetch_log.size();
    for (int slice = 0; slice < 8; slice++) begin
      walker[slice] = (group == 0) ? slice >= 4 : slice % 2 == 1;
      release_point[slice] = (group == 0) ? slice % 4 : 4;
      tile_y[slice] = (group == 0) ? 12 + slice % 4 : 8 + slice % 4;
      tile_x[slice] = (slice ^ tile_y[slice]) % 8 + ((group == 0) ? (walker[slice] ? 24 : 40) : 56);
      index[slice] = index_of(SURFACE_PLAIN, tile_x[slice], tile_y[slice]);
      header_override[index[slice]] = header_with_lengths(32'h0A00_0000 + 32'(8 * group + slice), 5'd6);
      fill_hold[index[slice]] = 1;
      if (walker[slice]) send(slice % 2, tile_request(SURFACE_PLAIN, tile_x[slice] - 8, tile_y[slice]));
      if (walker[slice] && release_point[slice] == 2) wait_header_fetches(fetch_mark, 3'(slice), index[slice], 1);

      // a demand request that misses, or joins the walker fetch, before the invalidate
      if (!walker[slice] || release_point[slice] == 2)
        send(slice % 2, make_request(SURFACE_PLAIN, tile_x[slice], tile_y[slice], 8'h20, 8'h9f));
    end
    for (int slice = 0; slice < 8; slice++) wait_header_fetches(fetch_mark, 3'(slice), index[slice], 1);
    wait_cycles(30);
    for (int slice = 0; slice < 8; slice++) begin
      if (pin_fills(index[slice]) != 1) fail($sformatf("stale fill, slice %0d: the old fetch was not waiting for its fill", slice));
      header_override[index[slice]] = header_with_lengths(32'h0B00_0000 + 32'(8 * group + slice), 5'd11);
    end

    // software has rewritten the headers and invalidates
    fill_mark = fill_log.size();
    if (group == 1) begin
      fork
        ahb_write(REG_CONTROL, 1);
        for (int slice = 0; slice < 8; slice++)
          fork
            automatic int own = slice;
            begin
              wait_cycles(2 * own + 2);
              unpin_fills(index[own]);
            end
          join_none
      join
    end else begin
      ahb_write(REG_CONTROL, 1);
    end
    invalidate_end = cycle;
    for (int slice = 0; slice < 8; slice++) begin
      late[slice] = make_request(SURFACE_PLAIN, tile_x[slice], tile_y[slice], 8'h20, 8'h9f);
      send(1 - slice % 2, late[slice]);
    end

    for (int slice = 0; slice < 8; slice++)
      fork
        automatic int own = slice;
        release_stale_fill(own, index[own], release_point[own], fetch_mark, late[own].tag);
      join_none
    wait fork;
    wait_idle(24, 4000, "requests after an invalidate with stale fills");

    // the new headers stay cached, and the stale fills have installed nothing
    for (int slice = 0; slice < 8; slice++) begin
      later[slice] = make_request(SURFACE_PLAIN, tile_x[slice], tile_y[slice], 8'h00, 8'h5f);
      send(slice % 2, later[slice]);
    end
    wait_sent();
    wait_idle(24, 4000, "hits after an invalidate with stale fills");
    for (int slice = 0; slice < 8; slice++) begin
      int fills [$];
      int events [$];
      string kind;
      expect_fetch_count(fetch_mark, 3'(slice), index[slice], 2, $sformatf("stale fill, slice %0d", slice));
      if (!expectation.exists(late[slice].tag) || !expectation[late[slice].tag].seen || !expectation[later[slice].tag].seen)
        fail($sformatf("stale fill, slice %0d: no burst for tag %h or %h", slice, late[slice].tag, later[slice].tag));
      for (int i = fill_mark; i < fill_log.size(); i++)
        if (fill_log[i].slice == slice && fill_log[i].index == index[slice]) fills.push_back(int'(fill_log[i].cycle) - invalidate_end);
      for (int i = fetch_mark; i < fetch_log.size(); i++)
        if (fetch_log[i].slice == slice && fetch_log[i].index == index[slice] && int'(fetch_log[i].cycle) > invalidate_end)
          events.push_back(int'(fetch_log[i].cycle) - invalidate_end);
      for (int i = 0; i < burst_log.size(); i++)
        if (burst_log[i].tag == late[slice].tag) events.push_back(int'(burst_log[i].cycle) - invalidate_end);
      kind = walker[slice] ? "walker" : "demand";
      $display("stale fill, invalidate %0d slice %0d (%s fetch), cycles after the CONTROL write: fills %s, new fetch and late burst %s",
               group, slice, kind, cycle_list(fills), cycle_list(events));
    end
  end
  write_prefetch(0);
endtask

// Lets the old fill of one slice go at its release point, and holds the new fetch meanwhile
static task release_stale_fill(int slice, logic [35:0] index, int release_point, int fetch_mark, logic [27:0] late_tag);
  case (release_point)
    0: begin
      unpin_fills(index);
      wait_header_fetches(fetch_mark, 3'(slice), index, 2);
      wait_cycles(20);
    end
    1: begin
      wait_header_fetches(fetch_mark, 3'(slice), index, 2);
      unpin_fills(index);
      wait_cycles(30);
    end
    2: begin
      wait_header_fetches(fetch_mark, 3'(slice), index, 2);
      fill_hold.delete(index);
      wait_cycles(40);
      unpin_fills(index);
      wait_cycles(30);
    end
    3: begin
      wait_cycles(60);
      unpin_fills(index);
      wait_header_fetches(fetch_mark, 3'(slice), index, 2);
      wait_cycles(20);
    end
    default: begin
      wait_header_fetches(fetch_mark, 3'(slice), index, 2);
      wait_cycles(20);
    end
  endcase
  if (release_point != 2 && expectation.exists(late_tag) && expectation[late_tag].seen)
    fail($sformatf("stale fill, slice %0d: tag %h had its burst before its own fetch was filled", slice, late_tag));
  fill_hold.delete(index);
endtask

// core reset alone in mid-traffic, with an AHB write in flight
static task test_core_reset();
  logic [31:0] data;
  int status;
  int first_status;
  watchdog_cycles = 30000;
  fill_delay_minimum = 5;
  fill_delay_maximum = 30;
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_WIDE, wide_surface());
  write_prefetch(2);
  background_traffic(600, SURFACE_WIDE, SURFACE_PLAIN, 256, 32);
  wait_cycles(300);
  write_prefetch(5);

  // the write to DESC_CTRL(3) is cut by the reset
  fork
    begin
      ahb_transfer(1, control_address(3), 32'h8000_0010, HSIZE_WORD, data, status);
    end
    begin
      wait (ahb_data_phase == 1);
      @(posedge hclk);
      core_reset_assert();
    end
  join
  if (status == AHB_OKAY && ahb_last_end > core_reset_fall + 5 * HCLK_PERIOD_NS)
    fail("an AHB write cut by the core reset ended with OKAY after the reset had lasted five hclk cycles");
  if (status == AHB_ABORTED) fail("the AHB write cut by the core reset did not end");

  // accesses during the reset end with ERROR
  repeat (6) @(posedge hclk);
  ahb_transfer(0, REG_PREFETCH, 0, HSIZE_WORD, data, status);
  if (status != AHB_ERROR) fail($sformatf("AHB read during core reset ended with status %0d", status));
  ahb_transfer(1, control_address(4), 32'h8000_0001, HSIZE_WORD, data, status);
  if (status != AHB_ERROR) fail($sformatf("AHB write during core reset ended with status %0d", status));
  wait_cycles(30);

  // Release between a falling and a rising hclk edge, with the AHB write already on the
  // bus, so that its address phase is sampled at the first hclk edge after the release.
  fork
    ahb_transfer(1, base_low_address(9), 32'h1234_5670, HSIZE_WORD, data, first_status);
    begin
      @(negedge hclk);
      #0.6;
      rst_n_level = 1;
      send(0, make_request(SURFACE_PLAIN, 0, 0, 8'h00, 8'hff));
      send(1, make_request(SURFACE_PLAIN, 1, 0, 8'h00, 8'hff));
    end
  join
  if (ahb_core_edge != 1) fail($sformatf("the first AHB write was sampled at hclk edge %0d after the core reset", ahb_core_edge));
  $display("AHB write sampled at hclk edge 1 after the core reset: %s", response_name(first_status));
  if (first_status == AHB_OKAY) model_base_low[9] = 32'h1234_5670;
  else if (first_status != AHB_ERROR) fail("the AHB write after the core reset did not end");
  wait_sent();
  for (int port = 0; port < 2; port++)
    if (first_take_edge[port] != 4)
      fail($sformatf("port %0d took its first request at edge %0d after the core reset, expected 4", port,
                     first_take_edge[port]));
  repeat (20) @(posedge hclk);
  check_register_model("after core reset");
  for (logic [11:0] address = REG_COUNT_HIT; address <= REG_COUNT_EMPTY; address += 4) begin
    if (address == REG_COUNT_DROP) continue;
    ahb_check(address, 0, "counter after core reset");
  end
  check_counters("first request after core reset");

  // normal operation again
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_WIDE, wide_surface());
  background_traffic(300, SURFACE_WIDE, SURFACE_PLAIN, 256, 32);
  wait_sent();
  check_counters("core_reset");

  // In test mode the pin drives the core reset directly, without its synchronizer
  test_mode_level = 1;
  core_reset_assert();
  wait_cycles(40);
  core_reset_release();
  wait_request_ready();
  test_mode_level = 0;
  wait_cycles(200);
  check_register_model("after a test-mode reset");
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  background_traffic(100, SURFACE_PLAIN, SURFACE_PLAIN, 64, 16);
  wait_sent();
  check_counters("after a test-mode reset");
  short_core_resets();
  core_reset_behind_access();
  cache_after_core_reset();
endtask

// Before the reset, the last header of every miss-tracker entry in every slice lies in set 0.
// The sweep after a reset clears set 0 first, so a header installed from an entry's old
// contents just after the release would outlast it. The reset must empty the cache all the
// same, and each header must be fetched again.
static task cache_after_core_reset();
  int tile_x [8][TRACKER_ENTRIES];
  int tile_y [8][TRACKER_ENTRIES];
  logic [7:0] entries [8];
  int fetch_mark;

  // eight misses a slice with the fills held, so that every entry is allocated
  commit_descriptor(SURFACE_GRID, make_descriptor(36'h0_0700_0000, 1024, 64));
  fill_hold_all = 1;
  fetch_mark = fetch_log.size();
  for (int slice = 0; slice < 8; slice++) begin
    int set_x [$];
    int set_y [$];
    tiles_in_set(SURFACE_GRID, 3'(slice), 7'h00, TRACKER_ENTRIES, set_x, set_y);
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      tile_x[slice][k] = set_x[k];
      tile_y[slice][k] = set_y[k];
      send(k % 2, tile_request(SURFACE_GRID, tile_x[slice][k], tile_y[slice][k]));
    end
  end
  wait_fetches(fetch_mark, 8 * TRACKER_ENTRIES);
  foreach (entries[slice]) entries[slice] = 0;
  for (int i = fetch_mark; i < fetch_log.size(); i++) entries[fetch_log[i].slice][fetch_log[i].entry] = 1;
  foreach (entries[slice])
    if (entries[slice] != 8'hff)
      fail($sformatf("set 0 before a core reset: slice %0d fetched on entries %b, expected all eight", slice,
                     entries[slice]));
  fill_hold_all = 0;
  wait_sent();
  wait_idle(24, 4000, "the set 0 headers before a core reset");

  core_reset_assert();
  wait_cycles(40);
  core_reset_release();
  wait_request_ready();
  wait_core_settled();

  // the same headers again, each a miss
  commit_descriptor(SURFACE_GRID, make_descriptor(36'h0_0700_0000, 1024, 64));
  fetch_mark = fetch_log.size();
  for (int slice = 0; slice < 8; slice++)
    for (int k = 0; k < TRACKER_ENTRIES; k++) send(k % 2, tile_request(SURFACE_GRID, tile_x[slice][k], tile_y[slice][k]));
  wait_sent();
  wait_idle(24, 4000, "the set 0 headers after a core reset");
  for (int slice = 0; slice < 8; slice++)
    for (int k = 0; k < TRACKER_ENTRIES; k++)
      expect_fetch_count(fetch_mark, 3'(slice), index_of(SURFACE_GRID, tile_x[slice][k], tile_y[slice][k]), 1,
                         "set 0 header after a core reset");
  expected_hits = 0;
  expected_misses = 8 * TRACKER_ENTRIES;
  check_counters("set 0 headers after a core reset");
endtask

// A core reset as one access completes, with the next access already sampled behind it and
// waiting for the crossing to clear. The first ends with OKAY. The second must end with ERROR
// if it still waits once the reset has lasted four hclk cycles, so an OKAY whose completion
// edge comes more than five cycles after the fall fails.
static task core_reset_behind_access();
  int responses [3];
  responses = '{0, 0, 0};
  for (int step = 0; step < 6; step++) begin
    logic [31:0] value;
    value = 32'h7100_0000 | (32'(step) << 4);
    wait_core_settled();
    ahb_batch.delete();
    batch_add(1, base_low_address(9), value);
    batch_add(0, base_low_address(9), 0);
    fork
      ahb_pipelined();
      begin
        @(negedge hclk);
        wait (ahb_data_phase == 1);
        @(negedge hclk);
        while (!cfg_hreadyout) @(negedge hclk);
        #(0.5 * step);
        core_reset_assert();
      end
    join
    if (ahb_batch_status[0] != AHB_OKAY)
      fail($sformatf("write completing as the core reset fell ended with %s", response_name(ahb_batch_status[0])));
    if (ahb_batch_status[1] == AHB_ABORTED)
      fail("read waiting behind a write when the core reset fell never ended");
    else if (ahb_batch_status[1] == AHB_OKAY && ahb_batch_end[1] > core_reset_fall + 5 * HCLK_PERIOD_NS)
      fail($sformatf("read waiting behind a write ended with OKAY %0.2f ns after the core reset fell",
                     ahb_batch_end[1] - core_reset_fall));
    else if (ahb_batch_status[1] == AHB_OKAY && ahb_batch_rdata[1] != value && ahb_batch_rdata[1] != 0)
      fail($sformatf("read waiting behind a write across a core reset returned %h, expected %h or 0",
                     ahb_batch_rdata[1], value));
    responses[ahb_batch_status[1]]++;
    $display("core reset %0.1f ns after a completing write: the read behind it ended with %s after %0d hclk cycles",
             0.5 * step, response_name(ahb_batch_status[1]), ahb_batch_wait[1]);
    wait_cycles(40);
    core_reset_release();
    wait_request_ready();
    wait_core_settled();
    check_register_model("after a core reset behind an access");
  end
  $display("reads behind a completing write: %0d ended with OKAY and %0d with ERROR", responses[AHB_OKAY],
           responses[AHB_ERROR]);
endtask

// Core reset pulses far below the specified minimum length, while an AHB access crosses to
// the core domain. The access may end with OKAY or ERROR but must end soon after the fall,
// an ERROR leaves no trace after the reset, and an OKAY read returns the old or the reset
// value. Accesses just after the pulse may also get ERROR, and later ones must not.
static task short_core_resets();
  real widths [3];
  real phases [4];
  int responses [3];
  int follow_responses [3];
  widths = '{1.0, 0.5, 2.0};
  phases = '{0.1, 0.4, 0.65, 0.9};
  responses = '{0, 0, 0};
  follow_responses = '{0, 0, 0};

  // 1 ns in each data-phase cycle, 0.5 ns and 2 ns in every other one
  for (int w = 0; w < 3; w++)
    for (int cycle_in_phase = (w == 2) ? 1 : 0; cycle_in_phase < 6; cycle_in_phase += (w == 0) ? 1 : 2) begin
      logic [11:0] address;
      logic [31:0] original;
      logic [31:0] value;
      logic [31:0] follow;
      logic [31:0] data;
      logic [31:0] neighbour;
      logic [31:0] expected;
      int status;
      int neighbour_status;
      int follow_status;
      int end_edge;
      bit write;
      bit pulsed;
      string kind;
      address = base_low_address(7);
      write = (w + cycle_in_phase / ((w == 0) ? 1 : 2)) % 2 == 0;
      original = {4'(w + 1), 4'(cycle_in_phase), 20'h5a5a5, 4'h0};
      value = original ^ 32'h0ff0_0ff0;
      follow = {8'(w), 8'(cycle_in_phase), 16'h0012};
      ahb_write(address, original);
      neighbour = model_base_high[8];
      pulsed = 0;
      fork
        ahb_transfer(write, address, value, HSIZE_WORD, data, status);
        begin
          // the monitor has closed the previous access by the falling edge
          @(negedge hclk);
          wait (ahb_data_phase == 1);
          repeat (cycle_in_phase) @(posedge hclk);
          @(posedge clk);
          #(period_ns * phases[(cycle_in_phase + 2 * w) % 4]);
          if (ahb_data_phase && !cfg_hreadyout) begin
            pulsed = 1;
            rst_n_level = 0;
            core_reset_fall = $realtime;
            scoreboard_core_reset();
            register_model_reset();
            #(widths[w]);
            rst_n_level = 1;
          end
        end
      join
      kind = write ? "write" : "read";
      if (status == AHB_ABORTED || ahb_last_wait > 40) begin
        fail($sformatf("AHB %s cut by a %0.1f ns core reset did not end within 40 hclk cycles", kind, widths[w]));
        finish_bench();
      end
      end_edge = int'(ahb_last_end_edge - core_fall_mark);
      if (pulsed && end_edge > SHORT_RESET_END_EDGES)
        fail($sformatf("AHB %s cut by a %0.1f ns core reset ended at hclk edge %0d after rst_n fell, expected by edge %0d",
                       kind, widths[w], end_edge, SHORT_RESET_END_EDGES));
      if (status == AHB_OKAY && !write && pulsed && data != original && data != 0)
        fail($sformatf("AHB read cut by a %0.1f ns core reset returned %h, expected %h or 0", widths[w], data, original));
      if (pulsed) responses[status]++;
      $display("%0.1f ns core reset in data-phase cycle %0d of a %s: %s after %0d hclk cycles%s", widths[w],
               cycle_in_phase + 1, kind, response_name(status), ahb_last_wait,
               pulsed ? $sformatf(", edge %0d after the fall", end_edge) : " (the access ended before the pulse)");

      // straight after, then once the core domain has surely left reset
      ahb_transfer(0, base_high_address(8), 0, HSIZE_WORD, data, neighbour_status);
      if (neighbour_status == AHB_ABORTED || ahb_last_wait > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB read after a %0.1f ns core reset did not end within %0d hclk cycles", widths[w],
                       AHB_WAIT_LIMIT));
        finish_bench();
      end
      if (neighbour_status == AHB_OKAY && data != (pulsed ? 0 : neighbour))
        fail($sformatf("DESC_BASE_HI(8) read %h straight after a %0.1f ns core reset, expected %h", data, widths[w],
                       pulsed ? 0 : neighbour));
      ahb_transfer(1, base_high_address(7), follow, HSIZE_WORD, data, follow_status);
      if (follow_status == AHB_ABORTED || ahb_last_wait > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB write after a %0.1f ns core reset did not end within %0d hclk cycles", widths[w],
                       AHB_WAIT_LIMIT));
        finish_bench();
      end
      follow_responses[neighbour_status]++;
      follow_responses[follow_status]++;
      repeat (18) @(posedge hclk);

      // An access that got ERROR leaves the register as the reset left it, which the model
      // holds: the reset value after a pulse, else the old value. An OKAY write cut by a
      // pulse may land before the reset clears it or after.
      ahb_read(address, data);
      expected = model_base_low[7];
      if (write && status == AHB_OKAY && !(pulsed && data == expected)) expected = value;
      if (data != expected)
        fail($sformatf("DESC_BASE_LO(7) read %h after a %s that ended with %s%s, expected %h", data, kind,
                       response_name(status), pulsed ? $sformatf(" across a %0.1f ns core reset", widths[w]) : "",
                       expected));
      if (pulsed && write) $display("  DESC_BASE_LO(7) then reads %h (written %h)", data, value);
      model_base_low[7] = data;
      ahb_read(base_high_address(7), data);
      if (follow_status == AHB_OKAY && data != follow)
        fail($sformatf("DESC_BASE_HI(7) read %h after an OKAY write of %h that followed a core reset", data, follow));
      if (follow_status == AHB_ERROR && data != model_base_high[7])
        fail($sformatf("DESC_BASE_HI(7) read %h after a write of %h that followed a core reset and ended with ERROR, expected %h",
                       data, follow, model_base_high[7]));
      model_base_high[7] = data;
      ahb_write(base_high_address(8), ~follow & 32'hffff_00ff);
      ahb_check(base_high_address(8), ~follow & 32'hffff_00ff, "DESC_BASE_HI(8) after a short core reset");
    end
  $display("short core resets: %0d accesses ended with OKAY and %0d with ERROR", responses[AHB_OKAY], responses[AHB_ERROR]);
  $display("accesses that followed them: %0d ended with OKAY and %0d with ERROR", follow_responses[AHB_OKAY],
           follow_responses[AHB_ERROR]);

  // traffic again
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  background_traffic(60, SURFACE_PLAIN, SURFACE_PLAIN, 64, 16);
  wait_sent();
  check_counters("after short core resets");
endtask

// ports that must not take a transfer in reset
static function int check_ports_in_reset(int trial, int offset_ps, int edge_number);
  string names [6];
  string partners [6];
  logic [5:0] values;
  logic [5:0] others;
  string found;
  string where;
  names = '{"req0_ready", "req1_ready", "fill0_ready", "fill1_ready", "m0_arvalid", "m1_arvalid"};
  partners = '{"req0_valid", "req1_valid", "fill0_valid", "fill1_valid", "m0_arready", "m1_arready"};
  values = {ar_valid[1], ar_valid[0], fill_ready[1], fill_ready[0], req_ready[1], req_ready[0]};
  others = {ar_ready[1], ar_ready[0], fill_valid[1], fill_valid[0], req_valid[1], req_valid[0]};
  found = "";
  for (int i = 0; i < 6; i++)
    if (values[i] !== 1'b0) begin
      if (found != "") found = {found, ", "};
      found = {found, $sformatf("%s %b", names[i], values[i])};
      if (others[i] === 1'b1) found = {found, $sformatf(" with %s 1 (handshake)", partners[i])};
    end
  where = edge_number == 1 ? "the first clk edge" : $sformatf("clk edge %0d", edge_number);
  if (found != "")
    fail($sformatf("trial %0d, rst_n fell %0d ps after a clk edge: %s at %s after the fall", trial, offset_ps, found,
                   where));
  return 6;
endfunction

// The core reset falls at points spread over one clk cycle while both request ports and
// both fill ports offer a transfer, and in every third trial while a header fetch waits
// on each AR master with arready low. No port may show ready or arvalid at any edge of
// the reset, the first one after the fall included.
static task test_core_reset_fall();
  int first_samples;
  int later_samples;
  int valid_samples;
  int pending_trials;
  int inflight_falls;
  int period_ps;
  watchdog_cycles = cycle + 30000;
  ar_ready_pattern = READY_RANDOM;
  ar_ready_percent = 100;
  fill_delay_minimum = 2;
  fill_delay_maximum = 12;
  fill_hold_all = 0;
  fill_stall_percent = 0;
  fill_valid_pattern = 8'hff;
  expected_hits = -1;
  expected_misses = -1;
  expected_prefetches = -1;
  fetches_equal_lookups = 0;
  first_samples = 0;
  later_samples = 0;
  valid_samples = 0;
  pending_trials = 0;
  inflight_falls = 0;
  period_ps = int'(period_ns * 1000.0);

  for (int trial = 0; trial < FALL_TRIALS; trial++) begin
    int offset_ps;
    int waited;
    bit pending;
    string note;
    logic [1:0] valid_before;
    offset_ps = 200 + trial * (period_ps - 400) / (FALL_TRIALS - 1);
    pending = trial % 3 == 2;

    // surface and requests
    commit_descriptor(SURFACE_PLAIN, make_descriptor(36'h0_0000_0000, 64, 64));
    write_prefetch(0);
    if (pending) ar_ready_percent = 0;
    for (int k = 0; k < FALL_REQUESTS; k++)
      for (int port = 0; port < 2; port++)
        send(port, tile_request(SURFACE_PLAIN, random_below(64), random_below(64)));

    waited = 0;
    if (pending) begin
      // The cache is empty after a reset, so the first AR of each master is a header fetch
      while (ar_valid != 2'b11) begin
        @(posedge clk);
        waited++;
        if (waited > 1500) begin
          fail($sformatf("trial %0d: no AR waiting on both masters with arready low", trial));
          finish_bench();
        end
      end
      wait_cycles(FALL_AR_HOLD_CYCLES);
    end else begin
      while (burst_total < 16) begin
        @(posedge clk);
        waited++;
        if (waited > 1500) begin
          fail($sformatf("trial %0d: %0d bursts before the core reset, expected traffic", trial, burst_total));
          finish_bench();
        end
      end
      wait_cycles(random_below(16));
    end

    // Beats with fill_id bit 7 clear answer no fetch and are taken at once, so a queue of
    // them keeps fill valid high on both ports through the fall.
    for (int master = 0; master < 2; master++)
      for (int k = 0; k < 8; k++)
        inject_fill(master, {3'b000, 5'(k)}, {random32(), random32(), random32(), random32()}, 2'b00, 0);
    wait_cycles(4);

    // the fall
    @(posedge clk);
    #(offset_ps / 1000.0);
    if (pending) begin
      pending_trials++;
      for (int master = 0; master < 2; master++)
        if (!ar_valid[master] || ar_ready[master] || !ar_id[master][7] || !ar_waiting[master])
          fail($sformatf("trial %0d: m%0d arvalid %b arready %b ARID %h as the core reset fell, expected a waiting header fetch",
                         trial, master, ar_valid[master], ar_ready[master], ar_id[master]));
    end
    valid_before = ar_valid;
    if (valid_before != 2'b00) inflight_falls++;
    rst_n_level = 0;
    core_reset_fall = $realtime;
    scoreboard_core_reset();
    register_model_reset();

    // every edge of the reset, the first one included
    for (int edge_number = 1; edge_number <= FALL_HOLD_CYCLES; edge_number++) begin
      @(posedge clk);
      if (edge_number == 1) begin
        if (req_valid != 2'b11 || fill_valid != 2'b11)
          fail($sformatf("trial %0d: req_valid %b fill_valid %b at the first clk edge after the fall, expected 11 and 11",
                         trial, req_valid, fill_valid));
        valid_samples += 4;
        first_samples += check_ports_in_reset(trial, offset_ps, edge_number);
      end else begin
        later_samples += check_ports_in_reset(trial, offset_ps, edge_number);
      end
    end
    note = pending ? ", header fetches waiting" : "";
    $display("trial %0d: rst_n fell %0d ps after a clk edge, %0d ps before the next; arvalid %b before the fall%s", trial,
             offset_ps, period_ps - offset_ps, valid_before, note);

    ar_ready_percent = 100;
    core_reset_release();
    wait_request_ready();
    wait_core_settled();
  end
  $display("core reset falls: %0d trials, %0d with header fetches waiting and %0d with arvalid high at the fall",
           FALL_TRIALS, pending_trials, inflight_falls);
  $display("core reset falls: %0d ready and arvalid samples at the first edge, %0d later in the reset, %0d valid samples",
           first_samples, later_samples, valid_samples);

  // back to normal traffic
  commit_descriptor(SURFACE_PLAIN, make_descriptor(36'h0_0000_0000, 64, 64));
  for (int k = 0; k < 64; k++)
    for (int port = 0; port < 2; port++)
      send(port, tile_request(SURFACE_PLAIN, random_below(64), random_below(64)), random_below(3));
  wait_sent();
  check_counters("after the core reset falls");
  check_register_model("after the core reset falls");
endtask

// fabric reset alone in mid-traffic, with a commit in flight
static task test_fabric_reset();
  logic [31:0] data;
  int status;
  descriptor_t old_descriptor;
  descriptor_t new_descriptor;
  logic [31:0] new_control;
  watchdog_cycles = 30000;
  fill_delay_minimum = 2;
  fill_delay_maximum = 12;
  commit_descriptor(SURFACE_PLAIN, plain_surface());
  commit_descriptor(SURFACE_MOVING, moving_surface_old());
  ahb_write(REG_PREFETCH, 0);
  background_traffic(1000, SURFACE_MOVING, SURFACE_PLAIN, 40, 20);
  wait_cycles(200);

  // DESC_CTRL(2) shrinks the surface; the reset cuts the write
  old_descriptor = descriptor_view[SURFACE_MOVING];
  new_control = {1'b1, 15'd0, 16'd12};
  new_descriptor = staged_descriptor(SURFACE_MOVING, new_control);
  descriptor_alternate[SURFACE_MOVING] = new_descriptor;
  descriptor_window[SURFACE_MOVING] = 1;
  widen_for_commit(SURFACE_MOVING, new_descriptor);
  fork
    ahb_transfer(1, control_address(SURFACE_MOVING), new_control, HSIZE_WORD, data, status);
    begin
      wait (ahb_data_phase == 1);
      @(posedge hclk);
      #0.7;
      hresetn_level = 0;
    end
  join
  if (status != AHB_ABORTED && status != AHB_OKAY) fail("the AHB write cut by the fabric reset ended with ERROR");
  repeat (20) @(posedge hclk);
  #0.9;
  hresetn_level = 1;

  // the first transfer is sampled at edge 3
  repeat (2) @(posedge hclk);
  ahb_transfer(0, control_address(SURFACE_MOVING), 0, HSIZE_WORD, data, status);
  if (status != AHB_OKAY) begin
    fail("the first AHB read after the fabric reset did not end with OKAY");
  end else if (data == new_control) begin
    model_control[SURFACE_MOVING] = new_control;
    descriptor_view[SURFACE_MOVING] = new_descriptor;
  end else if (data == model_control[SURFACE_MOVING]) begin
    descriptor_view[SURFACE_MOVING] = old_descriptor;
  end else begin
    fail($sformatf("DESC_CTRL(2) read %h after the fabric reset, expected %h or %h", data,
                   model_control[SURFACE_MOVING], new_control));
  end
  descriptor_window[SURFACE_MOVING] = 0;
  $display("write cut by the fabric reset %s", data == new_control ? "took effect" : "was dropped");

  // a fabric reset in the first cycle of an ERROR response, with cfg_hresp already 1
  fork
    ahb_transfer(1, REG_PREFETCH, 32'h0000_0005, 3'd0, data, status);
    begin
      wait (cfg_hresp === 1'b1);
      #0.3;
      hresetn_level = 0;
    end
  join
  repeat (18) @(posedge hclk);
  #0.9;
  hresetn_level = 1;
  repeat (3) @(posedge hclk);

  // a staged base that a repeated commit would pick up
  ahb_write(base_low_address(SURFACE_MOVING), 32'h4444_4440);
  wait_cycles(400);
  check_register_model("after fabric reset");

  // more fabric resets under traffic, each followed by a write or a read sampled at edge 1, 2 or 3
  wait_sent();
  wait_idle(32, 8000, "traffic after the fabric reset");
  background_traffic(300, SURFACE_MOVING, SURFACE_PLAIN, 40, 20);
  for (int edge_number = 1; edge_number <= 3; edge_number++)
    for (int read = 0; read < 2; read++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = base_high_address(10 + edge_number);
      value = 32'h5a00_0000 | (32'(edge_number) << 16) | 32'(3 * edge_number);
      @(posedge hclk);
      #0.5;
      hresetn_level = 0;
      repeat (18) @(posedge hclk);
      #0.9;
      hresetn_level = 1;
      repeat (edge_number - 1) @(posedge hclk);
      ahb_transfer(!read, address, value, HSIZE_WORD, data, status);
      if (ahb_fabric_edge != edge_number)
        fail($sformatf("bench: AHB transfer sampled at edge %0d after the fabric reset, meant for %0d", ahb_fabric_edge,
                       edge_number));
      if (status != AHB_OKAY)
        fail($sformatf("AHB %s sampled at edge %0d after a fabric reset ended with %s", read ? "read" : "write",
                       edge_number, status == AHB_ERROR ? "ERROR" : "no response"));
      else if (!read) model_base_high[10 + edge_number] = value;
      else if (data !== value)
        fail($sformatf("DESC_BASE_HI(%0d) read %h at edge %0d after a fabric reset, expected %h", 10 + edge_number,
                       data, edge_number, value));
    end
  check_register_model("after the fabric resets at edges 1 to 3");
  wait_sent();
  check_counters("fabric_reset");
endtask

// register map
static task test_registers();
  logic [31:0] data;
  int status;
  logic [11:0] unmapped [10];
  watchdog_cycles = 40000;
  check_worked_example();
  unmapped = '{12'h108, 12'h10c, 12'h12c, 12'h130, 12'h1fc, 12'h200, 12'h400, 12'h7f0, 12'h800, 12'hffc};

  // reset values
  check_register_model("reset");
  for (logic [11:0] address = REG_COUNT_HIT; address <= REG_COUNT_EMPTY; address += 4)
    ahb_check(address, 0, "counter at reset");
  for (int surface = 0; surface < 16; surface++)
    ahb_check(12'(16 * surface + 12), 0, "reserved word at reset");
  foreach (unmapped[i]) ahb_check(unmapped[i], 0, "unmapped offset at reset");

  // write and read back every descriptor word with two patterns
  for (int pattern = 0; pattern < 2; pattern++) begin
    for (int surface = 0; surface < 16; surface++) begin
      logic [31:0] value;
      value = (pattern == 0) ? 32'hffff_ffff : (32'ha5c3_5a3c ^ {4{4'(surface), 4'(~surface)}});
      ahb_write(base_low_address(surface), value);
      ahb_write(base_high_address(surface), ~value);
      write_control_word(surface, value ^ 32'h0f0f_0f0f);
      ahb_write(12'(16 * surface + 12), value);
    end
    check_register_model($sformatf("pattern %0d", pattern));
    for (int surface = 0; surface < 16; surface++)
      ahb_check(12'(16 * surface + 12), 0, "reserved word after a write");
  end

  // back to reset values, which also disables every surface
  for (int surface = 0; surface < 16; surface++) begin
    ahb_write(base_low_address(surface), 0);
    ahb_write(base_high_address(surface), 0);
    write_control_word(surface, 0);
  end

  // PREFETCH and CONTROL
  ahb_write(REG_PREFETCH, 32'hffff_fff0);
  ahb_check(REG_PREFETCH, 0, "PREFETCH");
  ahb_write(REG_PREFETCH, 32'hffff_ffff);
  ahb_check(REG_PREFETCH, 32'hf, "PREFETCH");
  ahb_write(REG_PREFETCH, 32'h0000_0005);
  ahb_check(REG_PREFETCH, 32'h5, "PREFETCH");
  ahb_write(REG_PREFETCH, 0);
  ahb_write(REG_CONTROL, 0);
  ahb_check(REG_CONTROL, 0, "CONTROL after writing 0");
  invalidate_cache();
  ahb_write(REG_CONTROL, 32'hffff_ffff);
  ahb_write(REG_CONTROL, 1);
  ahb_read(REG_CONTROL, data);
  if (data > 1) fail($sformatf("CONTROL read %h", data));
  repeat (100) @(posedge hclk);
  ahb_check(REG_CONTROL, 0, "CONTROL after two invalidates");

  // unmapped offsets and read-only words ignore writes
  foreach (unmapped[i]) begin
    ahb_write(unmapped[i], 32'hffff_ffff);
    ahb_check(unmapped[i], 0, "unmapped offset after a write");
  end
  for (logic [11:0] address = REG_COUNT_HIT; address <= REG_COUNT_EMPTY; address += 4) begin
    ahb_write(address, 32'hffff_ffff);
    ahb_check(address, 0, "counter after a write");
  end

  // address bits 1:0 are ignored
  ahb_write(REG_PREFETCH | 12'h3, 32'h0000_0009);
  ahb_check(REG_PREFETCH | 12'h1, 32'h9, "PREFETCH through an unaligned address");
  ahb_write(REG_PREFETCH, 0);

  // sizes other than a word get ERROR and change nothing
  for (int size = 0; size < 8; size++) begin
    if (size == HSIZE_WORD) continue;
    ahb_transfer(1, REG_PREFETCH, 32'h0000_0007, 3'(size), data, status);
    if (status != AHB_ERROR) fail($sformatf("AHB write with HSIZE %0d did not end with ERROR", size));
    ahb_transfer(0, REG_PREFETCH, 0, 3'(size), data, status);
    if (status != AHB_ERROR) fail($sformatf("AHB read with HSIZE %0d did not end with ERROR", size));
    ahb_transfer(1, base_low_address(3), 32'hdead_bee0, 3'(size), data, status);
  end
  ahb_check(REG_PREFETCH, 0, "PREFETCH after accesses of other sizes");
  ahb_check(base_low_address(3), 0, "DESC_BASE_LO(3) after accesses of other sizes");

  // back-to-back transfers with wait states: a write and its read-back, a bad size in
  // the stream, and runs of writes and of reads
  wait_core_settled();
  ahb_batch.delete();
  for (int surface = 0; surface < 4; surface++) begin
    batch_add(1, base_low_address(surface), 32'h1357_9bd0 ^ (32'(surface) << 8));
    batch_add(0, base_low_address(surface), 0);
  end
  batch_add(1, base_low_address(3), 32'hdead_bee0, 3'd1);
  batch_add(0, base_low_address(3), 0);
  batch_add(0, REG_PREFETCH, 0, 3'd3);
  for (int surface = 8; surface < 12; surface++) batch_add(1, base_high_address(surface), 32'h00a5_0000 | 32'(surface));
  for (int surface = 8; surface < 12; surface++) batch_add(0, base_high_address(surface), 0);
  batch_add(1, 12'h0fc, 32'hffff_ffff);
  batch_add(0, 12'h0fc, 0);
  batch_add(0, REG_CONTROL, 0);
  batch_add(1, base_low_address(0), 32'h0246_8ac0);
  batch_add(1, base_low_address(0), 32'h0fed_cba0);
  batch_add(0, base_low_address(0), 0);
  ahb_pipelined();
  foreach (ahb_batch[i]) begin
    ahb_access_t access;
    logic [31:0] expected;
    int expected_status;
    access = ahb_batch[i];
    expected_status = access.size == HSIZE_WORD ? AHB_OKAY : AHB_ERROR;
    if (ahb_batch_status[i] != expected_status) begin
      fail($sformatf("back-to-back %s %0d at %h ended with %s, expected %s", access.write ? "write" : "read", i,
                     access.address, response_name(ahb_batch_status[i]), response_name(expected_status)));
      continue;
    end
    if (expected_status == AHB_ERROR) continue;
    if (ahb_batch_wait[i] > AHB_WAIT_LIMIT)
      fail($sformatf("back-to-back access %0d at %h took %0d hclk cycles", i, access.address, ahb_batch_wait[i]));
    if (access.write) begin
      register_model_write(access.address, access.data);
    end else begin
      expected = register_model_read(access.address);
      if (ahb_batch_rdata[i] !== expected)
        fail($sformatf("back-to-back read %0d of %h returned %h, expected %h", i, access.address, ahb_batch_rdata[i],
                       expected));
    end
  end
  $display("back-to-back: %0d transfers, data phases of %0d to %0d hclk cycles", ahb_batch.size(),
           ahb_batch_wait.min()[0], ahb_batch_wait.max()[0]);
  check_register_model("after back-to-back transfers");

  // IDLE and BUSY transfers get a zero-wait OKAY and change nothing
  for (int kind = 0; kind < 2; kind++) begin
    ahb_transfer(1, REG_PREFETCH, 32'h0000_000b, HSIZE_WORD, data, status, 2'(kind));
    if (status != AHB_OKAY || ahb_last_wait != 1) fail($sformatf("HTRANS %0d: status %0d after %0d cycles", kind, status, ahb_last_wait));
  end
  ahb_check(REG_PREFETCH, 0, "PREFETCH after IDLE and BUSY transfers");

  // the worked example of the specification, through the port
  ahb_write(12'h020, 32'h1234_5600);
  ahb_write(12'h024, 32'h0064_0000);
  write_control_word(2, 32'h8000_0032);
  ahb_check(12'h028, 32'h8000_0032, "DESC_CTRL(2) of the worked example");
  header_override[36'h0_0123_46A1] = 128'h0000_0894_4840_7049_C106_1510_00AB_CDE0;
  begin
    request_t request;
    int mark;
    request = 80'h2_0015_0003_30_9F_ABCDEF1;
    mark = burst_log.size();
    isolated(1, request);
    if (burst_log.size() != mark + 1 || burst_log[mark].master != 1 || burst_log[mark].tag != 28'hABCDEF1)
      fail("worked example: no burst on master 1");
  end

  // staged words take effect only with DESC_CTRL
  commit_descriptor(SURFACE_STAGED, make_descriptor(36'h0_0400_0000, 16, 16));
  for (int i = 0; i < 8; i++) isolated(i % 2, tile_request(SURFACE_STAGED, i, i));
  ahb_write(base_low_address(SURFACE_STAGED), 32'h0450_0000);
  ahb_write(base_high_address(SURFACE_STAGED), 32'h0020_0000);
  for (int i = 0; i < 8; i++) isolated(i % 2, tile_request(SURFACE_STAGED, i, i));
  ahb_check(control_address(SURFACE_STAGED), 32'h8000_0010, "DESC_CTRL(6) before its commit");
  write_control_word(SURFACE_STAGED, 32'h8000_0008);
  for (int i = 0; i < 8; i++) isolated(i % 2, tile_request(SURFACE_STAGED, 16 + i, i));
  check_register_model("after the staged commit");

  // counters: each tile once to miss and once to hit, plus one drop and one empty
  header_override[tile_index(descriptor_view[SURFACE_STAGED], 1, 7)] = header_with_lengths(32'h0000_0777, 5'd0);
  isolated(0, make_request(SURFACE_STAGED, 1, 7, 8'h00, 8'hff));
  isolated(1, make_request(SURFACE_STAGED, 40, 0, 8'h00, 8'hff));
  expected_hits = 8;
  expected_misses = 1 + 8 + 8 + 1;
  expected_prefetches = 0;
  fetches_equal_lookups = 1;
  check_counters("registers");
endtask

// a full miss tracker, then a full replay queue
static task test_full_tracker();
  int full_counts [$];
  int fetch_mark;
  int port_taken [2];
  int waiting [2];
  int total;
  logic [35:0] index;
  request_t sent [2][$];
  int mark;
  watchdog_cycles = 30000;
  fill_delay_minimum = 2;
  fill_delay_maximum = 6;
  commit_descriptor(SURFACE_WIDE, wide_surface());

  // 48 headers of slice 0 with every fill held
  fill_hold_all = 1;
  fetch_mark = fetch_log.size();
  for (int i = 0; i < 48; i++) send(i % 2, tile_request(SURFACE_WIDE, 8 * (i % 16) + (i / 16), i / 16));
  wait_stalled(300, 4000);
  total = taken_count[0] + taken_count[1];
  $display("tracker full: %0d requests taken, %0d fetches", total, fetch_log.size() - fetch_mark);
  if (senders_idle()) fail("tracker full: the request ports took every request");
  if (fetch_log.size() - fetch_mark < 8 || fetch_log.size() - fetch_mark > 24)
    fail($sformatf("tracker full: %0d fetches outstanding, expected 8 to 24", fetch_log.size() - fetch_mark));
  fill_hold_all = 0;
  wait_sent();
  wait_idle(32, 8000, "the full tracker");
  if (fetch_log.size() - fetch_mark != 48) fail($sformatf("tracker full: %0d fetches, expected 48", fetch_log.size() - fetch_mark));

  // every slice in turn: 150 requests on one missing header fill its replay queue
  full_counts.delete();
  for (int slice = 0; slice < 8; slice++) begin
    for (int port = 0; port < 2; port++) sent[port].delete();
    total = taken_count[0] + taken_count[1];
    port_taken[0] = taken_count[0];
    port_taken[1] = taken_count[1];
    index = index_of(SURFACE_WIDE, slice, 8);
    fill_hold[index] = 1;
    fetch_mark = fetch_log.size();
    mark = burst_log.size();
    for (int i = 0; i < 150; i++) begin
      request_t request;
      request = tile_request(SURFACE_WIDE, slice, 8);
      sent[i % 2].push_back(request);
      send(i % 2, request);
    end
    wait_stalled(300, 4000);
    $display("slice %0d replay queue full: %0d requests taken", slice, taken_count[0] + taken_count[1] - total);
    full_counts.push_back(taken_count[0] + taken_count[1] - total);
    if (senders_idle()) fail($sformatf("slice %0d replay queue full: the request ports took every request", slice));
    waiting[0] = taken_count[0] - port_taken[0];
    waiting[1] = taken_count[1] - port_taken[1];
    fill_hold.delete(index);
    wait_sent();
    wait_idle(32, 8000, "the full replay queue");
    expect_fetch_count(fetch_mark, 3'(slice), index, 1, "replay queue full");

    // Requests that were surely in the replay queue at the release leave in the order of
    // their port; up to eight more per port can still sit in the ingress and crossbar
    // queues, look up after the install and pass them as hits.
    for (int port = 0; port < 2; port++) begin
      int next;
      int ordered;
      next = 0;
      ordered = waiting[port] - 8;
      for (int i = mark; i < burst_log.size(); i++)
        if (next < ordered && burst_log[i].tag == sent[port][next].tag) next++;
      if (next < ordered)
        fail($sformatf("slice %0d replay queue full: port %0d bursts out of order at %0d", slice, port, next));
    end
  end

  // Every slice holds the same number of waiting requests, and the top's queues in front of
  // each are alike, so the ports must stall after the same count for every slice
  foreach (full_counts[slice])
    if (full_counts[slice] != full_counts[0])
      fail($sformatf("slice %0d replay queue full after %0d requests, slice 0 after %0d", slice, full_counts[slice],
                     full_counts[0]));

  per_slice_tracker();
  per_slice_walker_cap();
  per_slice_stalled_hits();
  walker_against_requests();
  check_counters("full_tracker");
endtask

// fails for each request of a list that has not ended in its burst, empty count or drop
static function void expect_served(request_t requests [$], string what);
  foreach (requests[i]) begin
    logic [27:0] tag;
    tag = requests[i].tag;
    if (!expectation.exists(tag)) fail($sformatf("%s: tag %h was never taken", what, tag));
    else if (!expectation[tag].seen && !expectation[tag].allow_drop && !expectation[tag].allow_empty)
      fail($sformatf("%s: no burst for tag %h (port %0d, slice %0d)", what, tag, expectation[tag].port, expectation[tag].slice));
  end
endfunction

// Walker lookups against accepted requests for the last free entries. With every fill held
// and the walker free to take its four entries, a slice gets some demand misses, one more
// demand request that restarts the walker, and after an offset a back-to-back stream of
// misses on both ports, two of them on tiles of the walk and one dropped at decode.
static task walker_against_requests();
  int offsets [16];
  offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 18};
  commit_descriptor(SURFACE_RACE, make_descriptor(36'h0_0900_0000, 1024, 1024));
  write_prefetch(15);
  for (int round = 0; round < 16; round++) begin
    logic [2:0] slice;
    int head;
    int gap;
    int row;
    int first_x;
    int first_y;
    int fetch_mark;
    int outstanding;
    request_t first;
    request_t sent [$];
    logic [35:0] demand_index [$];
    slice = 3'(round % 8);
    head = round % 4;
    gap = round % 3;
    fill_hold_all = 1;
    fetch_mark = fetch_log.size();

    // misses already waiting
    for (int i = 0; i < head; i++) begin
      row = 16 * round + i;
      sent.push_back(tile_request(SURFACE_RACE, int'(slice ^ 3'(row)) + 64, row));
      demand_index.push_back(index_of(SURFACE_RACE, int'(slice ^ 3'(row)) + 64, row));
      send(i % 2, sent[$]);
    end
    if (head > 0) wait_cycles(12);

    // the request that restarts the walker, then the stream after the offset
    first_y = 16 * round + 4;
    first_x = int'(slice ^ 3'(first_y)) + 64;
    first = tile_request(SURFACE_RACE, first_x, first_y);
    sent.push_back(first);
    demand_index.push_back(index_of(SURFACE_RACE, first_x, first_y));
    send(round % 2, first);
    while (!expectation.exists(first.tag)) @(posedge clk);
    wait_cycles(offsets[round]);
    for (int i = 0; i < 10; i++) begin
      request_t request;
      if (i == 3 || i == 6) begin
        request = tile_request(SURFACE_RACE, first_x + (i == 3 ? 8 : 16), first_y);
      end else if (i == 8) begin
        request = make_request(SURFACE_RACE, first_x, first_y + 11, 8'h41, 8'h40);
      end else begin
        row = 16 * round + 5 + i;
        request = tile_request(SURFACE_RACE, int'(slice ^ 3'(row)) + 64 + 8 * (i % 3), row);
        demand_index.push_back(index_of(SURFACE_RACE, int'(slice ^ 3'(row)) + 64 + 8 * (i % 3), row));
      end
      sent.push_back(request);
      send(i % 2, request, gap);
    end

    // the tracker is full: exactly its entries are fetched
    wait_stalled(60, 3000);
    outstanding = 0;
    for (int i = fetch_mark; i < fetch_log.size(); i++)
      if (fetch_log[i].slice == slice) outstanding++;
    begin
      int demand_fetches;
      demand_fetches = 0;
      for (int i = fetch_mark; i < fetch_log.size(); i++)
        foreach (demand_index[k])
          if (fetch_log[i].index == demand_index[k]) demand_fetches++;
      $display("walker race round %0d (slice %0d, %0d waiting, offset %0d, gap %0d): fetches of %0d demand headers and %0d walk tiles",
               round, slice, head, offsets[round], gap, demand_fetches, outstanding - demand_fetches);
    end
    if (outstanding != TRACKER_ENTRIES || fetch_log.size() - fetch_mark != outstanding)
      fail($sformatf("walker race round %0d (slice %0d, offset %0d): %0d fetches with every fill held, expected %0d",
                     round, slice, offsets[round], fetch_log.size() - fetch_mark, TRACKER_ENTRIES));
    fill_hold_all = 0;
    wait_sent();
    wait_idle(24, 8000, "the walker race");
    expect_served(sent, $sformatf("walker race round %0d", round));
    foreach (demand_index[i])
      expect_fetch_count(fetch_mark, slice, demand_index[i], 1, $sformatf("walker race round %0d", round));
  end
  write_prefetch(0);
endtask

// Every slice: the tracker holds exactly MISS_ENTRIES fetches, entries 0 to 7, and again
// after each round, so no entry leaks. In round 0 the fills of entries 1 to 7 return
// first, so those entries install while requests still wait on them, and the headers
// then fill two sets exactly. Round 1 answers entries 0 and 5 with errors.
static task per_slice_tracker();
  commit_descriptor(SURFACE_GRID, make_descriptor(36'h0_0700_0000, 1024, 64));
  for (int slice = 0; slice < 8; slice++)
    for (int round = 0; round < 3; round++) begin
      int tile_x [$];
      int tile_y [$];
      int more_x [$];
      int more_y [$];
      logic [35:0] headers [10];
      int fetch_mark;
      logic [7:0] entry_seen;
      int repeats;
      tiles_in_set(SURFACE_GRID, 3'(slice), 7'(8 * round + 3 * slice + 1), 4, tile_x, tile_y);
      for (int group = 0; group < 2; group++) begin
        tiles_in_set(SURFACE_GRID, 3'(slice), 7'(8 * round + 3 * slice + 64 - 32 * group), 4 - 2 * group, more_x, more_y);
        foreach (more_x[i]) begin
          tile_x.push_back(more_x[i]);
          tile_y.push_back(more_y[i]);
        end
      end
      foreach (headers[k]) headers[k] = index_of(SURFACE_GRID, tile_x[k], tile_y[k]);
      if (round == 1) begin
        error_budget[headers[0]] = 1;
        error_code[headers[0]] = 2'b10;
        error_budget[headers[5]] = 1;
        error_code[headers[5]] = 2'b11;
      end
      repeats = (round == 2) ? 1 : 3;
      foreach (headers[k]) fill_hold[headers[k]] = 1;
      entry_seen = 0;
      fetch_mark = fetch_log.size();
      for (int k = 0; k < 10; k++)
        for (int r = 0; r < ((k < 8) ? repeats : 1); r++) send(0, tile_request(SURFACE_GRID, tile_x[k], tile_y[k]));
      wait_stalled(100, 4000);
      for (int i = fetch_mark; i < fetch_log.size(); i++)
        if (fetch_log[i].slice == slice && fetch_log[i].entry < 8) entry_seen[fetch_log[i].entry] = 1;
      if (fetch_log.size() - fetch_mark != 8 || entry_seen != 8'hff)
        fail($sformatf("slice %0d round %0d: %0d fetches with every fill held, expected one on each of entries 0 to 7",
                       slice, round, fetch_log.size() - fetch_mark));
      for (int k = 1; k < 10; k++) fill_hold.delete(headers[k]);
      wait_cycles(60);
      fill_hold.delete(headers[0]);
      wait_sent();
      wait_idle(24, 8000, "a full tracker round");
      if (round == 0) begin
        fetch_mark = fetch_log.size();
        for (int k = 0; k < 8; k++) send(k % 2, tile_request(SURFACE_GRID, tile_x[k], tile_y[k]));
        wait_sent();
        wait_idle(24, 4000, "hits after a full tracker round");
        if (fetch_log.size() != fetch_mark)
          fail($sformatf("slice %0d: %0d fetches for headers that filled two sets exactly", slice,
                         fetch_log.size() - fetch_mark));
      end
    end
endtask

// Every slice: with its fills held, the walker stops at MISS_ENTRIES - 4 entries. The
// requests all wait on one header until the replay queue is full, because only with
// req_ready low is the cap, rather than the reserve for granted requests, the limit.
static task per_slice_walker_cap();
  commit_descriptor(SURFACE_CAP, make_descriptor(36'h0_0800_0000, 64, 64));
  write_prefetch(15);
  for (int slice = 0; slice < 8; slice++) begin
    int fetch_mark;
    int tile_y;
    tile_y = 3 * slice;
    fill_hold_all = 1;
    fetch_mark = fetch_log.size();
    for (int i = 0; i < 150; i++) send(i % 2, tile_request(SURFACE_CAP, slice ^ (tile_y % 8), tile_y));
    wait_stalled(200, 4000);
    if (fetch_log.size() - fetch_mark != 5)
      fail($sformatf("slice %0d walker cap: %0d fetches with every fill held, expected the demand and 4 prefetches",
                     slice, fetch_log.size() - fetch_mark));
    fill_hold_all = 0;
    wait_sent();
    wait_idle(24, 4000, "the walker cap");
    if (fetch_log.size() - fetch_mark != 16)
      fail($sformatf("slice %0d walker cap: %0d fetches in all, expected the demand and 15 prefetches", slice,
                     fetch_log.size() - fetch_mark));
  end
  write_prefetch(0);
endtask

// Every slice: a steady stream of hits while arready stalls the masters
static task per_slice_stalled_hits();
  for (int slice = 0; slice < 8; slice++) begin
    int tile_x [8];
    int tile_y [8];
    for (int k = 0; k < 8; k++) begin
      tile_y[k] = 40 + k;
      tile_x[k] = 8 * k + (slice ^ (tile_y[k] % 8));
      send(k % 2, tile_request(SURFACE_GRID, tile_x[k], tile_y[k]));
    end
    wait_idle(24, 4000, "the stalled-hit warm-up");
    for (int i = 0; i < 120; i++)
      for (int port = 0; port < 2; port++) send(port, tile_request(SURFACE_GRID, tile_x[(i + 3 * port) % 8], tile_y[(i + 3 * port) % 8]));
    for (int stall = 0; stall < 4; stall++) begin
      wait_cycles(15 + 5 * stall);
      ar_ready_percent = 0;
      wait_cycles(30);
      ar_ready_percent = 100;
    end
    wait_sent();
    wait_idle(24, 4000, "hits under stalls");
  end
endtask

static task test_reference();
  int count;
  int headers;
  watchdog_cycles = 40000;
  check_worked_example();

  // all ones marks lines that no file filled
  for (int i = 0; i < 16; i++) reference_descriptor[i] = '1;
  reference_prefetch[0] = '1;
  reference_count[0] = '1;
  reference_header_count[0] = '1;
  for (int i = 0; i < REFERENCE_HEADERS; i++) begin
    reference_header_index[i] = '1;
    reference_header_data[i] = '1;
  end
  for (int i = 0; i < REFERENCE_REQUESTS; i++) begin
    reference_request[i] = '1;
    reference_expected[i] = '1;
  end
  $readmemh("tests/cases/ref_desc.hex", reference_descriptor);
  $readmemh("tests/cases/ref_prefetch.hex", reference_prefetch);
  $readmemh("tests/cases/ref_count.hex", reference_count);
  $readmemh("tests/cases/ref_header_count.hex", reference_header_count);
  $readmemh("tests/cases/ref_header_index.hex", reference_header_index);
  $readmemh("tests/cases/ref_header_data.hex", reference_header_data);
  $readmemh("tests/cases/ref_requests.hex", reference_request);
  $readmemh("tests/cases/ref_expected.hex", reference_expected);
  count = int'(reference_count[0]);
  if (reference_count[0] == '1 || count == 0 || count > REFERENCE_REQUESTS) begin
    fail($sformatf("reference: no usable request count in tests/cases/ref_count.hex (%h)", reference_count[0]));
    finish_bench();
  end
  if (reference_descriptor[15] == '1 || reference_prefetch[0] == '1 || reference_request[count - 1] == '1 ||
      reference_expected[count - 1] == '1) begin
    fail("reference: a case file under tests/cases is missing or short");
    finish_bench();
  end
  headers = 0;
  while (headers < REFERENCE_HEADERS && reference_header_index[headers] != '1) begin
    if (reference_header_data[headers] == '1) begin
      fail("reference: ref_header_data.hex is shorter than ref_header_index.hex");
      finish_bench();
    end
    header_override[reference_header_index[headers]] = reference_header_data[headers];
    headers++;
  end
  if (reference_header_count[0] != '1 && int'(reference_header_count[0]) != headers)
    fail($sformatf("reference: ref_header_count.hex gives %0d headers, the lists hold %0d", reference_header_count[0], headers));
  $display("reference: %0d requests, %0d headers, prefetch %0d", count, headers, reference_prefetch[0]);
  watchdog_cycles = 20000 + 8 * count;

  // configuration
  reference_strict = 1;
  fill_delay_minimum = 1;
  fill_delay_maximum = 12;
  fill_random_order = 1;
  for (int surface = 0; surface < 16; surface++) begin
    descriptor_t descriptor;
    descriptor = reference_descriptor[surface];
    commit_descriptor(surface, descriptor);
  end
  write_prefetch(int'(reference_prefetch[0]));

  // the bench's own outcome must agree with the model's before the RTL is judged
  for (int i = 0; i < count; i++) begin
    request_t request;
    descriptor_t descriptor;
    logic [1:0] kind;
    logic master;
    logic [39:0] address;
    logic [7:0] length;
    logic [27:0] user;
    burst_t burst;
    request = reference_request[i][79:0];
    {kind, master, address, length, user} = reference_expected[i];
    descriptor = descriptor_view[request.surface];
    if (user != request.tag) fail($sformatf("reference: line %0d of ref_expected.hex has tag %h, request %h", i + 1, user, request.tag));
    if (decode_drops(descriptor, request)) begin
      burst.kind = KIND_DROP;
      burst.address = 0;
      burst.length = 0;
    end else begin
      logic [35:0] header_index;
      header_index = header_index_of(descriptor, request);
      if (!header_override.exists(header_index))
        fail($sformatf("reference: request %0d needs header %h, which ref_header_index.hex does not list", i + 1, header_index));
      burst = burst_of(header_now(header_index), request.byte_first, request.byte_last);
    end
    if (burst.kind != kind || (kind == KIND_BURST && (burst.address != address || burst.length != length ||
        master != master_of_slice(slice_of(request)))))
      fail($sformatf("reference: request %0d, model kind %0d m%0d %h len %0d, bench kind %0d m%0d %h len %0d", i + 1,
                     kind, master, address, length, burst.kind, master_of_slice(slice_of(request)), burst.address,
                     burst.length));
    send(int'(reference_request[i][80]), request, 0);
  end
  wait_sent(20000 + 8 * count);
  check_counters("reference");
  $display("reference: %0d fetches of headers that the case files do not list, answered with SLVERR", reference_unlisted);
endtask
