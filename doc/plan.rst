Saury-MW plan
=============

Saury-MW is the header walker and prefetcher of the GPU's compressed-surface
path. A request names a surface, a tile and a byte range. The block finds
the tile's 128-bit header, adds up the header's sub-block lengths and issues
one AXI4 INCR burst for the compressed bytes, which go straight to the
decompressor outside the block. Headers are cached in eight slices that
follow the GPU's eight L2 slices, and each slice walks ahead of demand and
fetches the headers of its own next tiles. The block runs at 850 MHz
(1.176 ns) in ASAP7 with the SRAM release that withdraws the 256x128 macro.

What the ports and registers do is specified in the Saury-MW interface. This
page covers how the block is built to do it: levels, clocks, the slice
pipeline, memories, floorplan, budgets and the protocol rules inside a slice.

Levels and cell plans
---------------------

=========  ===========  ======  =============  ==========================================
level      module       copies  planned cells  contents
=========  ===========  ======  =============  ==========================================
top        saury_top    1       26,000         ingress, crossbar, AR merge, fill return,
                                               AHB-Lite slave, register file, counters
partition  saury_slice  8       22,000 each    decoder, walker, header cache, burst
                                               generator, miss tracker and replay queue
=========  ===========  ======  =============  ==========================================

The slice is hardened once and placed eight times, so the whole block is
about 202,000 cells and 56 macros. The sign-off limits carry ceilings of
28,000 cells for the top and 44,000 for the slice, and our own size report
holds each synthesized count against the plan.

The planned sizes were set again from the first synthesis:

=========  ============  ==========  ======  ===========  =========================
level      cells         cell area   flops   clock gates  setting
=========  ============  ==========  ======  ===========  =========================
slice      21,882        3,028 um2   4,432   24           MISS_ENTRIES = 8
top        26,403        4,066 um2   8,342   119
=========  ============  ==========  ======  ===========  =========================

MISS_ENTRIES (8 to 24 allowed) is the parameter that moves a slice's size
most. At 8 a slice comes to 21,882 cells and at 16 to about 30,000, so we
use 8 and plan the slice at about 22,000 cells. The walker cap is then
MISS_ENTRIES - 4 = 4 entries.

The top was planned at 14,000 cells and comes to 26,403 (24,393 without
buffers and tie cells). Its size is set by its 8,342 flops and the muxes in
front of them, and these follow from the boundary and configuration rules
rather than from logic that could be trimmed. Counted from the RTL's
widths:

===============================================  ===========================  =====
group                                            working                      flops
===============================================  ===========================  =====
crossbar queues, two entries per port per slice  8 x 2 x 2 x 80               2,560
crossbar send registers                          8 x 80                       640
AR receive queues, two entries per slice         8 x 2 x 82                   1,312
AR output and spare registers                    2 x 2 x 84                   336
ingress port registers and skid buffers          2 x 3 x 80                   480
fill port registers, skid buffers, send data     2 x (3 x 138 + 135)          1,098
descriptor words, staged and committed           16 x (28 + 24 + 17)          1,104
broadcast register                               1 + 5 + 69                   75
counters, strip and half-sum registers           7 x 32 + 8 x 14 + 2 x 28     392
AHB-Lite slave and crossing                                                   about 220
===============================================  ===========================  =====

The sum is about 8,200 against the 8,342 synthesized. We keep registers on
both sides of every boundary handshake (send registers and receive queues),
two-entry queues for each port at each slice, and all sixteen descriptors
with their staging words, so the top's plan becomes about 26,000 cells.

Clocks, modes and resets
------------------------

======  ====  ===========================  =================================
clock   port  period                       drives
======  ====  ===========================  =================================
core    clk   1.176 ns (850 MHz)           slices, crossbar, register file
fabric  hclk  2.5 ns (400 MHz), async      AHB-Lite protocol logic only
======  ====  ===========================  =================================

There are two sign-off modes. In ``func`` both clocks run at speed and
``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run at 10 ns
(100 MHz) and ``scan_en`` and ``test_mode`` are 1 by case analysis. The two
clocks are asynchronous in both modes, so every path between them goes
through the AHB crossing or a reset synchronizer.

``rst_n`` and ``hresetn`` each enter a two-stage synchronizer with
asynchronous assertion (saury_reset_sync). Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one, with
two kinds of exception at the top's pins. The synchronized reset clears the
flops of ``req*_ready``, ``fill*_ready``, ``m*_arvalid`` and ``cfg_hresp``
asynchronously, so that no port takes a transfer once its logic is in reset
and none of them can go metastable when the reset falls. ``hresetn`` sets
``cfg_hreadyout`` directly. These eight flops are not scan flops. In
test mode the synchronizer output is replaced by the raw port so that the
tester controls reset. The top's own logic runs straight from the
synchronizer output, and each slice gets a registered copy of it on its
``rst_n`` pin, so a slice leaves reset one cycle after the top. Inside the
slice, ``rst_n`` is registered once more for the logic, and it also clears
the ready, valid and event flops directly, so that these are 0 from the
first edge of a reset. The reset behaviour seen at the ports is in the
interface, Reset.

The tag macros power up with random contents and have no reset, so every
reset of a slice starts the 128-set sweep described under Invalidate, and
``req_ready`` stays 0 until it ends. Of each descriptor copy in a slice only
the enable bit is reset, because a disabled surface drops a request before
any other field is used.

The AHB crossing is a four-phase level handshake. It is idle on both sides
at reset. The ``clk`` half acts on a request only after it has seen the
request low since its own reset, and after its own reset the ``hclk`` half
treats the crossing as busy until its synchronized acknowledge reads 0. The
address and data hold registers have no reset and load only while the
crossing is idle. A reset of either domain alone therefore neither repeats
nor invents a transfer.

