Saury-MW integration notes
==========================

Saury-MW is delivered as one hard macro, ``saury_top``, 570.780 um by
285.390 um, with its eight ``saury_slice`` partitions already placed and
routed inside it. Requests, the AHB-Lite port, both clocks, both resets and
the scan inputs are on its north edge. The two AXI4 read-address masters, the
two header fill returns and the scan outputs are on its south edge. This page
gives what the chip must provide around the block and what comes with it.
The ports themselves are specified in the Saury-MW interface.

Clocks
------

======  ====  ==================  ===============  =======================================
clock   port  functional          scan shift       drives
======  ====  ==================  ===============  =======================================
core    clk   850 MHz (1.176 ns)  100 MHz (10 ns)  requests, AR masters, fills, every slice
fabric  hclk  400 MHz (2.5 ns)    100 MHz (10 ns)  AHB-Lite port only
======  ====  ==================  ===============  =======================================

Both clocks come from the chip, and the two are asynchronous to each other
in both modes. The chip's constraints must treat them as such
(``set_clock_groups -asynchronous``). Inside the block the only paths between
them are the AHB crossing and the reset synchronizers, and every one of them
is synchronized. Neither clock is divided or generated inside the block, so
each port is timed to the clock that the chip supplies on the pin. The block
was timed with 35 ps of setup and 8 ps of hold uncertainty on both clocks. A
chip clock with more jitter than that takes the difference from the port
budgets below.

Outside reset, ``hclk`` may stop between transfers and ``clk`` at any time.
An AHB-Lite access that waits while ``clk`` is stopped completes once
``clk`` runs again.

The block's clock trees start at its pins. Each slice has its own tree, and
the top's tree delays its strip registers by the slices' insertion delay so
that paths between the levels see little skew. The port budgets count from
the mean clock arrival at the block's port registers, so the chip's tree
should reach its own registers that much later than the block's pin. The
figure is in the README's targets table (top clock arrival at SS).

Resets
------

======== ======= ================================================================
port     domain  behaviour
======== ======= ================================================================
rst_n    clk     active low, asserted asynchronously, released through two flops
hresetn  hclk    active low, asserted asynchronously, released through two flops
======== ======= ================================================================

Every flop behind the synchronizers has a synchronous reset, so each clock
must run while its reset is low. The flops that drive the ready, valid and
response pins are the exception. The synchronized reset clears
``req*_ready``, ``fill*_ready``, ``m*_arvalid`` and ``cfg_hresp``
asynchronously, and ``hresetn`` sets ``cfg_hreadyout`` directly, so that
it reads 1 through every fabric reset. A clock edge that follows the fall of
``rst_n`` by at least 1.4 ns at the pins sees the core's ready and
valid pins at 0, and an ``hclk`` edge that follows the fall of ``hresetn``
by at least 1.7 ns sees ``cfg_hresp`` at 0. No transfer is taken from
that edge on, and none of these pins can go metastable when its reset
falls. Both leads are the slow corner's, from the fall through the
synchronizer and the reset tree to the pin plus the pin's output budget,
less the mean clock arrival at the registers (``make top-reset-fall``). Each reset must stay low for at least 16 cycles of both clocks (40 ns
at speed). The reset pins carry no input delay. Their arrival at the
synchronizers is bounded by one core period (1.176 ns) and has no hold check.

The usual start-up is:

#. Assert both resets with both clocks running, then release them in either
   order.
#. Write each surface's DESC_BASE_LO, DESC_BASE_HI and DESC_CTRL, and
   PREFETCH.
#. Start requests once ``req*_ready`` is 1.

After ``rst_n`` rises every surface is disabled and PREFETCH is 0.
``req*_ready`` and ``fill*_ready`` are first 1 at the fourth ``clk`` edge
(the fifth if the synchronizer goes metastable). Each slice then clears its
cache for 128 cycles, and requests taken meanwhile wait in the block. A
request decoded before its surface's descriptor is written is taken and
dropped.

