// Request drivers, AR monitors, fill responders and bus checks

// core reset pulses, including those too short to span a clk edge
always @(negedge rst_n) begin
  core_reset_falls++;
  core_fall_mark = hclk_edges;
end

always @(posedge rst_n) core_rise_mark = hclk_edges;

always @(posedge hclk) hclk_edges <= hclk_edges + 1;

// top fill_ready outside reset, and the cycles that valids wait
always @(posedge clk) begin
  for (int i = 0; i < 2; i++) begin
    if (ar_valid[i] && !ar_ready[i]) ar_wait_cycles[i]++;
    if (req_valid[i] && !req_ready[i]) request_wait_cycles[i]++;
  end
  if (fill_ready_watch && rst_n && core_high_edges >= 4 && fill_ready != 2'b11)
    bench::fail($sformatf("fill_ready %b outside reset", fill_ready));
end

// edge counters
always @(posedge clk) begin
  cycle <= cycle + 1;
  if (!rst_n) begin
    core_low_edges <= core_low_edges + 1;
    core_high_edges <= 0;
  end else begin
    core_low_edges <= 0;
    core_high_edges <= core_high_edges + 1;
  end
end

// core ports held during reset
always @(posedge clk) begin
  if (core_low_edges >= 2) begin
    if (req_ready != 2'b00) bench::fail($sformatf("req_ready %b during core reset", req_ready));
    if (fill_ready != 2'b00) bench::fail($sformatf("fill_ready %b during core reset", fill_ready));
    if (ar_valid != 2'b00) bench::fail($sformatf("arvalid %b during core reset", ar_valid));
  end
  if (rst_n && core_reset_done_once && !reset_in_test_mode) begin
    if (core_high_edges <= 2) begin
      if (req_ready != 2'b00) bench::fail($sformatf("req_ready %b at edge %0d after core reset", req_ready, core_high_edges + 1));
      if (fill_ready != 2'b00) bench::fail($sformatf("fill_ready %b at edge %0d after core reset", fill_ready, core_high_edges + 1));
    end
    if (core_high_edges == 3 && fill_ready != 2'b11) bench::fail($sformatf("fill_ready %b at edge 4 after core reset", fill_ready));
    if (core_high_edges == 3 && req_ready != 2'b11) bench::fail($sformatf("req_ready %b at edge 4 after core reset", req_ready));
  end
  if (!rst_n) begin
    core_reset_done_once = 1;
    reset_in_test_mode = test_mode;
  end
end

// request drivers
for (genvar port = 0; port < 2; port++) begin : request_driver
  always @(posedge clk) begin
    if (!rst_n) begin
      send_busy[port] = 0;
      send_queue[port].delete();
      first_take_edge[port] = 0;
      req_valid[port] <= 0;
    end else begin
      if (send_busy[port] && req_valid[port] && req_ready[port]) begin
        if (first_take_edge[port] == 0) first_take_edge[port] = core_high_edges + 1;
        bench::accept_request(port, send_current[port].request, send_current[port].mode, send_current[port].probe);
        taken_count[port]++;
        send_busy[port] = 0;
      end
      if (!send_busy[port] && send_queue[port].size() > 0) begin
        send_current[port] = send_queue[port].pop_front();
        send_wait[port] = int'(send_current[port].gap);
        send_busy[port] = 1;
      end
      if (send_busy[port] && send_wait[port] > 0) begin
        send_wait[port]--;
        req_valid[port] <= 0;
      end else begin
        req_valid[port] <= send_busy[port];
        if (send_busy[port]) req_data[port] <= send_current[port].request;
      end
    end
  end
end

// AR ready
for (genvar master = 0; master < 2; master++) begin : ar_ready_driver
  always @(posedge clk) begin
    if (ar_ready_pattern == READY_RANDOM)
      ar_ready[master] <= (ar_ready_percent >= 100) ? 1'b1 : bench::random_percent(ar_ready_percent);
    else if (ar_ready_pattern != READY_ON_NEW)
      ar_ready[master] <= bench::pattern_ready(master, ar_valid[master] && ar_ready[master]);
  end

  // Low in the first cycle in which each new AR shows, so every AR waits exactly one cycle.
  // This one follows arvalid within the cycle, as AXI allows.
  always @(posedge clk) begin
    if (ar_ready_pattern == READY_ON_NEW) begin
      #(period_ns * 0.3);
      ar_ready[master] = !(ar_valid[master] && !ar_waiting[master]);
    end
  end
end

// fill responders
for (genvar master = 0; master < 2; master++) begin : fill_responder
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_busy[master] = 0;
      fill_jobs[master].delete();
      fill_valid[master] <= 0;
    end else begin
      if (fill_busy[master] && fill_valid[master] && fill_ready[master]) begin
        bench::fill_taken(master, fill_current[master]);
        fill_busy[master] = 0;
      end
      if (!fill_busy[master] && !bench::random_percent(fill_stall_percent) && fill_valid_pattern[cycle % 8]) begin
        int pick;
        pick = bench::choose_fill(master);
        if (pick >= 0) begin
          fill_current[master] = bench::complete_fill(fill_jobs[master][pick]);
          fill_jobs[master].delete(pick);
          fill_busy[master] = 1;
        end
      end
      fill_valid[master] <= fill_busy[master];
      if (fill_busy[master]) begin
        fill_data[master] <= fill_current[master].data;
        fill_id[master] <= fill_current[master].id;
        fill_resp[master] <= fill_current[master].resp;
      end
    end
  end
end

// AR channel checks
for (genvar master = 0; master < 2; master++) begin : ar_monitor
  always @(posedge clk) begin
    ar_payload_t payload;
    payload = {ar_addr[master], ar_len[master], ar_size[master], ar_burst[master], ar_id[master], ar_user[master]};
    if (!rst_n || core_high_edges <= 2) begin
      ar_waiting[master] = 0;
      if (rst_n && ar_valid[master]) bench::fail($sformatf("m%0d arvalid within three edges of core reset release", master));
    end else begin
      if (ar_waiting[master]) begin
        if (!ar_valid[master]) bench::fail($sformatf("m%0d arvalid withdrawn before arready", master));
        else if (payload != ar_saved[master])
          bench::fail($sformatf("m%0d AR payload changed while waiting: %h then %h", master, ar_saved[master], payload));
      end
      if (ar_valid[master]) begin
        if (ar_size[master] != AXI_SIZE_16) bench::fail($sformatf("m%0d ARSIZE %0d", master, ar_size[master]));
        if (ar_burst[master] != AXI_BURST_INCR) bench::fail($sformatf("m%0d ARBURST %0d", master, ar_burst[master]));
        if (!ar_waiting[master]) bench::first_valid(master, ar_id[master], ar_user[master]);
        if (ar_ready[master]) begin
          ar_waiting[master] = 0;
          if (ar_id[master][7]) begin
            bench::handle_fetch(master, ar_addr[master], ar_len[master], ar_id[master], ar_user[master]);
          end else begin
            payload_handshakes[master]++;
            bench::handle_burst(master, ar_addr[master], ar_len[master], ar_id[master], ar_user[master]);
          end
        end else begin
          ar_waiting[master] = 1;
          ar_saved[master] = payload;
        end
      end else begin
        ar_waiting[master] = 0;
      end
    end
  end
end

// idle detection
always @(posedge clk) begin
  if (req_valid != 0 || ar_valid != 0 || fill_valid != 0 || !bench::senders_idle() || !bench::fills_idle())
    idle_cycles <= 0;
  else
    idle_cycles <= idle_cycles + 1;
end

// AHB-Lite bus checks
// At a rising edge the outputs still show what the previous edge left, so the edge
// counted by fabric_low_edges = k judges the values after reset edge k. HREADYOUT is
// set by the pin itself and is judged at every edge of the reset, the first included.
always @(posedge hclk) begin
  if (!hresetn) begin
    if (cfg_hreadyout !== 1'b1)
      bench::fail($sformatf("AHB hreadyout %b at hclk edge %0d of a fabric reset", cfg_hreadyout,
                            fabric_low_edges + 1));
    if (fabric_low_edges >= 1 && (cfg_hresp !== 1'b0 || cfg_hrdata !== 32'd0))
      bench::fail($sformatf("AHB outputs after hclk edge %0d of a fabric reset: hresp %b hrdata %h",
                            fabric_low_edges, cfg_hresp, cfg_hrdata));
    ahb_data_phase = 0;
    ahb_data_first = 0;
    ahb_error_first = 0;
    fabric_low_edges <= fabric_low_edges + 1;
    fabric_high_edges <= 0;
  end else begin
    if (ahb_error_first && !(cfg_hresp && cfg_hreadyout)) bench::fail("AHB ERROR response without its second cycle");
    if (!ahb_error_first && cfg_hresp && cfg_hreadyout) bench::fail("AHB ERROR response without its first cycle");
    if (cfg_hresp && !ahb_data_phase) bench::fail("AHB hresp outside a data phase");
    if (cfg_hresp && cfg_hreadyout && cfg_hrdata != 0) bench::fail($sformatf("AHB hrdata %h on ERROR", cfg_hrdata));
    if (cfg_hrdata !== 32'd0 && !(ahb_data_phase && ahb_data_read && cfg_hreadyout))
      bench::fail($sformatf("AHB hrdata %h outside the completion of a read", cfg_hrdata));
    if (!ahb_data_phase && cfg_hreadyout !== 1'b1) bench::fail($sformatf("AHB hreadyout %b with no transfer", cfg_hreadyout));
    if (ahb_data_first && cfg_hreadyout) bench::fail("AHB hreadyout high in the first cycle of a data phase");
    ahb_error_first = cfg_hresp && !cfg_hreadyout;
    ahb_data_first = 0;
    if (ahb_data_phase && cfg_hreadyout) ahb_data_phase = 0;
    if (cfg_hsel && cfg_htrans[1] && cfg_hready) begin
      ahb_data_phase = 1;
      ahb_data_first = 1;
      ahb_data_read = !cfg_hwrite;
      ahb_fabric_edge = fabric_high_edges + 1;
      ahb_core_edge = bench::core_edge_ahead();
    end
    fabric_low_edges <= 0;
    fabric_high_edges <= fabric_high_edges + 1;
  end
end

// HREADYOUT must rise with the reset pin, before any hclk edge
always @(negedge hresetn) begin
  #0.1;
  if (!hresetn && cfg_hreadyout !== 1'b1)
    bench::fail($sformatf("AHB hreadyout %b just after hresetn fell", cfg_hreadyout));
end

// watchdog
always @(posedge clk) begin
  if (cycle > watchdog_cycles) begin
    bench::fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    bench::finish_bench();
  end
end