The ``clk`` half keeps a ``core_live`` flag, which the core reset clears and
which is set once the half has seen the request low for 12 ``clk`` cycles in
a row. The ``hclk`` half synchronizes it and ends an access with ERROR while
it reads 0. The 12 cycles matter for a core reset shorter than an ``hclk``
cycle. The ``hclk`` half may then raise its request on the old value of the
flag, up to three ``hclk`` edges (7.5 ns) after the flag fell, and that
request needs up to three ``clk`` edges (3.5 ns) to reach the ``clk`` half.
If the flag had already risen again, the write would be performed and still
answered with ERROR. Held low for at least 13 cycles (15.3 ns), the flag is
still 0 when such a request arrives, so the request is never performed and
the ERROR is true. After a core reset the flag is back about 25 ns after
``rst_n`` rises, inside the 16 ``hclk`` cycles that the interface gives. A transfer that the fabric starts while the ``hclk`` half's
synchronized reset is still low (the first two or three edges after
``hresetn`` rises) is held in its decode state with HREADYOUT low and served
once the reset has ended and the crossing is idle.

Top units
---------

The two ingress units register each request next to its pin, with a
two-entry skid buffer behind the register, and hash it to
``slice = tile_x[2:0] ^ tile_y[2:0]``. For each slice the crossbar has a
two-entry queue per port and a 2:1 round-robin arbiter, and sits in the
north strip above the slice's column. A port whose queue at that slice is
empty offers its new request to the arbiter directly. Under contention the
arbiter alternates between the ports. The winner goes into the send
register, which drives the slice's ``req_valid``, in a cycle in which the
slice shows ready. Each slice therefore takes at most one request a cycle,
and two requests a cycle need two slices.

Order is kept only per port and slice. A port whose crossbar queue at a
slice is full stops at its next request for that slice, which waits in the
port's two-entry input buffer with one more request taken behind it. One
busy slice therefore holds up that port's requests to every other slice,
after at most four requests for it, until its queue drains.

Master 0 serves slices 0, 1, 4 and 5, master 1 serves 2, 3, 6 and 7. Each
AR merge sits in the south strip below its half. The slice's AR wires go
straight into a two-entry receive queue per slice, which the arbiter
bypasses when it is empty, so there is no input register on the top's side
of this boundary. A 4:1 round-robin arbiter, starting after the last grant,
loads the output register, behind which a one-entry spare register lets
the arbiter work from a registered space flag. Header fetches and payload
bursts share the masters and interleave freely. ARID is ``{ar_fetch,
position, ar_entry}`` and ARUSER is ``ar_user``. ``m*_arready`` drives the
load enables of the output and spare registers directly, because a master
must know at the same edge whether its AR was taken.

The fill returns register each beat next to its pin, with a two-entry skid
buffer, and send the head to the slice named by ``id[6:5]`` through a send
register once that slice shows ready. Fills leave in order within a half,
so a slice with ``fill_ready`` low holds up later fills of its half. The
slices raise ``fill_ready`` one cycle after reset and keep it there, so this
only matters at reset. A beat with ``id[7]`` at 0 is taken at the head,
dropped and counted as a fill error.

The register file, the counters and the ``clk`` half of the AHB crossing are
in the north strip. Each of the sixteen descriptors keeps its staged base
and width words and its committed control word. A descriptor write to
DESC_CTRL is broadcast whole in one cycle over ``cfg_valid``,
``cfg_target`` and ``cfg_data``, and every slice's copy switches in the same
cycle, because the broadcast is one register stage fanned out to eight
slice pins. The crossing acknowledges the
write only after the broadcast cycle, which is what lets the interface
promise the new descriptor to every request taken after the write ends. A
write of 1 to INVALIDATE sends a one-cycle ``cfg_invalidate`` pulse and
starts a 136-cycle timer that INVALIDATE reads back. The slices see the
pulse one register later and sweep for at least 128 cycles, and the rest is
margin for the installs that can still take sweep slots.

Event counts leave a slice as registered 2-bit counts, are registered again
in the strip nearest the slice, summed per half in a second register and
added into the counters in the north strip, so a counter lags the slice's
event outputs by 3 cycles.

The top's wide data registers (queue and skid entries, the AR and fill
data, the register-file words and the broadcast register) are clocked
through saury_clock_gate, like the slice's data buffers. The top has 119
clock gates.

Boundary handshake
~~~~~~~~~~~~~~~~~~

The req, fill and ar channels between the top and a slice use the boundary
handshake of the interface. Valid and ready come from flops on both sides,
and each receiver sizes its queue from the grants that can still be
outstanding when it decides its next ready. The sender's valid flop follows
the receiver's ready with no register between them, so a ready shown in
cycle t can bring a transfer in cycle t + 1.

* The slice's request receiver has an input register and a three-entry
  skid queue. When it sets ``req_ready`` for the next cycle, the grants of
  this cycle and the last one can still be on their way, and a new grant
  adds a third, so ready rises only when the queue can hold all three (the
  rule is in the interface, Boundary handshake) and the credit rules under
  Miss tracker and replay hold. Decoder stalls cannot be predicted, so two
  entries would not sustain one request a cycle.
* The top's AR receivers have no input register. The wire goes straight
  into a two-entry queue, so only the grant of this cycle is outstanding
  and ready is 1 only if the queue occupancy after this cycle, plus ready
  now, plus 1, is at most 2.
* The slice takes every fill as it arrives, so ``fill_ready`` is simply 1
  outside reset.

``ar_ready`` is the one slice input that is not registered. It enables the
slice's AR output register through a little logic, which the handshake
allows, because the register may load only in a cycle in which the top
shows ready, and a register on ``ar_ready`` would add one more outstanding
grant to the top's count.

Slice pipeline
--------------

The hit path is counted in ``clk`` edges from the request handshake at the
north pin (edge 0). The table names the register loaded at each edge and
the work done in the cycle before it.

====  ===============================  ==============================================================  ===========
edge  register                         work in the cycle before                                        where
====  ===============================  ==============================================================  ===========
0     ingress                          request handshake at the pin                                    top, north
1     crossbar send                    slice hash, queue or bypass, 2:1 arbiter                        top, north
2     slice input                      route to the slice pin                                          slice
3     decode 1                         descriptor read, bounds check, partial products of y * width    slice
4     stage 5, tag macro read          final add to the header index, set and tag, issue slot          slice
5     stage 6, data macro read         tag compare over four ways, miss-tracker match                  slice
6     stage 7 (burst input)            bank select, hit or replay select                               slice
7     half sums                        masked sums of the lengths in two halves of eight               slice
8     slice output                     offset and end adds, ARLEN, fetch or burst select               slice
9     AR output                        route to the south strip, receive bypass, 4:1 arbiter           top, south
10    (none)                           ``m*_arvalid`` seen at the pin                                  memory network
====  ===============================  ==============================================================  ===========