The memory network must be reset with the core domain. A core reset forgets
every fetch in flight and withdraws any pending AR, so no fill for a read
issued before a core reset may reach the block after it. The simplest way to
meet this is to drive the network's reset from the same source as
``rst_n``, released no earlier.

The fabric domain may be reset alone without disturbing traffic. The AHB
master may start a transfer at any ``hclk`` edge after ``hresetn`` rises. A
transfer that arrives while the block's synchronizer still holds the AHB
logic in reset waits with ``cfg_hreadyout`` low and is then served normally.
An AHB-Lite access sampled once ``rst_n`` has been low for 4 ``hclk`` cycles
ends with ERROR, and one sampled 16 or more ``hclk`` cycles after ``rst_n``
rises completes normally. A core reset of any length, even a glitch, ends a
waiting access with OKAY or ERROR, and an access that gets ERROR has no
effect after the reset, so the bus never hangs.

Port budgets
------------

Every input and output is registered next to its pin, with two exceptions
that the inside figures below must cover. ``m*_arready`` drives the load
enables of the AR output registers directly, because an AXI master must see
at the same edge whether its AR was taken. ``cfg_hsel``, ``cfg_htrans[1]``
and ``cfg_hready`` are combined and go straight into the flops of
``cfg_hreadyout`` and the AHB-Lite state, because the wait state starts in
the first data-phase cycle. Ready outputs come from flops, so none depends on
a valid input in the same cycle.

A budget is the share of the period that lies outside the block, as an input
or output delay counted from the mean clock arrival at the block's port
registers. The inside figure is the period less the outside delay and 35 ps
of setup uncertainty. Minimum input and output delays are 0 ns.

===================================  ======  =====  ===========  ========  ========
ports                                mode    clock  direction    outside   inside
===================================  ======  =====  ===========  ========  ========
req*_valid, req*_data                func    clk    in           0.470 ns  0.671 ns
req*_ready                           func    clk    out          0.590 ns  0.551 ns
m*_arvalid and AR payload            func    clk    out          0.590 ns  0.551 ns
m*_arready                           func    clk    in           0.530 ns  0.611 ns
fill*_valid, fill*_data, id, resp    func    clk    in           0.530 ns  0.611 ns
fill*_ready                          func    clk    out          0.590 ns  0.551 ns
cfg_* inputs                         func    hclk   in           1.25 ns   1.215 ns
cfg_* outputs                        func    hclk   out          1.25 ns   1.215 ns
scan_in[18:0], scan_en, test_mode    func    clk    in           0.470 ns  0.671 ns
scan_out[18:0]                       func    clk    out          0.590 ns  0.551 ns
scan_in[19], scan_out[19]            func    hclk   in and out   1.25 ns   1.215 ns
every port but the clocks            shift   both   in and out   4.0 ns    5.965 ns
===================================  ======  =====  ===========  ========  ========

The block is timed with every input driven by BUFx2_ASAP7_75t_R and every
output loaded with 5 fF, so a chip driver weaker than BUFx2 or a load above
5 fF must be covered by the chip's own share. In functional mode
``scan_en`` and ``test_mode`` are held at 0 and the chains are idle, but the
scan ports stay timed with the budgets of their chain's clock.

Some outputs never change and some inputs are never read. The chip may
leave those outputs open and tie those inputs:

=====================================  ==========  ===========================================
ports                                  kind        reason
=====================================  ==========  ===========================================
m*_arsize, m*_arburst                  constant    every beat is 16 bytes and every burst INCR
m*_arlen[7:4]                          constant    a burst has at most 16 beats
m*_arid[4:3]                           constant    a slice's miss tracker has eight entries
cfg_haddr[1:0], cfg_htrans[0]          unread      registers are words, SEQ is served as NONSEQ
=====================================  ==========  ===========================================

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

Power
-----

