Saury-MW integration notes
==========================

Saury-MW is delivered as one hard macro, ``saury_top``, with its eight
``saury_slice`` partitions already placed inside it. Requests and the
AHB-Lite port sit on its north edge, and the two AXI4 read-address masters,
the two header fill returns and the scan outputs on its south edge. This page
gives what the chip must provide around the block. The ports themselves are
specified in the Saury-MW interface.

Clocks
------

======  ====  ==================  ==============================================
clock   port  functional          drives
======  ====  ==================  ==============================================
core    clk   850 MHz (1.176 ns)  requests, AR masters, fills, every slice
fabric  hclk  400 MHz (2.5 ns)    AHB-Lite port only
======  ====  ==================  ==============================================

The two clocks are asynchronous to each other, and the chip's constraints
must treat them as such (``set_clock_groups -asynchronous``). The only paths
between them inside the block are the AHB crossing and the reset
synchronizers, and every one of them is synchronized. Neither clock is
divided or generated inside the block, so each port is timed to the clock
that the chip supplies on the pin. Both clock pins are on the north edge.

In scan shift both clocks run at 100 MHz (10 ns).

The block's clock trees start at its pins. Its Liberty model reports the
insertion delay from each clock pin to the port registers, and the chip's
tree should balance to that delay so that the port budgets below hold.

Port budgets
------------

Each port is registered next to its pin, with two exceptions that the
inside figures below must cover. ``m*_arready`` drives the load enables of
the AR output registers directly, because an AXI master must see at the
same edge whether its AR was taken. ``cfg_hsel``, ``cfg_htrans[1]`` and
``cfg_hready`` are combined and go straight into the flops of
``cfg_hreadyout`` and the AHB-Lite state, because the wait state starts in
the first data-phase cycle. A budget is the share of the
period that lies outside the block, as an input or output delay counted from
the mean clock arrival at the block's port registers. Minimum input and
output delays are 0 ns.

===================================  ======  ===========  ==========  ===========
ports                                clock   direction    outside     inside
===================================  ======  ===========  ==========  ===========
req*_valid, req*_data                clk     in           0.470 ns    0.671 ns
req*_ready                           clk     out          0.590 ns    0.551 ns
m*_arvalid and AR payload            clk     out          0.590 ns    0.551 ns
m*_arready                           clk     in           0.530 ns    0.611 ns
fill*_valid, fill*_data, id, resp    clk     in           0.530 ns    0.611 ns
fill*_ready                          clk     out          0.590 ns    0.551 ns
cfg_* inputs                         hclk    in           1.25 ns     1.215 ns
cfg_* outputs                        hclk    out          1.25 ns     1.215 ns
scan_in, scan_out (shift)            both    in and out   4.0 ns      5.965 ns
===================================  ======  ===========  ==========  ===========

The inside figure is the period less the outside delay and 35 ps of setup
uncertainty. The block is timed with every input driven by
BUFx2_ASAP7_75t_R and every output loaded with 5 fF, so a chip driver weaker
than BUFx2 or a load above 5 fF must be covered by the chip's own share.
``scan_en`` and ``test_mode`` are static in each mode and are not timed at
speed.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and may be asserted asynchronously, because each goes through a
two-stage synchronizer inside the block. Every other flop has a synchronous
reset, so the clock must run while its reset is low.

Each reset must stay low for at least 16 cycles of both clocks (40 ns at
speed), so that every register is reset. A shorter core reset, such as a
glitch on ``rst_n``, still ends an AHB-Lite access that waits across it with
OKAY or ERROR, and an access that gets ERROR has no effect after the reset,
so the bus never hangs.

The memory network must be reset with the core domain. A core reset forgets
every fetch in flight and withdraws any pending AR, so no fill for a read
issued before a core reset may reach the block after it. The simplest way to
meet this is to drive the network's reset from the same source as
``rst_n``, released no earlier.

The fabric domain may be reset alone, without disturbing traffic. The AHB
master may start a transfer at any ``hclk`` edge after ``hresetn`` rises. A
transfer that arrives while the block's synchronizer still holds the AHB
logic in reset waits with ``cfg_hreadyout`` low and is then served
normally.

After ``rst_n`` rises, every surface is disabled and PREFETCH is 0. The
usual start-up is:

#. Assert both resets with both clocks running, then release them in either
   order.
#. Write each surface's DESC_BASE_LO, DESC_BASE_HI and DESC_CTRL, and
   PREFETCH.
#. Start requests once ``req*_ready`` is 1.

After a core reset the slices clear their caches for 128 cycles, and
requests taken meanwhile wait in the block. A request that is decoded
before its surface's descriptor is written is taken but dropped.
AHB-Lite accesses made while the core domain is in reset end with an ERROR
response.

Memory network
--------------

* A header fetch has ARID bit 7 set and ARLEN 0. Its 128-bit header must be
  returned in exactly one beat on the fill port with the same number as the
  master (master 0 to fill 0, master 1 to fill 1), with ``fill*_id`` equal
  to the fetch's ARID. Exactly one fill must be returned for each fetch.
* Payload bursts have ARID bit 7 clear and carry the request tag on ARUSER.
  Their data go to the decompressor, not back to the block.
* ``fill*_ready`` does not depend on ``m*_arready``, so the network may hold
  ARREADY low until its read data are taken without deadlock.
* An error response (``fill*_resp[1]`` set) is allowed on any fetch. The
  block drops the requests waiting on it and fetches the header again for
  later requests.

Scan
----

=========  =====  ==========================================================
chains     clock  path
=========  =====  ==========================================================
0 to 15    clk    chains 4c to 4c + 3 through slice c (north row), then
                  slice c + 4 (south row), for c = 0 to 3
16 to 18   clk    the top's core-domain flops
19         hclk   the top's fabric-domain flops
=========  =====  ==========================================================

``scan_in[19:0]`` enter on the north edge and ``scan_out[19:0]`` leave on
the south edge. In shift mode ``scan_en`` and ``test_mode`` are both 1.
``scan_en`` selects the scan path of every flop and turns on every clock
gate through its SE input. ``test_mode`` replaces each synchronized reset by
its raw port, so that the tester controls reset directly, and it must stay 1
through shift and capture. Hold ``rst_n`` and ``hresetn`` high during shift.
The reset synchronizers are the only flops not on a chain. No chain crosses
a clock.

Hard-macro views
----------------

The block is handed over with these views, all built by the Makefile from a
clean checkout:

=============  ==============================================================
view           contents
=============  ==============================================================
GDS            the whole block with the eight slices merged in
LEF            abstract with signal pins on the north and south edges,
               VDD and VSS on M9 at the bump sites, and obstructions on
               M1 to M9 over the whole area
Liberty        timing models at SS, TT and FF in functional mode, with the
               clock insertion delay to the port registers
netlist        gate-level Verilog after scan stitching, with the slice as a
               separate module
SPEF           parasitics of the top and of the slice
SDC            ``func`` and ``shift`` constraints with the port budgets above
=============  ==============================================================

The chip routes nothing over the block, because the block's own power uses
M8 and M9 and its signals use M1 to M7. Static IR drop inside the block is
held within 3% of the rail from the bump sites (2.0% in the top grid and 1.0%
inside each slice), so the chip must deliver the nominal rail at those sites.
The macros alone draw 72 mW (1.5 mW for each of 32 256x64 macros and 1.0 mW
for each of 24 128x64 macros).