An isolated hit therefore takes 10 cycles against the bound of 11, and the
testbench measures 10. The top uses two registers before the slice and one
after it, the AR output register. The slice's AR wires go into the merge's
arbiter without an input register, which keeps the one cycle that the
Saury-MW architecture (Slice units and pipeline) left spare for a wire
stage. We split the multiply and the sums over two stages each, because a
one-stage estimate at SS is 1.0 to 1.3 ns.

The fill path uses the same burst generator:

====  ===============================  ==============================================================
edge  register                         work in the cycle before
====  ===============================  ==============================================================
0     fill pin register                fill handshake at the pin
1     fill send                        ``id[7]`` check, route by ``id[6:5]``
2     slice fill input                 route to the slice pin
3     stage 7, entry data              length check, entry write, replay wakeup with the fill bypassed
4     half sums                        masked sums of the lengths
5     slice output                     offset and end adds, ARLEN
6     AR output                        route to the south strip, receive bypass, 4:1 arbiter
7     (none)                           ``m*_arvalid`` seen at the pin
====  ===============================  ==============================================================

An isolated fill therefore takes 7 cycles against its bound of 11, and the
testbench measures 7.

Lookup slots
~~~~~~~~~~~~

The lookup pipeline issues one operation a cycle into stage 4, in the
priority install, lookup, sweep. Lookups are held off while a sweep runs,
and a request that decodes as dropped passes through without a slot. The
walker enters decode only when no request waits, so stage 4 never holds a
demand and a walker lookup at once.

An install takes three cycles, and only one runs at a time. Its read slot
reads the set's tags and LRU bits in stage 4. Its write slot follows in the
very next cycle, picks the victim from that read data and writes the tags.
No lookup is issued in either slot, so stage 5 is empty in the write slot
and no demand hit can write LRU bits then. In the third cycle the install
writes the data bank, and since no lookup was issued in the write slot, no
data read falls in that cycle either. A lookup issued in the third cycle
reads the new tags and then the new data. Every lookup therefore sees the
set either before or after the install, never half of it. The victim is the
lowest-numbered invalid way, or else the pseudo-LRU way.

Tag macro 1 holds ways 2 and 3 and the LRU bits, and its one write port
serves the install's write slot, the sweep and the LRU write of a demand hit
in stage 5. The install and the hit never meet, as shown above, and LRU
writes are skipped during a sweep, which clears the bits anyway. Because
the register file's write mask is tied off, every write replaces the whole
word, including the tags of ways 2 and 3 as the same lookup read them. The
word written in one cycle is kept and replaces the read data of that set in
the next cycle, for a lookup and for an install's read slot alike (a read
of the row being written is undefined in the macro). Back-to-back hits in
one set therefore keep both updates, and no LRU update is dropped. Any
stall added between stages 4 and 5 must keep this true.

Hits and replays share the burst generator, which takes one request a cycle.
A stage-6 hit always wins it. A replay head that is ready but loses holds
back the next demand lookup at stage 4 for one cycle, which puts a gap into
stage 6 within three cycles, so a steady hit stream cannot starve the replay
queue. All-hit traffic never has a replay waiting and runs at full rate.
With no hits in flight the replay takes the burst generator at once, which
is the fill path above.

AR port of a slice
~~~~~~~~~~~~~~~~~~

The slice's AR output register sends pending header fetches first, lowest
entry first, and then bursts in the order in which they left stage 8. A
burst that cannot leave waits in a six-entry queue. To keep that queue from
overflowing, a demand lookup issues into stage 4 only if the queued
bursts, plus the demand requests in stages 5 to 8, plus one, come to at
most six, and a replay enters stage 7 only if the same count plus two does. Walker lookups
and drops give no burst and are not held.

Memories
--------

=============  ===================  =========  ==========================================================
memory         macro                per slice  organisation
=============  ===================  =========  ==========================================================
header data    fakeram_256x64       4          bank = way[1], two macros a bank (bits 63:0 and 127:64),
                                               row {set, way[0]}
tags, LRU      fakeregfile_128x64   2          row = set, macro 0 ways 0 and 1, macro 1 ways 2 and 3
                                               and the 3-bit pseudo-LRU
replay queue   fakeregfile_128x64   1          128 waiting requests of 64 bits
=============  ===================  =========  ==========================================================

The cache has 128 sets of four ways, 512 headers a slice. The set index and
tag rules are in the interface. Each macro sits behind a wrapper
(saury_sram_256x64, saury_rf_128x64) with the project's own behavioural
model, because the kit ships no usable simulation model for the register
file. Read data is valid in the cycle after the read. The register file's
write mask is tied to all ones in the wrapper.

A tag row holds, for each of its two ways, a valid bit and the 29-bit tag.
A replay row holds the entry (5 bits), ``byte_first[7:4]``,
``byte_last[7:4]`` and the 28-bit tag, 41 of its 64 bits.

==================  =============  ==============  ====================  ==========  ======
macro               size (um)      LEF area (um2)  clock to output (ns)  setup (ns)  power
==================  =============  ==============  ====================  ==========  ======
fakeram_256x64      16.72 x 42.00  702.2           0.218                 0.050       1.5 mW
fakeregfile_128x64  8.36 x 33.60   280.9           0.218                 0.050       1.0 mW
==================  =============  ==============  ====================  ==========  ======

The Liberty views of both macros are typical only (0.7 V, 25 C) and are used
at every corner, so every figure below that rests on the macro timing is an
estimate. Hold on every macro input is 0.050 ns.

Miss tracker and replay
-----------------------

The miss tracker has MISS_ENTRIES entries (8). An entry holds the header
index, the fetched header, a count of waiting requests, a walker flag, a
stale flag and its state:

=============  =============================================================
state          meaning
=============  =============================================================
free           can be allocated
fetch queued   allocated, header fetch waiting for the AR port
fetch sent     fetch has left the slice, fill not yet taken
filled         header held, install pending or done
failed         error fill taken, no longer matches, waits for its count to drain
=============  =============================================================

The stale flag is set by an invalidate (see Invalidate) and takes an entry
out of the match.