The block has one supply pair, VDD and VSS, whose pins are the M9 straps of
the top's grid, 1.6 um wide and 10 um apart for each net. The top's power
uses M8 and M9 and its signals M1 to M7, so the chip routes nothing over the
block. The grid was analysed with the supply fed at bump sites, 16 um pads on
a 25 um checkerboard, with centres at x = 25 + 25c and y = 25 + 50r um from
the block's lower-left corner. The pad at c + r even is VDD and the other
VSS, which gives 66 of each. Each pad feeds the M9 straps of its net that run
under it, at the pad's centre and 6 um either side. The points themselves are
generated from the finished grid by ``make ir-sources`` and listed in
``signoff/saury_top.sources.toml``. The chip's bumps, or its own grid, must
land on the same straps at the same spacing or closer.

Static IR drop is budgeted at 3% of the rail from those points, which is
2.0% in the top's grid and 1.0% inside each slice, because the two drops add.
At 0.63 V (SS) that is 12.6 mV and 6.3 mV. The chip must therefore deliver
the nominal rail at the feed points, and any drop in the package or the
chip's grid comes on top of the block's 3%. The slice meets its share. The
top's share is still open at sign-off, and the README's targets table gives
the current figures (top IR drop). The SRAM macros alone draw 72 mW in all
(1.5 mW for each of 32 256x64 macros and 1.0 mW for each of 24 128x64
macros). The block's power on the workload is in the same table.

Scan and test mode
------------------

=========  =====  ==========================================================
chains     clock  path
=========  =====  ==========================================================
0 to 15    clk    chains 4c to 4c + 3 through slice c (north row), then
                  slice c + 4 (south row), for c = 0 to 3
16 to 18   clk    the top's core-domain flops
19         hclk   the top's fabric-domain flops
=========  =====  ==========================================================

``scan_in[19:0]`` enter on the north edge and ``scan_out[19:0]`` leave on
the south edge. Every flop is on a chain except the reset synchronizers and
the eight flops that a reset clears or sets asynchronously (``req*_ready``,
``fill*_ready``, ``m*_arvalid``, ``cfg_hresp`` and ``cfg_hreadyout``), and
no chain crosses a clock. In functional operation ``scan_en`` and
``test_mode`` must be held at 0.

In shift mode ``scan_en`` and ``test_mode`` are both 1. ``scan_en`` selects
the scan path of every flop and turns on every clock gate through its SE
input. ``test_mode`` replaces each synchronized reset by its raw port, so
that the tester controls reset directly, and it must stay 1 through shift
and capture. During shift the tester holds ``rst_n`` and ``hresetn`` high
and every other functional input still. Those ports keep the 4.0 ns budget
in the shift constraints only so that every port is timed.

SRAM views
----------

Each slice holds four fakeram_256x64 and three fakeregfile_128x64 macros
from the kit. Their Liberty views are typical only (0.7 V, 25 C) and are
used at every corner, with a 10% derate against the 5% of the standard
cells. Every timing figure that rests on the macros is therefore an
estimate, and that includes the slice's timing models and, through the
slices, the top's. For gate-level simulation the netlists need the project's
behavioural models of both macros (``macros/fakeram_256x64.v`` and
``macros/fakeregfile_128x64.v``), because the kit ships no usable model of
the register file.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff`` from the final
database of each level, the stage that the make variable ``TOP_FINAL`` names
for the top and ``SLICE_FINAL`` for the slice. It fails if any database is
missing, and it reruns a stage of the flow only if that stage's inputs have
changed. The file
``MANIFEST`` beside them records, for every file, its corner or mode, its
stage, its size and its SHA-256, and the commit of the checkout that wrote
it (marked ``-dirty`` if the checkout had changes). The stages in the table
are today's. The slice's abstract and timing models are the views that the
top was built on.

