// AHB-Lite slave on hclk with the fabric half of the crossing. Once the write
// data is registered and the crossing is idle, the access goes into the hold
// registers and request rises; the response is taken when the synchronized
// acknowledge rises. A size other than a word, or the core domain being down,
// ends the access with the two-cycle ERROR response. A transfer that arrives
// while our synchronized reset is still releasing waits in DECODE until the
// reset has ended.
module saury_ahb_slave (
  input  logic        hclk,
  input  logic        raw_rst_n,
  input  logic        rst_n,

  // AHB-Lite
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

  // crossing
  output logic        request,
  output logic [9:0]  hold_word,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic        core_live,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    CROSS,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        start;
  logic [9:0]  address_word;
  logic        address_write;
  logic [2:0]  address_size;
  logic [31:0] write_data;
  logic        acknowledge_seen;
  logic        core_live_seen;
  logic        crossing_idle;
  logic        load;
  logic        reset_before;
  logic        early_start;
  logic [1:0]  early_taken;
  logic        ready_next;
  logic        resp_next;

  saury_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  saury_sync u_core_live_sync (
    .clk(hclk),
    .d(core_live),
    .q(core_live_seen)
  );

  // The address phase is decoded from the pins, because the wait state must
  // be driven in the very next cycle.
  assign start = cfg_hsel && cfg_htrans[1] && cfg_hready;

  // address and data phase registers
  always_ff @(posedge hclk) begin
    if (cfg_hreadyout) begin
      address_word <= cfg_haddr[11:2];
      address_write <= cfg_hwrite;
      address_size <= cfg_hsize;
    end
  end

  always_ff @(posedge hclk) begin
    write_data <= cfg_hwdata;
  end

  // The acknowledge synchronizer is not reset, so after our own reset an
  // acknowledge for an access we no longer know about still keeps the
  // crossing busy until it reads 0.
  assign crossing_idle = !request && !acknowledge_seen;
  assign load = state == WAIT && core_live_seen && crossing_idle;

  // Transfers during reset release. The master may start one at the first
  // two edges after hresetn rises (three if the synchronizer goes metastable),
  // while our reset is still low. We take it only after an edge already spent
  // in reset, because the master may still be busy at the edge where the reset
  // falls, and keep it in DECODE from a short history rather than a
  // self-holding flop that could power up stuck.
  assign early_start = !rst_n && reset_before && start;

  always_ff @(posedge hclk) begin
    reset_before <= !rst_n;
    early_taken <= {early_taken[0], early_start};
  end

  // HREADYOUT is set straight from the reset pin, so it reads 1 through every
  // reset, power-up included, while the rest of the protocol state still
  // clears through the synchronized reset. A long reset flushes the history
  // of early transfers before the pin rises.
  always_comb begin
    ready_next = cfg_hreadyout;
    if (!rst_n) begin
      ready_next = !(early_start || early_taken != 2'b00);
    end else begin
      case (state)
        IDLE, ERROR_LAST: if (start) ready_next = 1'b0;
        DECODE, WAIT: ;
        CROSS: if (core_live_seen && acknowledge_seen) ready_next = 1'b1;
        default: ready_next = 1'b1;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      cfg_hreadyout <= 1'b1;
    end else begin
      cfg_hreadyout <= ready_next;
    end
  end

  // HRESP is 1 from the decode of a failed access to the end of its ERROR
  // response.
  always_comb begin
    resp_next = cfg_hresp;
    case (state)
      IDLE, ERROR_LAST: resp_next = 1'b0;
      DECODE: if (address_size != 3'd2 || !core_live_seen) resp_next = 1'b1;
      WAIT, CROSS: if (!core_live_seen) resp_next = 1'b1;
      ERROR_FIRST: ;
      default: resp_next = 1'b0;
    endcase
  end

  // The synchronized reset clears the HRESP flop asynchronously, so that it
  // is 0 as soon as hresetn falls and cannot go metastable then; the release
  // is timed as recovery.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hresp <= 1'b0;
    end else begin
      cfg_hresp <= resp_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      cfg_hrdata <= 32'd0;
      request <= 1'b0;
      if (early_start || early_taken != 2'b00) begin
        state <= DECODE;
      end else begin
        state <= IDLE;
      end
    end else begin
      cfg_hrdata <= 32'd0;
      case (state)
        IDLE, ERROR_LAST: begin
          if (start) begin
            state <= DECODE;
          end else begin
            state <= IDLE;
          end
        end
        DECODE: begin
          if (address_size != 3'd2 || !core_live_seen) begin
            state <= ERROR_FIRST;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_live_seen) begin
            state <= ERROR_FIRST;
          end else if (crossing_idle) begin
            state <= CROSS;
            request <= 1'b1;
          end
        end
        CROSS: begin
          if (!core_live_seen) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_seen) begin
            state <= IDLE;
            cfg_hrdata <= response_rdata;
            request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold registers, no reset
  always_ff @(posedge hclk) begin
    if (load) begin
      hold_word <= address_word;
      hold_write <= address_write;
      hold_wdata <= write_data;
    end
  end

endmodule