A demand lookup in stage 5 that misses the cache and matches no entry
allocates the lowest free one, queues a 16-byte fetch and appends the
request to the replay queue. One that matches an entry only appends. The
match is a 36-bit compare against every entry, in the same cycle as the tag
compare. An entry goes on matching after its install until it is freed, so
a second entry for one header can never be allocated. A lookup that misses
in stage 5 while the entry it matches is being freed in the same cycle
appends to it, and the free waits.

Only an entry in the fetch sent state awaits a fill. A fill for any other
entry, including one whose fetch has not yet left the slice, is a fill error
and changes nothing. A good fill writes the header into its entry and wakes
the replay head if the head waits on that entry. The header goes to the
burst generator directly in that cycle and is installed later through the
lookup slots, at the earliest two cycles after the fill. A fill with an
error response or a length above 16 marks the entry failed and removes it
from the match, so a later lookup fetches the header again. Its waiting
requests are dropped as they reach the replay head. The stage-5 match sees
the tracker as registered, so a lookup in the cycle of an error fill can
still join the entry, and its request is then dropped too.

Every entry, walker or demand, is freed only when its count is zero,
counted after the appends and replays of that cycle, and then only after
its data write, once it has failed, or, if stale, once its fill has arrived.
A walker entry that a demand request has joined is therefore freed like any
other, and it counts toward the walker's cap until it is freed.

The replay queue is a circular buffer in the 128x64 macro. We keep the head
entries in flops so that wakeup does not wait for a macro read. Replay is
in arrival order. The head leaves when its entry is filled (a burst or an
empty count) or failed (a drop), and never earlier.

A slice counts as lookups in flight the request in its input register, the
requests in its skid queue, the decode register, the stage-5 lookup and the
two ready grants still outstanding (``req_ready`` in this cycle and in the
last). Walker lookups in those stages count too. ``req_ready`` for the next
cycle is 1 only if the free entries and the free replay slots each exceed
that count, the skid rule under Boundary handshake holds, and no invalidate
or sweep runs. A full tracker or queue is therefore never found too late. A
request is taken into stage 3 when stage 3 is empty or moves on in that
cycle. The walker enters decode only while the free entries exceed the same
count plus one, because a request can be taken in the same cycle, and both
decisions see the same free count and would otherwise both claim the last
entry.

The walker
----------

A demand request that reaches decode and is not dropped there restarts the
walker from that request's tile, with the prefetch distance D as its budget. The
walker then offers the next D tiles of its own slice in row-major order. The
walking rule and an example are in the interface, Prefetch walker. It
computes each next tile a cycle ahead and holds it until decode takes it,
so it issues at most one lookup every two cycles. A tile past the surface
width is stepped over in one cycle without a lookup and without using the
budget. On a surface narrower than 8 tiles this also skips a row that has
no tile of the slice. The walker enters decode only when no request waits
there, and only while the credit rule above allows it.

A walker lookup that hits does nothing, and one that misses allocates an
entry with the walker flag and queues a fetch. The walker may hold at most
MISS_ENTRIES - 4 entries (4), counting its entries plus its lookups in
flight, so that demand misses always find one, and it waits at the cap. A
demand request can append to a walker entry, which then counts its waiters
like any other.

Invalidate
----------

An invalidate sweeps the 128 sets at one set a cycle, writing every valid
and LRU bit to 0, and stops demand and walker lookups while it runs. Installs
keep priority over the sweep, so it takes at least 128 cycles. The same sweep
runs after every reset of the slice.

When the invalidate starts, every entry in use is marked stale. A stale
entry serves the requests already waiting on it, because they arrived before
the invalidate, but it leaves the match and never installs, because its
fetch may have read the header before software rewrote it. It is freed when
its count is zero and its fill has arrived, so a late fill can never land in
a reused entry. This costs one flag per entry.

Floorplan
---------

The top is a 2:1 rectangle. The slices sit in two rows of four, numbered 0
to 3 west to east in the north row and 4 to 7 in the south row, with 10 um
channels between them, a north strip for ingress, crossbar, AHB-Lite and
register file, and a south strip for the AR merges and fill returns. Every
slice is placed R0. Its request, configuration, scan-in and clock pins are on
its north edge, and its fill, AR, event and scan-out pins on its south edge,
on M5 between the power straps. Channels hold only buffers, clock buffers,
taps and fill. Slices route on M1 to M5. The top routes on M1 to M7 and
crosses the slices on M6 and M7. M8 and M9 carry only power.

Inside a slice, data flows from north (requests) to south (bursts and
fills). Bank 0 of the header data sits on the west edge and bank 1 on the
east edge, each as two stacked 256x64 macros. The macros have their pins on
one long side, so bank 0 is mirrored (MY) and bank 1 is not, and both face
the middle, where the bank-select mux sees equal wires. The tag macros sit
next to the lookup stages in the middle, and the replay queue near the miss
tracker in the south.

Derived sizes
~~~~~~~~~~~~~

The slice outline was sized once from the first synthesis at MISS_ENTRIES
= 8, at 54% utilization counting standard cells and macros over the core,
and is now fixed so that the top floorplan does not move with the RTL.
Flops are counted at the size of the scan flops that replace them before
placement.

========================================  ==============================================
quantity                                  value
========================================  ==============================================
macros                                    4 x 702.2 + 3 x 280.9 = 3,651.6 um2
standard cells, first synthesis           21,882 cells, 3,028 um2
the same with scan flops                  3,642 um2
core area at 54%                          (3,642 + 3,651.6) / 0.54 = 13,506 um2
core width                                square root of 13,506 / (114 / 125) = 121.7 um,
                                          rounded up to the 0.432 um macro grid: 121.824 um
core height                               13,506 / 121.824 = 110.9 um, rounded up to the
                                          2.16 um macro grid: 112.320 um
core margin                               2.16 um on each side
slice die                                 126.144 x 116.640 um
placed (estimate of the final design)     23,243 cells, 7,203 um2, 52.6% utilization
hold buffers on macro inputs (estimate)   536 inputs x 5 BUFx2 x 0.073 um2 = 195 um2
========================================  ==============================================

