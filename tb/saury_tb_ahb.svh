// AHB-Lite master, register model and counter checks

static function logic [11:0] base_low_address(int surface);
  return 12'(16 * surface) + REG_DESC_BASE_LO;
endfunction

static function logic [11:0] base_high_address(int surface);
  return 12'(16 * surface) + REG_DESC_BASE_HI;
endfunction

static function logic [11:0] control_address(int surface);
  return 12'(16 * surface) + REG_DESC_CTRL;
endfunction

// hclk edges after the last rise of rst_n, numbered from 1, at the next rising edge (0 in reset).
// At a rising edge itself it gives that edge, before the count moves on.
static function int core_edge_ahead();
  return rst_n ? int'(hclk_edges + 1 - core_rise_mark) : 0;
endfunction

// Accesses that must complete normally wait until 16 hclk cycles have passed since the last
// core reset, because one sampled earlier may end with ERROR.
static task wait_core_settled();
  while (rst_n && core_edge_ahead() < CORE_SETTLE_EDGES) @(negedge hclk);
endtask

static function string response_name(int status);
  return status == AHB_OKAY ? "OKAY" : status == AHB_ERROR ? "ERROR" : "no response";
endfunction

static function void ahb_idle();
  ahb_hsel = 0;
  ahb_htrans = HTRANS_IDLE;
endfunction

// one transfer
// Inputs change just after the falling edge of hclk, so the slave never samples a value in
// the cycle it changes, and hreadyout read there is what the next rising edge sees.
static task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                         input logic [2:0] size, output logic [31:0] read_data, output int status,
                         input logic [1:0] transfer = HTRANS_NONSEQ);
  int waited;
  bit core_steady;
  bit settled;
  int falls;
  read_data = 0;
  @(negedge hclk);
  if (!hresetn) begin
    status = AHB_ABORTED;
    return;
  end
  core_steady = rst_n && core_high_edges > 40;
  falls = core_reset_falls;
  ahb_hsel = 1;
  ahb_htrans = transfer;
  ahb_haddr = address;
  ahb_hwrite = write;
  ahb_hsize = size;

  // address phase
  waited = 0;
  while (!cfg_hreadyout) begin
    @(negedge hclk);
    waited++;
    if (!hresetn || waited > 400) begin
      if (hresetn) fail($sformatf("AHB address phase at %h never accepted", address));
      ahb_idle();
      status = AHB_ABORTED;
      return;
    end
  end
  @(negedge hclk);
  ahb_idle();
  ahb_hwdata = write_data;
  if (!hresetn) begin
    status = AHB_ABORTED;
    return;
  end

  // data phase
  waited = 1;
  while (!cfg_hreadyout) begin
    @(negedge hclk);
    waited++;
    if (!hresetn || waited > 400) begin
      if (hresetn) fail($sformatf("AHB access at %h never completed", address));
      status = AHB_ABORTED;
      return;
    end
  end
  read_data = cfg_hrdata;
  status = cfg_hresp ? AHB_ERROR : AHB_OKAY;
  ahb_last_end_edge = hclk_edges + 1;
  @(posedge hclk);
  ahb_last_wait = waited;
  ahb_last_end = $realtime;
  // a pulse on rst_n too short to be sampled at a clk edge still resets the core domain
  core_steady = core_steady && rst_n && core_high_edges > 40 && core_reset_falls == falls;
  settled = core_reset_falls == falls && ahb_core_edge >= CORE_SETTLE_EDGES;
  if ((core_steady || settled) && transfer[1] && size == HSIZE_WORD && waited > AHB_WAIT_LIMIT)
    fail($sformatf("AHB access at %h took %0d hclk cycles", address, waited));
  if (settled && transfer[1] && size == HSIZE_WORD && status == AHB_ERROR)
    fail($sformatf("AHB %s at %h sampled at hclk edge %0d after the core reset ended with ERROR",
                   write ? "write" : "read", address, ahb_core_edge));
endtask