=======================  ==============  ==========  ========================================
file                     corner or mode  stage       contents
=======================  ==============  ==========  ========================================
saury_top.gds            none            7_1_vt      whole block with the eight slices merged
saury_slice.gds          none            6_final     one slice, as merged into the top
saury_top.lef            none            7_1_vt      abstract of the top
saury_slice.lef          none            6_final     abstract of the slice
saury_top_ss.lib         SS, func        7_1_vt      timing model of the top
saury_top_tt.lib         TT, func        7_1_vt      timing model of the top
saury_top_ff.lib         FF, func        7_1_vt      timing model of the top
saury_slice_ss.lib       SS, func        6_final     timing model of the slice
saury_slice_tt.lib       TT, func        6_final     timing model of the slice
saury_slice_ff.lib       FF, func        6_final     timing model of the slice
saury_top.v              none            7_1_vt      netlist, each slice as a cell
saury_slice.v            none            6_final     netlist of the slice
saury_top.spef           SS, TT and FF   7_1_vt      parasitics of the top's own nets
saury_slice.spef         SS, TT and FF   6_final     parasitics of one slice, for all eight
saury_top_func.sdc       func            7_1_vt      constraints of the top
saury_top_shift.sdc      shift           7_1_vt      constraints of the top
saury_slice_func.sdc     func            6_final     constraints of the slice
saury_slice_shift.sdc    shift           6_final     constraints of the slice
=======================  ==============  ==========  ========================================

Each abstract has its signal pins on M5 at the north and south edges, its
VDD and VSS pins on their own layer (M9 for the top and M5 for the slice),
and an obstruction over the whole area on every layer it uses, the supply
layer included. Each timing model was written in a session with only its
corner loaded, in functional mode, from constraints without a driving cell
on the clock pins, because the model would count that driver into every arc.
OpenSTA writes each delay arc from the latest path without any derate, and
one table serves both early and late, so a model's clock-to-output is late
for hold. The setup and hold arcs leave out the block's own derate on its
input paths and clock tree. The top's constraints allow for this at each
slice by an early derate of 0.905 and a clock uncertainty on the slice's
clock pin (18 ps hold, 50 ps setup), and the same care is needed wherever
the top's model is used.
The kit has one set of extraction rules, so each level has one SPEF, and
every corner uses it. The SDC files are the committed constraints as the
final database was timed with them, written out by OpenSTA. The top's
slew limit at the slices' pins (``constraints/saury_top_limits.sdc``, a
design ``max_transition`` of 320 ps, since the slices' models carry none on
their pins) is read by the flow's repair stages and by sign-off after each
mode's constraints, and the top's SDC files here carry it. It is needed
wherever the top is timed with the slices' models. Their port
delays are given against the clock pin of the register nearest the mean
clock arrival at all three corners, and their units are ps and fF. Note
that in shift OpenSTA passes no clock through a clock gate whose SE input
is held at 1, so with these constraints alone the registers behind the
gates go untimed in that mode. The flow times them with a generated clock
on each gate's output.

What was not run or checked
---------------------------

* The top is not signed off. Slew on two pins at SS and the top's IR drop
  are open, and the README gives the status and the figures (Targets and
  results, Status).
* Flat timing across both levels finds hold misses at FF of a few
  picoseconds on the paths from the slices' AR outputs into the top's AR
  merges, where the top's own run on the slices' timing models passes.
* The top's SS timing model gives ``clk`` a ``max_clock_tree_path`` below
  its ``min_clock_tree_path``. The writer seems to leave a slice's own tree
  out of one of the two, but this was not traced. The clock tree paths of
  the top's models should not be used for balancing, and the clock arrival
  in the README's targets table stands instead.
* The top's timing models were not compared against its netlist and SPEF,
  and no model or abstract has been tried in a chip-level run.
* Only static IR drop was analysed.
* The SRAM timing is typical only (see SRAM views).
* The chains have been shifted in simulation on the final netlists. No
  capture or test patterns have been run.