The 0.432 by 2.16 um grid is the common multiple of the site and the M5
pitch across and of the row and the M4 pitch up, so the macros' M4 pins
meet tracks and the rows are cut cleanly. The placed figures come from
placement, before clock tree, routing and hold fixing, and are estimates of
the final ones. The hold buffers come after placement and raise the
utilization by about 1.4 points. Only 536 of the 728 macro inputs need
them, because the register file's 64-bit write mask is tied off in the
wrapper.

The top outline follows from the slice:

========================================  ==============================================
quantity                                  value
========================================  ==============================================
channels across                           9.936 um (slice pitch on the 0.432 um grid)
channel between the rows                  9.990 um (whole rows)
slice array width                         4 x 126.144 + 3 x 9.936 = 534.384 um
slice array height                        2 x 116.640 + 9.990 = 243.270 um
top die (2:1)                             570.780 x 285.390 um
top core (1.08 um margin)                 568.620 x 283.230 um
north and south strips together           283.230 - 243.270 = 39.96 um
north strip (floorplan)                   19.98 um
south strip (floorplan)                   19.98 um
top cells, frozen RTL                     25,731 cells, 4,557 um2 with scan flops
========================================  ==============================================

The slices stand on a 0.432 um grid across, eight sites and nine M5
tracks, so that their M5 pins fall on the top's M5 tracks. Off that grid
they sat 6 nm beside the tracks and the router could not reach three of
them. The die starts as narrow as the slice array and widens, staying 2:1, until
each strip is at least 20 um tall and the strips can hold the top's logic at
35% utilization. The height is set by routing, not by cells. Each strip
carries wide buses along the die on M2, M4 and M6: the south strip the fill
returns (140 bits a half) and the four 84-bit AR paths of each AR merge,
the north strip the request and configuration broadcasts. M6 over the
slices is only partly free, because the M5-to-M8 supply vias over each
slice strap interrupt it every few microns. With strips of 7.83 um (south)
and 15.93 um (north) on a 538.380 um die, global routing of the placed top
left 864 overflows, 293 of them in the south strip and 209 in the north
strip. With 20 um strips it left 15. The wider die also leaves 17 um of
core beside the slice array on the east and west.

Pins
~~~~

=================  ==========  ===============================================
edge               pins        free M5 tracks
=================  ==========  ===============================================
slice north        169         about 1,620
slice south        239         about 1,620
top north          276         over 8,000
top south          482         over 8,000
=================  ==========  ===============================================

The north edge of a slice carries 2 clock and reset pins, 3 ``slice_id``,
82 request, 76 configuration, 2 test control and 4 scan-in pins. The south
edge carries 137 fill, 84 AR, 14 event and 4 scan-out pins. Free tracks
are counted over the 84.1 um between the bank columns (121.824 um less two
16.72 um macros and their 2.16 um halos) at the M5 pitch of 0.048 um (1,751
tracks), less about 8 of every 112 tracks for the VDD and VSS strap pair
(0.12 um wide at a 5.4 um pitch). At four tracks a pin the south edge needs
about 46 um of the 84.1 um. At the
top, the middle channel holds both the north pins of the south row and the
south pins of the north row, and the top reaches them with M7 over the
slices and vias down to M5 in the channel.

Timing budgets
--------------

Every stage must close at SS (0.63 V, 100 C) with scan flops, clock gates,
5% OCV derates and 35 ps of setup uncertainty. The register-to-register
budget of a stage, for logic and wire before the 5% late derate, is:

==================  =========================================================  ======
path                working (ps)                                               budget
==================  =========================================================  ======
flop to flop        (1176 - 35 - 10 - 40 - 1.05 x 95) / 1.05                   944 ps
flop to macro       (1176 - 35 - 10 - 50 - 1.05 x 95) / 1.05                   935 ps
macro to flop       (1176 - 35 - 10 - 40 - 1.05 x 218) / 1.05                  821 ps
macro to macro      (1176 - 35 - 10 - 50 - 1.05 x 218) / 1.05                  812 ps
==================  =========================================================  ======

Here 95 ps is the clock-to-output and 40 ps the setup of SDFHx1 (RVT, SS,
20 ps slews, about 3 fF), 218 ps and 50 ps are the macro read and setup
times from their typical-only Liberty, and 10 ps is the clock derate on
about 100 ps of clock path that two flops in a slice do not share. At about
40 ps a gate level at SS, a flop-to-flop stage holds some 23 levels.

=====  ==========================================================  ==============  ======
stage  work                                                        estimate (ps)   budget
=====  ==========================================================  ==============  ======
1      hash, queue or bypass, arbiter, wire across the strip       600             944
3      16:1 descriptor mux, partial products to two rows           700             944
4      three-input add to 36 bits, set fold, tag address           600             935
5      tag read, four 29-bit compares, way select, data address    218 + 400       812
6      data read, wire to the middle, bank and replay select       218 + 150       821
7      masks, two sums of eight lengths each                       640             944
8      two 9-bit adds, ARLEN, burst queue, fetch or burst select   640             944
9      route from the slice, receive bypass, 4:1 arbiter, 84-bit   450 + wire      944
       mux
=====  ==========================================================  ==============  ======

Every figure in the estimate column is an estimate. Stages 5 and 6 rest on
the typical-only macro view and are the ones to watch, as is the bank select
behind the longer wires of the doubled data macros and stage 9, where the
route from a north-row slice's south edge shares the cycle with the AR
arbiter.

Partition ports are budgeted at 0.70 ns of outside delay each way. That
leaves 1.176 - 0.035 - 0.70 = 0.441 ns inside the slice between a pin and
its register, enough for a flop and about 60 um of wire. The top side gets
0.70 ns (60% of the period) for a flop, a route of up to 300 um and the
receiving setup. Most boundary paths start and end at a flop, so the
budget is one route either way. Two do not. The slice's AR outputs feed the
top's receive bypass and arbiter in the same cycle, so the top's share
covers that logic as well as the route. ``ar_ready`` enters the slice
unregistered and drives the load enables of the slice's AR output register,
so the slice's share covers the route from the pin and that enable. Event
counts from the south row are registered again in the south strip, because
their 455 um to the north strip is beyond the budget.

Latency
~~~~~~~

===================  =======  ========  =====  ======
path                 planned  measured  bound  margin
===================  =======  ========  =====  ======
hit, at the top      10       10        11     1
fill, at the top     7        7         11     4
hit, at the slice    7                  7      0
fill, at the slice   4                  7      3
===================  =======  ========  =====  ======

