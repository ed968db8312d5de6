// Self-checking top-level testbench of saury_top
module saury_tb;
  import saury_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  real period_ns = 1.176;

  localparam real HCLK_PERIOD_NS = 2.5;

  // request ports
  logic [1:0] req_valid = 0;
  logic [1:0] req_ready;
  logic [79:0] req_data [2];

  // AR masters
  logic [1:0] ar_valid;
  logic [1:0] ar_ready = 2'b11;
  logic [39:0] ar_addr [2];
  logic [7:0] ar_len [2];
  logic [2:0] ar_size [2];
  logic [1:0] ar_burst [2];
  logic [7:0] ar_id [2];
  logic [27:0] ar_user [2];

  // fill returns
  logic [1:0] fill_valid = 0;
  logic [1:0] fill_ready;
  logic [127:0] fill_data [2];
  logic [7:0] fill_id [2];
  logic [1:0] fill_resp [2];

  // AHB-Lite
  logic cfg_hsel = 0;
  logic [11:0] cfg_haddr = 0;
  logic [1:0] cfg_htrans = 0;
  logic cfg_hwrite = 0;
  logic [2:0] cfg_hsize = 0;
  logic [31:0] cfg_hwdata = 0;
  logic cfg_hready;
  logic cfg_hreadyout;
  logic [31:0] cfg_hrdata;
  logic cfg_hresp;

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign cfg_hready = cfg_hreadyout;

  // AHB-Lite master outputs as set by the bench procedures
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;

  // A write from a class task does not make the simulator re-evaluate the slave's decode,
  // so its flops would see the address phase one edge late. The pins are therefore driven
  // from this block, shortly after each falling edge.
  always @(negedge hclk) begin
    #0.1;
    cfg_hsel = ahb_hsel;
    cfg_haddr = ahb_haddr;
    cfg_htrans = ahb_htrans;
    cfg_hwrite = ahb_hwrite;
    cfg_hsize = ahb_hsize;
    cfg_hwdata = ahb_hwdata;
  end

  logic test_mode = 0;
  logic [19:0] scan_out;

  // Resets and test mode are driven from module processes for the same reason as the
  // AHB-Lite pins: in test mode the core reset reaches the flops through logic alone.
  logic rst_n_level = 1;
  logic hresetn_level = 1;
  logic test_mode_level = 0;

  always @(rst_n_level) rst_n = rst_n_level;
  always @(hresetn_level) hresetn = hresetn_level;
  always @(test_mode_level) test_mode = test_mode_level;

  int watchdog_cycles = 40000;

  // Both resets fall just after time zero, so their synchronizers see an edge
  initial begin
    #0.05;
    rst_n_level = 0;
    hresetn_level = 0;
  end

  initial begin
    req_data = '{default: '0};
    fill_data = '{default: '0};
    fill_id = '{default: '0};
    fill_resp = '{default: '0};
  end

  saury_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req0_valid    (req_valid[0]),
    .req0_ready    (req_ready[0]),
    .req0_data     (req_data[0]),
    .req1_valid    (req_valid[1]),
    .req1_ready    (req_ready[1]),
    .req1_data     (req_data[1]),
    .cfg_hsel      (cfg_hsel),
    .cfg_haddr     (cfg_haddr),
    .cfg_htrans    (cfg_htrans),
    .cfg_hwrite    (cfg_hwrite),
    .cfg_hsize     (cfg_hsize),
    .cfg_hwdata    (cfg_hwdata),
    .cfg_hready    (cfg_hready),
    .cfg_hreadyout (cfg_hreadyout),
    .cfg_hrdata    (cfg_hrdata),
    .cfg_hresp     (cfg_hresp),
    .m0_arvalid    (ar_valid[0]),
    .m0_arready    (ar_ready[0]),
    .m0_araddr     (ar_addr[0]),
    .m0_arlen      (ar_len[0]),
    .m0_arsize     (ar_size[0]),
    .m0_arburst    (ar_burst[0]),
    .m0_arid       (ar_id[0]),
    .m0_aruser     (ar_user[0]),
    .m1_arvalid    (ar_valid[1]),
    .m1_arready    (ar_ready[1]),
    .m1_araddr     (ar_addr[1]),
    .m1_arlen      (ar_len[1]),
    .m1_arsize     (ar_size[1]),
    .m1_arburst    (ar_burst[1]),
    .m1_arid       (ar_id[1]),
    .m1_aruser     (ar_user[1]),
    .fill0_valid   (fill_valid[0]),
    .fill0_ready   (fill_ready[0]),
    .fill0_data    (fill_data[0]),
    .fill0_id      (fill_id[0]),
    .fill0_resp    (fill_resp[0]),
    .fill1_valid   (fill_valid[1]),
    .fill1_ready   (fill_ready[1]),
    .fill1_data    (fill_data[1]),
    .fill1_id      (fill_id[1]),
    .fill1_resp    (fill_resp[1]),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  `include "saury_tb_state.svh"

  // Procedures sit in a class because Verilator copies a module's tasks into every
  // caller, which makes the build of this bench take many minutes.
  class bench;
    `include "saury_tb_model.svh"
    `include "saury_tb_scoreboard.svh"
    `include "saury_tb_ahb.svh"
    `include "saury_tb_tests.svh"
  endclass

  `include "saury_tb_monitors.svh"

  // core clock from +period_ns, fabric clock at an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.713;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // test selection
  initial begin
    string test_name;
    string test_list [$];
    int start;
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = bench::mix64(64'(seed) ^ 64'h5851_f42d_4c95_7f2d);
    if (random_state == 0) random_state = 64'h1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    bench::power_on_reset();

    // Sign-off allows twelve runs, so several tests may share one, as +test=first,second.
    // They follow a single power-on reset in turn.
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (test_list[n])
      case (test_list[n])
        "workload": bench::test_workload();
        "miss_replay": bench::test_miss_replay();
        "backpressure": bench::test_backpressure();
        "fill_errors": bench::test_fill_errors();
        "illegal": bench::test_illegal();
        "commit_traffic": bench::test_commit_traffic();
        "core_reset": bench::test_core_reset();
        "core_reset_fall": bench::test_core_reset_fall();
        "fabric_reset": bench::test_fabric_reset();
        "registers": bench::test_registers();
        "full_tracker": bench::test_full_tracker();
        "reference": bench::test_reference();
        default: bench::fail($sformatf("unknown test %s", test_list[n]));
      endcase
    bench::finish_bench();
  end

endmodule
