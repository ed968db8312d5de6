module saury_top
  import saury_pkg::*;
#(
  parameter int SCAN_CHAINS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // request ports
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [79:0] req0_data,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [79:0] req1_data,

  // AHB-Lite configuration slave
  input  logic        cfg_hsel,
  input  logic [11:0] cfg_haddr,
  input  logic [1:0]  cfg_htrans,
  input  logic        cfg_hwrite,
  input  logic [2:0]  cfg_hsize,
  input  logic [31:0] cfg_hwdata,
  input  logic        cfg_hready,
  output logic        cfg_hreadyout,
  output logic [31:0] cfg_hrdata,
  output logic        cfg_hresp,

  // AXI4 read-address master 0 (west slices 0, 1, 4, 5)
  output logic        m0_arvalid,
  input  logic        m0_arready,
  output logic [39:0] m0_araddr,
  output logic [7:0]  m0_arlen,
  output logic [2:0]  m0_arsize,
  output logic [1:0]  m0_arburst,
  output logic [7:0]  m0_arid,
  output logic [27:0] m0_aruser,

  // AXI4 read-address master 1 (east slices 2, 3, 6, 7)
  output logic        m1_arvalid,
  input  logic        m1_arready,
  output logic [39:0] m1_araddr,
  output logic [7:0]  m1_arlen,
  output logic [2:0]  m1_arsize,
  output logic [1:0]  m1_arburst,
  output logic [7:0]  m1_arid,
  output logic [27:0] m1_aruser,

  // header fill returns
  input  logic         fill0_valid,
  output logic         fill0_ready,
  input  logic [127:0] fill0_data,
  input  logic [7:0]   fill0_id,
  input  logic [1:0]   fill0_resp,
  input  logic         fill1_valid,
  output logic         fill1_ready,
  input  logic [127:0] fill1_data,
  input  logic [7:0]   fill1_id,
  input  logic [1:0]   fill1_resp,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  saury_reset_sync u_core_reset_sync (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  saury_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .raw_rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n(fabric_rst_n)
  );

  // slice-side signals
  logic [7:0]             slice_req_valid;
  logic [7:0]             slice_req_ready;
  logic [7:0][79:0]       slice_req_data;
  logic [7:0]             slice_fill_valid;
  logic [7:0]             slice_fill_ready;
  logic [1:0][127:0]      half_fill_data;
  logic [1:0][4:0]        half_fill_entry;
  logic [1:0][1:0]        half_fill_resp;
  logic [7:0]             slice_ar_valid;
  logic [7:0]             slice_ar_ready;
  logic [7:0][39:0]       slice_ar_addr;
  logic [7:0][7:0]        slice_ar_len;
  logic [7:0]             slice_ar_fetch;
  logic [7:0][4:0]        slice_ar_entry;
  logic [7:0][27:0]       slice_ar_user;
  logic [7:0][6:0][1:0]   slice_events;
  logic [7:0][3:0]        slice_scan_out;

  // request ingress and crossbar
  logic [1:0]             head_valid;
  logic [1:0][79:0]       head_data;
  logic [1:0][2:0]        head_slice;
  logic [1:0]             head_take;

  saury_ingress u_ingress0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_data(req0_data),
    .head_valid(head_valid[0]),
    .head_data(head_data[0]),
    .head_slice(head_slice[0]),
    .head_take(head_take[0])
  );

  saury_ingress u_ingress1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_data(req1_data),
    .head_valid(head_valid[1]),
    .head_data(head_data[1]),
    .head_slice(head_slice[1]),
    .head_take(head_take[1])
  );

  saury_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_slice(head_slice),
    .head_take(head_take),
    .slice_ready(slice_req_ready),
    .send_valid(slice_req_valid),
    .send_data(slice_req_data)
  );

  // AR merges and fill returns, slice {row, half, column} at position {row, column}
  logic [1:0][3:0]        merge_valid;
  logic [1:0][3:0]        merge_ready;
  logic [1:0][3:0][39:0]  merge_addr;
  logic [1:0][3:0][7:0]   merge_len;
  logic [1:0][3:0]        merge_fetch;
  logic [1:0][3:0][4:0]   merge_entry;
  logic [1:0][3:0][27:0]  merge_user;
  logic [1:0][3:0]        return_valid;
  logic [1:0][3:0]        return_ready;
  logic [1:0]             fill_id_error;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar position = 0; position < 4; position++) begin : g_position
      localparam int SLICE = (position / 2) * 4 + half * 2 + position % 2;

      assign merge_valid[half][position] = slice_ar_valid[SLICE];
      assign merge_addr[half][position] = slice_ar_addr[SLICE];
      // A burst is at most 16 beats and an entry number stays below
      // SLICE_MISS_ENTRIES, so the slice holds the bits above them at 0 and its
      // timing view has no arc for them. They are not carried into the merge.
      assign merge_len[half][position] = {4'b0000, slice_ar_len[SLICE][3:0]};
      assign merge_fetch[half][position] = slice_ar_fetch[SLICE];
      assign merge_entry[half][position] = 5'(slice_ar_entry[SLICE][ENTRY_BITS-1:0]);
      assign merge_user[half][position] = slice_ar_user[SLICE];
      assign slice_ar_ready[SLICE] = merge_ready[half][position];
      assign slice_fill_valid[SLICE] = return_valid[half][position];
      assign return_ready[half][position] = slice_fill_ready[SLICE];
    end
  end

  saury_ar_merge u_ar_merge0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(merge_valid[0]),
    .slice_ready(merge_ready[0]),
    .slice_addr(merge_addr[0]),
    .slice_len(merge_len[0]),
    .slice_fetch(merge_fetch[0]),
    .slice_entry(merge_entry[0]),
    .slice_user(merge_user[0]),
    .m_arvalid(m0_arvalid),
    .m_arready(m0_arready),
    .m_araddr(m0_araddr),
    .m_arlen(m0_arlen),
    .m_arid(m0_arid),
    .m_aruser(m0_aruser)
  );

  saury_ar_merge u_ar_merge1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_valid(merge_valid[1]),
    .slice_ready(merge_ready[1]),
    .slice_addr(merge_addr[1]),
    .slice_len(merge_len[1]),
    .slice_fetch(merge_fetch[1]),
    .slice_entry(merge_entry[1]),
    .slice_user(merge_user[1]),
    .m_arvalid(m1_arvalid),
    .m_arready(m1_arready),
    .m_araddr(m1_araddr),
    .m_arlen(m1_arlen),
    .m_arid(m1_arid),
    .m_aruser(m1_aruser)
  );

  assign m0_arsize = AXI_SIZE_16;
  assign m0_arburst = AXI_BURST_INCR;
  assign m1_arsize = AXI_SIZE_16;
  assign m1_arburst = AXI_BURST_INCR;

  saury_fill_return u_fill_return0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill0_valid),
    .fill_ready(fill0_ready),
    .fill_data(fill0_data),
    .fill_id(fill0_id),
    .fill_resp(fill0_resp),
    .slice_ready(return_ready[0]),
    .slice_valid(return_valid[0]),
    .slice_data(half_fill_data[0]),
    .slice_entry(half_fill_entry[0]),
    .slice_resp(half_fill_resp[0]),
    .id_error(fill_id_error[0])
  );

  saury_fill_return u_fill_return1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill1_valid),
    .fill_ready(fill1_ready),
    .fill_data(fill1_data),
    .fill_id(fill1_id),
    .fill_resp(fill1_resp),
    .slice_ready(return_ready[1]),
    .slice_valid(return_valid[1]),
    .slice_data(half_fill_data[1]),
    .slice_entry(half_fill_entry[1]),
    .slice_resp(half_fill_resp[1]),
    .id_error(fill_id_error[1])
  );

  // configuration: AHB-Lite on hclk, crossing, register file on clk
  logic                   cross_request;
  logic [9:0]             cross_word;
  logic                   cross_write;
  logic [31:0]            cross_wdata;
  logic                   cross_acknowledge;
  logic                   cross_core_live;
  logic [31:0]            cross_rdata;
  logic                   access_valid;
  logic                   access_write;
  logic [9:0]             access_word;
  logic [31:0]            access_wdata;
  logic [31:0]            access_rdata;
  logic [6:0][31:0]       event_count;
  logic                   cfg_valid;
  logic [4:0]             cfg_target;
  logic [68:0]            cfg_data;
  logic                   cfg_invalidate;

  saury_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .raw_rst_n(hresetn),
    .rst_n(fabric_rst_n),
    .cfg_hsel(cfg_hsel),
    .cfg_haddr(cfg_haddr),
    .cfg_htrans(cfg_htrans),
    .cfg_hwrite(cfg_hwrite),
    .cfg_hsize(cfg_hsize),
    .cfg_hwdata(cfg_hwdata),
    .cfg_hready(cfg_hready),
    .cfg_hreadyout(cfg_hreadyout),
    .cfg_hrdata(cfg_hrdata),
    .cfg_hresp(cfg_hresp),
    .request(cross_request),
    .hold_word(cross_word),
    .hold_write(cross_write),
    .hold_wdata(cross_wdata),
    .acknowledge(cross_acknowledge),
    .core_live(cross_core_live),
    .response_rdata(cross_rdata)
  );

  saury_ahb_core u_ahb_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(cross_request),
    .hold_word(cross_word),
    .hold_write(cross_write),
    .hold_wdata(cross_wdata),
    .acknowledge(cross_acknowledge),
    .core_live(cross_core_live),
    .response_rdata(cross_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  saury_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .count(event_count),
    .cfg_valid(cfg_valid),
    .cfg_target(cfg_target),
    .cfg_data(cfg_data),
    .cfg_invalidate(cfg_invalidate)
  );

  // A slice drops at most two requests in a cycle and has at most one of each
  // other event, so it holds bit 1 of those counts at 0 and its timing view
  // has no arc for it. Only the drop count is carried whole.
  logic [7:0][6:0][1:0] counted_events;

  for (genvar slice = 0; slice < 8; slice++) begin : g_events
    for (genvar event_index = 0; event_index < 7; event_index++) begin : g_event
      if (event_index == 4) begin : g_drop
        assign counted_events[slice][event_index] = slice_events[slice][event_index];
      end else begin : g_single
        assign counted_events[slice][event_index] = {1'b0, slice_events[slice][event_index][0]};
      end
    end
  end

  saury_counters u_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_events(counted_events),
    .fill_id_error(fill_id_error),
    .count(event_count)
  );

  // slices: 0 to 3 north row, 4 to 7 south row, west to east
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int HALF = (slice / 2) % 2;

    logic       slice_rst_n;
    logic [3:0] slice_scan_in;

    // Each slice gets its own registered copy of the core reset, so it
    // leaves reset one cycle after the top.
    always_ff @(posedge clk) begin
      slice_rst_n <= core_rst_n;
    end

    // chain 4c..4c+3 runs through slice c, then slice c + 4
    if (slice < 4) begin : g_north
      assign slice_scan_in = scan_in[4 * slice +: 4];
    end else begin : g_south
      assign slice_scan_in = slice_scan_out[slice - 4];
      assign scan_out[4 * (slice - 4) +: 4] = slice_scan_out[slice];
    end

    saury_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n),
      .slice_id(3'(slice)),
      .req_valid(slice_req_valid[slice]),
      .req_ready(slice_req_ready[slice]),
      .req_data(slice_req_data[slice]),
      .fill_valid(slice_fill_valid[slice]),
      .fill_ready(slice_fill_ready[slice]),
      .fill_data(half_fill_data[HALF]),
      .fill_entry(half_fill_entry[HALF]),
      .fill_resp(half_fill_resp[HALF]),
      .ar_valid(slice_ar_valid[slice]),
      .ar_ready(slice_ar_ready[slice]),
      .ar_addr(slice_ar_addr[slice]),
      .ar_len(slice_ar_len[slice]),
      .ar_fetch(slice_ar_fetch[slice]),
      .ar_entry(slice_ar_entry[slice]),
      .ar_user(slice_ar_user[slice]),
      .cfg_valid(cfg_valid),
      .cfg_target(cfg_target),
      .cfg_data(cfg_data),
      .cfg_invalidate(cfg_invalidate),
      .evt_hit(slice_events[slice][0]),
      .evt_miss(slice_events[slice][1]),
      .evt_prefetch(slice_events[slice][2]),
      .evt_replay(slice_events[slice][3]),
      .evt_drop(slice_events[slice][4]),
      .evt_fill_error(slice_events[slice][5]),
      .evt_empty(slice_events[slice][6]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(slice_scan_in),
      .scan_out(slice_scan_out[slice])
    );
  end

  // chains 16 to 19 are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:16] = '0;

endmodule