Slice figures count from the edge at which the slice input register takes
the transfer to the first edge with ``ar_valid`` at 1. The measured figures
are the testbench's, which also measures 2.000 requests and 2.000 bursts
per cycle on the all-hit workload.

Clock tree
~~~~~~~~~~

Each slice has its own tree from its ``clk`` pin, with an insertion delay of
at most 250 ps at SS. At the top, ``clk`` enters on the north edge at the
middle of the die, above the channel between slices 1 and 2, and feeds two
trees from root buffers beside the pin: one for the top's registers and one
for the eight slice clock pins. Both are built by hand down to short local
nets, on figures that follow from the wires.

The top's farthest registers are at the corners of the south strip, about
285 um down and 270 um along from the pin. No other place on the north edge
is nearer to both corners, so the pin stays where it is. ``hclk`` serves
only the north strip and has a small tree of its own, built by the tree
builder.

Wires and spans
^^^^^^^^^^^^^^^

The figures below come from ``scripts/clock_spans.py``, which reads the
kit's extraction rules (the ones that sign-off's extraction uses) and times
repeated buffer stages on distributed RC lines in OpenSTA. A dense wire
has a neighbour on both sides and full layers above and below, an open one
only the layer below. Trunks in the channels and over the slices, where the
top's extraction sees none of the slices' own wires, are close to open.

=====  ===========  ============  ===========  ===========
layer  R (ohm/um)   C dense,      C dense,     C open
                    default rule  0.072 um     (fF/um)
                    (fF/um)       spacing
=====  ===========  ============  ===========  ===========
M5     19.0         0.263         0.166        0.116
M6     11.9         0.252         0.162        0.134
M7     12.5         0.266         0.182        0.128
=====  ===========  ============  ===========  ===========

The extraction rules hold one width for each layer, so a wider wire
extracts exactly like a minimum one, and double width is not among the
widths that the technology LEF allows (the next legal ones, 0.120 um on M5
and 0.160 um on M6 and M7, need 0.072 um spacing). The trunk rule
(``clock_trunk``) therefore only widens the spacing, to 0.072 um on M5 to
M7, which cuts a dense wire's capacitance by about a third. Trunk nets are
routed on M5 to M7 (``set_routing_layers -clock``), leaf nets on the
signal layers at the default rule.

Each stage drives one BUFx16f input at its far end from a 45 ps input
transition. The longest span within 60 ps at TT, and the stage's delay:

=========  =====================  =====================  ========  ========
driver     M6 span, dense /       M7 span, dense /       delay TT  delay SS
           open (um)              open (um)              (ps)      (ps)
=========  =====================  =====================  ========  ========
BUFx12f    134 / 147              122 / 145              38        44
BUFx16f    136 / 149              124 / 147              41        47
BUFx24     136 / 150              125 / 149              45        52
=========  =====================  =====================  ========  ========

The wire sets the span, so a larger driver gains one or two microns and is
slower. The trunks use BUFx12f at spans of at most about 143 um, at SS 63
to 64 ps at the far end of a full span, within the clock-network limit at
TT. A trunk from the pin to the far corner of the south strip (557 um, M7
down and M6 along) then needs five stages and takes 206 ps at SS on dense
wires, or four and 175 ps on open ones.

Register tree
^^^^^^^^^^^^^

The register tree is an H-tree in each strip:

=======  ===============================  ==========================  =====
level    place                            wire from the level above   count
=======  ===============================  ==========================  =====
root     beside the pin                                               1
middle   middle channel, below the pin    143 um on M7                1
hub      each strip, below the pin        6 um (north), 132 um on M7  4
                                          (south)
quarter  a quarter of the die width       143 um on M6                4
eighth   an eighth of the die width       71 um                       8
tap      a sixteenth, 71 um apart         36 um                       16
cluster  middle of at most 12 leaves      up to about 40 um           75
leaf     middle of at most 20 registers   up to about 30 um           553
=======  ===============================  ==========================  =====

The north strip's hubs hang on the root directly, 6 um away, and the south
strip's reach it through the middle buffer, so the north half gets delay
buffers ahead of its hubs until its taps meet the south ones (six BUFx2 on
the placed top, about 90 ps). Every register then sits eight stages below
the root, behind the same kind of stage at every level, and only the loads
of the clusters and leaves differ.

The leaf level is built first. Most of the top's registers are gated: 119
clock gates hold about 7,000 of its 8,000 registers, up to 138 behind one
gate. The registers are split by location into groups of at most 20 within
30 um. An ungated group gets a leaf buffer (BUFx4) at its middle, and a
gated group gets its own copy of its clock gate (ICGx3, with the same
enable), also at its middle. Each leaf hangs on the tap of its strip
nearest to it, and each tap's leaves are split again into clusters of at
most 12 within 30 um. When the tree builder built the levels above the
leaves (release 1.1), its branches reached them from 345 to 548 ps at SS,
and the delay buffers that evened them out put the registers at 691 ps.

Each cluster buffer then gets delay buffers ahead of it until the
clusters' registers agree to about 15 ps. A delay buffer is added only
where a branch is at least three quarters of a buffer early, because
rounding to the nearest buffer made the latest branch creep up by about
7 ps a pass.

Slice tree
^^^^^^^^^^

The slice tree has five levels below its root: a branch buffer, a pair
buffer halfway between the clock pins of two slices, and one buffer beside
each slice pin. The north row's branch buffers stand halfway from the pin
to their pair, on a buffer beside the pin. The south row's stand in the
middle channel below the pin, 143 um down, and their pairs 133 um along it.
The north row gets delay ahead of its first buffer until its pairs meet the
south ones (three BUFx2 on the placed top), and each slice is then trimmed
to the latest. Delay at one of the two roots finally puts each slice's
registers (its pin plus the mean insertion delay in its timing view, 181 ps
at SS) on the mean of the top's registers. Flat timing across both levels
is the final judge.

The figures of this tree are from the routed top of the build in the run
record "Top rebuilt with the derived clock tree: a clean checkout of
commit 4b9e3de"; release 1.1's from its release run.