static function void register_model_reset();
  for (int surface = 0; surface < 16; surface++) begin
    model_base_low[surface] = 0;
    model_base_high[surface] = 0;
    model_control[surface] = 0;
  end
  model_prefetch = 0;
endfunction

static function descriptor_t staged_descriptor(int surface, logic [31:0] control_word);
  descriptor_t descriptor;
  descriptor.enable = control_word[31];
  descriptor.height_tiles = control_word[15:0];
  descriptor.width_tiles = model_base_high[surface][31:16];
  descriptor.header_base = {model_base_high[surface][7:0], model_base_low[surface][31:4]};
  return descriptor;
endfunction

static task ahb_write(logic [11:0] address, logic [31:0] data);
  logic [31:0] ignored;
  int status;
  logic [11:0] word;
  word = {address[11:2], 2'b00};

  // An invalidate retires every fetch in flight, so the same header may be fetched again at once
  wait_core_settled();
  if (word == REG_CONTROL && data[0]) invalidate_pending = 1;
  ahb_transfer(1, address, data, HSIZE_WORD, ignored, status);
  if (word == REG_CONTROL && data[0]) begin
    inflight_index.delete();
    invalidate_pending = 0;
  end
  if (status != AHB_OKAY) begin
    fail($sformatf("AHB write %h to %h ended with %s", data, address, status == AHB_ERROR ? "ERROR" : "no response"));
    return;
  end
  register_model_write(address, data);
endtask

static function void register_model_write(logic [11:0] address, logic [31:0] data);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  if (word < 12'h100) begin
    case (word[3:2])
      2'd0: model_base_low[word[7:4]] = data & 32'hffff_fff0;
      2'd1: model_base_high[word[7:4]] = data & 32'hffff_00ff;
      2'd2: model_control[word[7:4]] = data & 32'h8000_ffff;
      default: ;
    endcase
  end else if (word == REG_PREFETCH) begin
    model_prefetch = data[3:0];
  end
endfunction

static function logic [31:0] register_model_read(logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  if (word < 12'h100) begin
    case (word[3:2])
      2'd0: return model_base_low[word[7:4]];
      2'd1: return model_base_high[word[7:4]];
      2'd2: return model_control[word[7:4]];
      default: return 0;
    endcase
  end
  if (word == REG_PREFETCH) return {28'd0, model_prefetch};
  return 0;
endfunction

// back-to-back transfers
// Each address phase is driven during the data phase before it, wait states included, as
// an AHB-Lite master does, so it is sampled at the edge that ends the previous transfer.
static function void batch_add(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = HSIZE_WORD);
  ahb_access_t access;
  access.write = write;
  access.address = address;
  access.data = data;
  access.size = size;
  ahb_batch.push_back(access);
endfunction

static function void drive_address(ahb_access_t access);
  ahb_hsel = 1;
  ahb_htrans = HTRANS_NONSEQ;
  ahb_haddr = access.address;
  ahb_hwrite = access.write;
  ahb_hsize = access.size;
endfunction

static task ahb_pipelined();
  int address_slot;
  int data_slot;
  int waited;
  bit ready;
  ahb_batch_rdata.delete();
  ahb_batch_status.delete();
  ahb_batch_wait.delete();
  ahb_batch_end.delete();
  foreach (ahb_batch[i]) begin
    ahb_batch_rdata.push_back(0);
    ahb_batch_status.push_back(AHB_ABORTED);
    ahb_batch_wait.push_back(0);
    ahb_batch_end.push_back(0);
  end
  if (ahb_batch.size() == 0) return;
  address_slot = 0;
  data_slot = -1;
  waited = 0;
  @(negedge hclk);
  drive_address(ahb_batch[0]);
  while (data_slot >= 0 || address_slot < ahb_batch.size()) begin
    if (data_slot >= 0) waited++;
    ready = cfg_hreadyout;
    if (ready) begin
      if (data_slot >= 0) begin
        ahb_batch_rdata[data_slot] = cfg_hrdata;
        ahb_batch_status[data_slot] = cfg_hresp ? AHB_ERROR : AHB_OKAY;
        ahb_batch_wait[data_slot] = waited;
        ahb_batch_end[data_slot] = $realtime + HCLK_PERIOD_NS / 2.0;
      end
      data_slot = (address_slot < ahb_batch.size()) ? address_slot : -1;
      address_slot++;
      waited = 0;
    end else if (waited > 400) begin
      fail($sformatf("AHB access at %h never completed behind a pipelined address phase", ahb_batch[data_slot].address));
      ahb_idle();
      return;
    end
    @(negedge hclk);
    if (!hresetn) begin
      ahb_idle();
      return;
    end
    if (ready) begin
      if (address_slot < ahb_batch.size()) drive_address(ahb_batch[address_slot]);
      else ahb_idle();
      if (data_slot >= 0) ahb_hwdata = ahb_batch[data_slot].data;
    end
  end
endtask

static task ahb_read(logic [11:0] address, output logic [31:0] data);
  int status;
  wait_core_settled();
  ahb_transfer(0, address, 0, HSIZE_WORD, data, status);
  if (status != AHB_OKAY)
    fail($sformatf("AHB read of %h ended with %s", address, status == AHB_ERROR ? "ERROR" : "no response"));
endtask

static task ahb_check(logic [11:0] address, logic [31:0] expected, string name);
  logic [31:0] data;
  ahb_read(address, data);
  if (data !== expected) fail($sformatf("%s (%h) read %h, expected %h", name, address, data, expected));
endtask

static task check_register_model(string when);
  for (int surface = 0; surface < 16; surface++) begin
    ahb_check(base_low_address(surface), model_base_low[surface], $sformatf("%s DESC_BASE_LO(%0d)", when, surface));
    ahb_check(base_high_address(surface), model_base_high[surface], $sformatf("%s DESC_BASE_HI(%0d)", when, surface));
    ahb_check(control_address(surface), model_control[surface], $sformatf("%s DESC_CTRL(%0d)", when, surface));
  end
  ahb_check(REG_PREFETCH, {28'd0, model_prefetch}, $sformatf("%s PREFETCH", when));
  ahb_check(REG_CONTROL, 0, $sformatf("%s CONTROL", when));
endtask

// descriptors and prefetch distance
// A commit opens a window in which requests may see the old or the new descriptor;
// requests taken after the DESC_CTRL write has ended must see the new one.
static task commit_descriptor(int surface, descriptor_t descriptor);
  ahb_write(base_low_address(surface), {descriptor.header_base[27:0], 4'h0});
  ahb_write(base_high_address(surface), {descriptor.width_tiles, 8'h00, descriptor.header_base[35:28]});
  write_control_word(surface, {descriptor.enable, 15'd0, descriptor.height_tiles});
endtask

static task write_control_word(int surface, logic [31:0] control_word);
  descriptor_t descriptor;
  descriptor = staged_descriptor(surface, control_word);
  descriptor_alternate[surface] = descriptor;
  descriptor_window[surface] = 1;
  widen_for_commit(surface, descriptor);
  ahb_write(control_address(surface), control_word);
  descriptor_view[surface] = descriptor;
  descriptor_window[surface] = 0;
endtask

static task write_prefetch(int distance);
  prefetch_window = prefetch_view;
  if (distance > 0) walk_possible = 1;
  widen_for_prefetch(distance);
  prefetch_view = distance;
  ahb_write(REG_PREFETCH, distance);
  prefetch_window = 0;
endtask

static function void widen_for_prefetch(int distance);
  foreach (expectation[tag]) begin
    expectation_t entry;
    entry = expectation[tag];
    if (cycle - entry.accept_cycle < WIDEN_HORIZON) begin
      add_walk(descriptor_view[entry.request.surface], entry.request, distance);
      if (descriptor_window[entry.request.surface])
        add_walk(descriptor_alternate[entry.request.surface], entry.request, distance);
    end
  end
endfunction

static task invalidate_cache();
  logic [31:0] data;
  int polls;
  ahb_write(REG_CONTROL, 1);
  ahb_read(REG_CONTROL, data);
  if (data != 1) fail($sformatf("CONTROL read %h right after starting an invalidate", data));
  polls = 0;
  while (data != 0) begin
    ahb_read(REG_CONTROL, data);
    polls++;
    if (data > 1 || polls > 200) begin
      fail($sformatf("CONTROL read %h after %0d polls", data, polls));
      return;
    end
  end
endtask

// counters
// Reads every counter once the block is idle and holds them to the totals that the
// scoreboard saw since the last core reset.
static task check_counters(string when);
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] prefetches;
  logic [31:0] replays;
  logic [31:0] drops;
  logic [31:0] fill_errors;
  logic [31:0] empties;
  int decode_minimum;
  int decode_maximum;
  int empty_minimum;
  int empty_maximum;
  wait_idle(64, 20000, {when, " counters"});
  check_outcomes(decode_minimum, decode_maximum, empty_minimum, empty_maximum);
  ahb_read(REG_COUNT_HIT, hits);
  ahb_read(REG_COUNT_MISS, misses);
  ahb_read(REG_COUNT_PREFETCH, prefetches);
  ahb_read(REG_COUNT_REPLAY, replays);
  ahb_read(REG_COUNT_DROP, drops);
  ahb_read(REG_COUNT_FILL_ERROR, fill_errors);
  ahb_read(REG_COUNT_EMPTY, empties);
  $display("%s: taken %0d bursts %0d fetches %0d, counters hit %0d miss %0d prefetch %0d replay %0d drop %0d fill_error %0d empty %0d",
           when, accepted_total, burst_total, fetch_total, hits, misses, prefetches, replays, drops, fill_errors, empties);
  if (int'(drops + empties) != accepted_total - burst_total)
    fail($sformatf("%s: COUNT_DROP %0d + COUNT_EMPTY %0d, expected %0d requests without a burst", when, drops,
                   empties, accepted_total - burst_total));
  if (int'(empties) < empty_minimum || int'(empties) > empty_maximum)
    fail($sformatf("%s: COUNT_EMPTY %0d, expected %0d to %0d", when, empties, empty_minimum, empty_maximum));
  if (int'(hits + misses) < accepted_total - decode_maximum || int'(hits + misses) > accepted_total - decode_minimum)
    fail($sformatf("%s: COUNT_HIT + COUNT_MISS = %0d, expected %0d to %0d", when, hits + misses,
                   accepted_total - decode_maximum, accepted_total - decode_minimum));
  if (replays != misses) fail($sformatf("%s: COUNT_REPLAY %0d differs from COUNT_MISS %0d", when, replays, misses));
  if (int'(fill_errors) != fill_error_expected)
    fail($sformatf("%s: COUNT_FILL_ERROR %0d, expected %0d", when, fill_errors, fill_error_expected));
  if (!walk_possible && prefetches != 0) fail($sformatf("%s: COUNT_PREFETCH %0d with no walker", when, prefetches));
  if (fetch_total > int'(misses + prefetches))
    fail($sformatf("%s: %0d header fetches, more than COUNT_MISS + COUNT_PREFETCH", when, fetch_total));
  if (fetches_equal_lookups && fetch_total != int'(misses + prefetches))
    fail($sformatf("%s: %0d header fetches, expected COUNT_MISS + COUNT_PREFETCH = %0d", when, fetch_total,
                   misses + prefetches));
  if (expected_hits >= 0 && int'(hits) != expected_hits)
    fail($sformatf("%s: COUNT_HIT %0d, expected %0d", when, hits, expected_hits));
  if (expected_misses >= 0 && int'(misses) != expected_misses)
    fail($sformatf("%s: COUNT_MISS %0d, expected %0d", when, misses, expected_misses));
  if (expected_prefetches >= 0 && int'(prefetches) != expected_prefetches)
    fail($sformatf("%s: COUNT_PREFETCH %0d, expected %0d", when, prefetches, expected_prefetches));
endtask
