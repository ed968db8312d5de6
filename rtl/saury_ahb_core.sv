// Core half of the AHB-Lite crossing. The fabric half raises request with
// the access in its hold registers and keeps it up until it sees
// acknowledge. We capture the access, perform it on the register file in the
// next cycle and raise acknowledge, with the read data held, until request
// falls. After our own reset a request that is already high may have been
// performed before the reset, so we never act on it; core_live stays low
// until request has been seen low for a while, and the fabric half ends that
// access with ERROR.
module saury_ahb_core (
  input  logic        clk,
  input  logic        rst_n,

  // from the fabric half, hclk domain
  input  logic        request,
  input  logic [9:0]  hold_word,
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,

  // to the fabric half
  output logic        acknowledge,
  output logic        core_live,
  output logic [31:0] response_rdata,

  // register file
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic       request_seen;
  logic       launch;
  logic [3:0] quiet_cycles;

  // The fabric half sees core_live through a synchronizer, so after a short
  // reset it may still raise request on the old value. We keep core_live low
  // until request has read 0 for 12 cycles in a row, which outlasts that
  // synchronizer and our own, so such a request arrives while core_live is
  // still 0 and is never performed behind the ERROR it gets.
  localparam logic [3:0] QUIET_CYCLES = 4'd12;

  saury_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign launch = request_seen && core_live && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 4'd0;
      core_live <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (request_seen) begin
        quiet_cycles <= 4'd0;
      end else if (quiet_cycles != QUIET_CYCLES) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end
      core_live <= core_live || quiet_cycles == QUIET_CYCLES;
      access_valid <= launch;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The hold registers are stable while request is up, so they are taken
  // only in the cycle after the synchronized request rises.
  always_ff @(posedge clk) begin
    if (launch) begin
      access_write <= hold_write;
      access_word <= hold_word;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_rdata <= access_write ? 32'd0 : access_rdata;
    end
  end

endmodule