==================================  ==============  ================
figure at SS                        release 1.1     this tree
==================================  ==============  ================
root to the farthest register       tree builder    8 stages
register insertion, mean            691.1 ps        407.6 ps
register skew, top's registers      100.5 ps        45.7 ps
register skew, with the slices      not reported    64.8 ps
slice clock pins                    461 to 465 ps   220 to 239 ps
clock cells with the gates          1,370           873
==================================  ==============  ================

Clock slew
^^^^^^^^^^

Every pin of the clock network is held to the registers' 60 ps at TT: tree
buffers, clock gates, the slices' clock pins and the registers. Before the
balances measure anything, the tree stage sizes every clock driver over
50 ps at SS on the placement estimate, which takes clock wires at the trunk
rule's values (12 ohm and 0.17 fF a micron), and a buffer that is already
the largest and drives no register or slice gets a repeater: the loads
beyond half of the farthest load's distance go behind a BUFx16f placed that
far toward their middle, and a port's net gets one beside the port. A
driver must therefore never sit between two loads of equal distance, or
the repeater would land on the driver itself, so every trunk buffer drives
one direction only. The global route stage sizes the drivers again on its
own wires: 60 ps at SS on nets that reach registers or slices, where the
driver sets the slew and TT is about a fifth faster, and 52 ps on the
trunks, whose wires set the slew at every corner alike. The ECO sizes them
on the extracted routes (70 ps). The tree builder's BUFx4 is sized as the
BUFx4f of the sizing list. The ECO's slice balance delays whichever root
is early: the slice root when the slices' registers come before the mean
of the top's registers, the register root when they come after it.

Scan order and hold
^^^^^^^^^^^^^^^^^^^

Release 1.1 placed 7,225 hold buffers, 5,414 of them on scan hops, every
one between two flops on different leaves (``make top-hold-classes``). A
hop between leaves sees the clock derate on the paths that the two flops
do not share, 15 ps of hold skew at FF, while a hop inside one leaf sees
about 1 ps and needs no buffer. The tree stage therefore stitches each of
the top's four chains again once the leaves are built, keeping its flops:
the north strip's leaves from west to east, then the south strip's from
east to west, and each leaf's flops in rows as before. A chain then
changes leaf about 190 times instead of at most every hop. The global
route stage repairs hold with a margin of 8 ps, from the 6.6 ps by which
extraction moved hold at FF from the global route estimate in release 1.1.

Wire RC on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before detailed routing the top is timed on OpenROAD's estimate from the
global routes, which gives every wire of a layer one resistance and one
capacitance per micron. On the routed top of the electrical rebuild (record
"Top: slew at the slices' pins, ECO drift and the threshold swap") we
compared that estimate, made on the repaired global routes, with the
extraction of the same netlist after detailed routing, net by net and on
the 20 worst endpoints (``make top-rc-correlation`` on a routed top).

Summed over all signal nets the platform's values were close (capacitance
1.7% high, resistance 14% high), but the detailed router shortens M2 and
M3 (routed length 0.72 and 0.82 of the global route) and nearly doubles the
vias (1.83 times). The clock nets differ more. The tree's upper nets run in
the channels, where few wires lie beside them, and an M4 trunk of the
register tree extracted at 0.085 fF/um against the 0.189 that the estimate
used. The estimate therefore put the top's register branches 45 to 55 ps
late, while the slice branch, which runs over the slices among dense M6
wires, came out nearly right. That is the hold gap at FF, and half of the
setup gap at SS.

We fitted each layer's values by least squares, extracted net totals
against the estimator's own per-layer share of each net (the estimate made
once for each layer alone at 1 fF/um and 1 kohm/um, and once for the vias
alone), separately for three classes: signal nets, tree nets (clock nets
that drive only other tree cells) and leaf nets (clock nets that reach a
register, a clock gate or a slice).

=====  ===================  ====================  ===================  ==================
layer  signal C (fF/um)     signal R (ohm/um)     tree C (fF/um)       leaf C (fF/um)
=====  ===================  ====================  ===================  ==================
M2     0.1845 to 0.1726     46.2 to 35.2                               0.1292
M3     0.1540 to 0.1324     36.3 to 29.0                               0.1755
M4     0.1894 to 0.2110     20.3 to 22.4          0.1462               0.2014
M5     0.1716 to 0.1411     19.3 to 17.5          0.0888
M6     0.1761 to 0.2122     11.9 to 11.6
M7     0.1470 to 0.1435     12.5 to 12.0
=====  ===================  ====================  ===================  ==================

Vias take 18 ohm a cut. The clock classes take their own resistance where
they have their own capacitance (tree M4 19.0 and M5 19.2, leaf M2 37.8, M3
30.4 and M4 18.4 ohm/um) and the signal values elsewhere, because they
hardly use those layers. The estimator holds one set of values, so each
class is estimated on its own and the three SPEF files are joined and read
back (``estimate_global_routes``). The same comparison on the same top then
reads:

================================  =========================  =========================
figure                            platform values            fitted, by class
================================  =========================  =========================
setup WNS at SS, estimate         +4.8 ps                    +9.0 ps
setup WNS at SS, extraction       -52.1 ps                   -52.1 ps
worst 20 setup endpoints shared   2                          5
hold WNS at FF, estimate          -0.2 ps                    -28.5 ps
hold WNS at FF, extraction        -35.9 ps                   -35.9 ps
worst 20 hold endpoints shared    0                          17
hold, mean change on the 20       -42.0 ps                   -1.6 ps
setup, mean change on the 20      -79.9 ps                   -70.2 ps
================================  =========================  =========================

Hold then lands within 10 ps on that top. On the tops rebuilt with the
fitted values (record "Top: estimate against extraction, hold before
routing, the tree's transitions and the ECO's routing") the hold gap was
11.3 ps with the tree of release 1.0, and 33.2 ps with the smaller sink
clusters and feed buffers, whose slice branch runs over the slices and came
out 28 ps later than the tree class estimates it. Setup does not land. The worst setup paths run
from the slices' AR outputs through the AR merge, over long nets in the
crowded south strip. There the estimate is short by 20 to 30 ps a net: an
M2 and M3 net of 109 um extracts at 22.6 fF where the estimate gives 15.9,
because its neighbours are dense, and on a 51-pin net the routed tree
reaches one sink by a longer branch than the global route did. No value a
layer can hold fixes either. The global route repair therefore keeps 15 ps
of hold margin (the remaining gap and the extraction's few picoseconds) and
20 ps of setup margin, and the ECO takes the setup that the crowded nets
lose.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop within 3% per rail is split as 2.0% for the top and 1.0%
inside a slice, because the drops add. At 0.63 V that is 12.6 mV and
6.3 mV. The slice grid is M1 and M2 rails under M5 straps, which cross the
macros' M4 supply pins. The top grid is M8 and M9 straps with vias down to
the slices' M5 straps and to M5 straps in the strips. The top is fed from
bump sites on M9 at a 50 um pitch for each net, given to sign-off as power
sources. A slice draws 9.0 mW in its macros (4 x 1.5 + 3 x 1.0), 72 mW for
all eight, and its logic power comes from the workload's activity. The top's
drop is estimated at 1.3 to 2.0% against its 2.0% share, which is thin, so
the bumps are modelled as pad areas on the straps.

Test
----

Every flop except the reset synchronizers and the eight asynchronous pin
flops (see Clocks, modes and resets) is a scan flop. Yosys maps to
non-scan flops, and a project script swaps them for SDFH flops and stitches
the chains by location, with no chain crossing a clock. There are 20 chains.
Chains 4c to 4c + 3 (c = 0 to 3) enter slice c in the north row, continue
into slice c + 4 below it and leave at the south edge. Chains 16 to 18 hold
the top's core flops and chain 19 its fabric flops. With 4,432 flops a
slice in the first synthesis, a slice chain is about 2,200 flops long,
about 22 us of shift at 100 MHz. Clock gates are ICGx1 cells in
saury_clock_gate, with SE on ``scan_en``. In the slice they gate the
miss-tracker data buffers and the descriptor copies. In the top they gate
the queue and skid entries, the AR and fill data, the register-file words
and the broadcast register.

Protocol models
---------------

The miss, fill and replay rules are model-checked in Murphi with ``make
model``, which runs outside CI. The message model treats each lookup, fill,
install and replay as one atomic step. The pipeline model follows stages 4
to 6 cycle by cycle with the tag macros, the install slots, the fill wakeup
with its bypass, the miss tracker and the replay queue. Both run at the
smallest size at which requests collide, and both check data (a burst uses
its own request's header, never one older than the last invalidate), replay
order, ownership of entries and ways, the walker cap, and that every request
is served and every entry freed once requests stop. The pipeline model also
checks that the stored LRU bits hold every update in order.

==========  ================================================  =========  ===========  ======
model       size                                              states     rules fired  time
==========  ================================================  =========  ===========  ======
message     one set of 2 ways, 3 headers, 2 entries,          4,316,468  17,700,178   193 s
            replay queue of 3, one rewrite a header
pipeline    one set of 4 ways, 5 headers, 2 entries,          442,620    638,322      20 s
            replay queue of 3
==========  ================================================  =========  ===========  ======

The times are for one thread. Both models report no error. In both the
walker may hold one of the two entries.

The models forced these rules, each described above where it belongs, and
each counterexample has a bench case:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - rule
     - bench run
   * - an entry keeps matching after its install until it is freed
     - ``+test=miss_replay``
   * - a walker entry can hold waiting requests and is freed on its count like any other
     - ``+test=fill_errors``
   * - entries in use at an invalidate are stale and never install
     - ``+test=commit_traffic``
   * - the walker counts a request taken in the same cycle
     - ``+test=full_tracker``
   * - install slots are back to back, with tags and data written in separate cycles
     - ``+test=miss_replay``
   * - the row written to tag macro 1 is forwarded to stage 5, including an install's read slot
     - ``+test=miss_replay``
   * - an entry is freed on its count after the cycle's appends and replays
     - ``+test=fill_errors``
   * - a lookup in the cycle of an error fill can still join the entry, and its request is dropped
     - ``+test=fill_errors``

The message model leaves out the pipeline timing, the acceptance rule over
lookups in flight (a request there needs one free entry and one free slot),
the AR and fill handshakes, the event counts, and descriptors and drop rules
other than failed entries. An error response and a bad length are one event
there. The pipeline model treats stages 2 and 3 as one register and stages
7 and 8 as a check of the burst, and its AR port always accepts. It leaves
out ``ar_ready`` stalls, the boundary skid buffers, descriptors and drop
rules, the invalidate and the event counts. It has one set, so the same-set
forwarding is always taken, and it checks no fairness between hits and
replays, so the hold of demand lookups for a waiting replay rests on the
bench alone. The bench and the reference model cover what the models leave
out.

RTL freeze
----------

The RTL of both levels is frozen at commit d3ac61a. It was frozen after
the first full pass through the back end, the second plan review and the
sign-off runs of the slice, with 100% of lines and branches covered in the
slice and 98.9% at the top. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here with it.

Changes since the freeze:

=========  ==========================================  ==================================
commit     change                                      reason
=========  ==========================================  ==================================
d459248    ``cfg_hreadyout`` set directly by           the AMBA AHB-Lite protocol
           ``hresetn``, so that it is 1 through        specification (reset section): a
           every reset, power-up included              slave drives HREADYOUT high while
                                                       HRESETn is asserted; it read 0 for
                                                       up to three ``hclk`` edges at
                                                       power-up
47f4d90    ``req*_ready``, ``fill*_ready``,             the requirements (no port
           ``m*_arvalid`` and ``cfg_hresp`` cleared     accepts a transfer while the
           asynchronously by the synchronized reset     logic behind it is in reset): the
                                                       flops took the reset
                                                       synchronously, so they read 1 at
                                                       the first edge after ``rst_n``
                                                       fell and could go metastable
                                                       (bench ``core_reset_fall``)
=========  ==========================================  ==================================

Estimates
---------

These figures are estimates until measured: the placed cell counts and
utilization (from placement, before clock tree, routing and hold fixing),
the strip heights, the hold-buffer area, the chain length after stitching,
the stage delays, the 40 ps per gate level, every figure that uses the
macro timing (typical-only Liberty), the wire delay over 300 um, the
non-common clock path of 100 ps, and the top's IR drop. The cell counts,
cell areas and flop counts are from the first synthesis. The slice outline
is fixed, and the top's follows from it and from the top's logic area.
