First routed top
================

The top was carried from placement to GDS for the first time, on the views
of the routed slice (``make top-final TOP_THREADS=8`` on the flow of commit 7b5eb6c). Two
changes got it there: taller strips and a repair stage on the global
routes. An ECO stage on the routed database, which clears the last router
markers and balances the slices' clock against the top's again, is written
but has not finished a run.

Floorplan
---------

Global routing of the placed top on the old floorplan (strips of 7.83 um
south and 15.93 um north on a 538.380 um die) left 864 overflows: 293 in the
south strip, 209 in the north strip and the rest over the slices on M6,
mostly where the M5-to-M8 supply vias over the slices' straps cut M6. Each
strip carries buses along the die, the AR merges and fill returns in the
south and the request and configuration broadcasts in the north. The
floorplan now gives each strip at least 20 um::

    floorplan: die 570.780 x 285.390 um, core 568.620 x 283.230 um
    floorplan: north strip 19.980 um, south strip 19.980 um, logic 4557 um2 in 31051 um2

The same placed-top trial on this floorplan left 15 overflows. Both trials
ran on the placed slice's views, with no clock tree; the 864 and 15 come
from those trials, not from a committed stage.

Clock tree and shift mode
-------------------------

``cts.tcl`` is unchanged. Before repair the worst setup path ended at a
request queue's clock-gate enable (-129.4 ps at SS). After repair::

    cts: ss setup WNS -20.9 TNS -69.5, hold WNS 1.5 TNS 0.0 ps
    cts: ff setup WNS 378.5 TNS 0.0, hold WNS -3.6 TNS -3.6 ps

The slice clock pins were at 332.4 to 338.2 ps at SS and the top's register
groups at 511.5 to 527.8 ps, with the slices' registers 4.7 ps after the
top's mean.

A new stage (``shift_hold.tcl``) repairs hold against the shift constraints
at FF, where test mode gives the raw reset ports to the tester and their
removal checks at the synchronizers count::

    shift hold at FF before repair: WNS -70.8 ps
    [INFO RSZ-0032] Inserted 11 hold buffers.
    shift hold at FF after repair: WNS 8.0 ps

A first version put a generated clock on each clock gate's output, as the
shift reports did. Those clocks lost the latency up to the gate, so 2,880
scan paths showed hold misses of up to 330 ps that do not exist, and the
stage inserted 2,436 buffers. That database was thrown away. The stage and
the shift reports now leave the registers behind the gates untimed, and
sign-off and the flat timing script time them.

Global route and repair
-----------------------

``grt.tcl`` routes, and ``grt_repair.tcl`` repairs setup and hold on the
global routes with the incremental router::

    global route: ss setup WNS -55.3 TNS -2289.4, hold WNS -3.6 TNS -3.6 ps
    global route: ff setup WNS 344.6 TNS 0.0, hold WNS -7.2 TNS -42.3 ps
    global route, repaired: ss setup WNS -10.4 TNS -33.8, hold WNS 12.1 TNS 0.0 ps
    global route, repaired: ff setup WNS 344.6 TNS 0.0, hold WNS 5.0 TNS 0.0 ps

99 overflows were left, 89 of them along the north edge of the north strip,
where the placer packs the configuration and crossbar logic into the middle
third of the strip (see the placed picture).

Detailed route
--------------

The router took 2 h 4 min on 8 threads and went through all 64 passes::

    [INFO DRT-0199]   Number of violations = 18413.   (first pass)
    [INFO DRT-0199]   Number of violations = 3789.
    [INFO DRT-0199]   Number of violations = 5.       (last pass)

All five markers are M5 spacing or shorts at the north pins of the south
row's slices. The top's M5 straps in the middle channel stop 96 nm above
those pins, and where a pin lies under a strap's end the router can neither
leave it upwards on M5 nor land a via on its 84 nm. 43 pins of the south row
lie within 0.5 um of a strap end.

The flow's own extraction of the routed top (``finish.tcl``) showed the
clock balance gone::

    final: ss setup WNS -64.3 TNS -1132.5, hold WNS -50.3 TNS -4246.5 ps
    final: ff setup WNS 378.3 TNS 0.0, hold WNS -50.0 TNS -10305.8 ps

Routed and extracted, the slice clock pins arrive at 226.7 to 243.5 ps at
SS, about 100 ps earlier than the tree stage estimated, and the top's
registers about 80 ps later. The worst hold paths run from a slice's
``ar_*`` outputs into the AR merges' receive queues.

ECO
---

``eco.tcl`` runs on the routed database. It cuts back the 13 strap ends that
sit over slice pins (82 vias with them), delays the slice tree's root until
the slices' registers meet the top's mean on the extracted parasitics,
repairs setup and hold, and routes the touched nets again. Its first run
reached the router::

    eco: slice registers -95.2 ps after the top's registers
    eco: slice registers -10.6 ps after the top's registers
    eco: slice registers 3.8 ps after the top's registers, 7 delay buffers
    eco, slices balanced: ss setup WNS -64.3 TNS -2907.3, hold WNS 2.4 TNS 0.0 ps
    eco, slices balanced: ff setup WNS 378.3 TNS 0.0, hold WNS -11.7 TNS -339.8 ps
    [INFO RSZ-0051] Resized 61 instances: 12 up, 0 up match, 0 down, 49 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 578 nets rewired

An earlier attempt extracted parasitics in the ECO session itself. That
drops the router's patches, and the router then counted 656,668 markers at
30% of its first pass; the stage now reads the final stage's SPEF. The run
above left 1,660 markers after its first pass and 0 at the end
(``Number of violations = 0``), and wrote its DEF and netlist. The
script was edited while it ran, OpenROAD read the changed lines, and the
stage stopped with an error after writing, so make deleted its database.
The edits are two changes that have not run yet: electrical repair ahead of
timing repair, and renaming the 15 nets that carry a clock buffer's own
name. ``make top-eco`` has to run again.

The ECO's DEF was read back into a database, the 15 nets renamed, and
sign-off's timing checks run on it (``--only
corners,parasitics,slack,clocks,electrical -D top_final=7_eco_recovered``).
The parasitics now pass. The balance moved the misses rather than curing
them::

    fail setup/func/SS: -0.11258 ns, g_slice[2].u_slice/ar_valid to m1_aruser[11]$_DFF_P_/D; 584 of 18831 endpoints miss
    fail hold/func/FF: -0.064317 ns, scan_in[13] to g_slice[3].u_slice/scan_in[1]; 399 of 18826 endpoints miss
    fail slew/func/SS: 566 pins over; worst _34367_/A 0.563 ns (at most 0.32)

With the slices 100 ps later, the slices' AR outputs lose setup into the
AR output registers, and the scan inputs lose hold into the slices. A whole
balance cannot serve both directions at once; the next ECO has to balance
only part of the way and repair hold on the scan and AR paths and setup on
the AR merges.

Sign-off on 6_final
-------------------

``signoff run signoff/saury_top.toml -D top_final=6_final`` ran on the
routed top before the ECO, with ``signoff/pending`` emptied so that every
miss shows. By the time of this record::

    PASS  lock, size, design, bench, placement, coverage, mutants, grid, lvs,
          macros, corners, exceptions, constrained, sdc
    N/A   antenna (the kit has no antenna rules), rebuilt, frozen
    ERROR rtl, structure, crossings, equiv, gatesim, power, ir
    FAIL  electrical, parasitics, slack, clocks

    fail setup/func/SS: -0.064315 ns, u_ingress0.u_skid.arrive_data[46]$_DFF_P_/QN
         to slice_req_data[594]$_DFF_P_/D; 62 of 18831 endpoints miss
    fail hold/func/FF: -0.050014 ns, g_slice[4].u_slice/ar_addr[3]
         to u_ar_merge0.g_slice[2].u_receive.u_queue.tail[45]$_DFF_P_/D; 497 of 18826 endpoints miss
    fail slew/func/SS: 570 pins over; worst _34367_/A 0.5623 ns (at most 0.32)
    fail slew/func/TT: 82.054 ps (at most 60), u_counters.strip_events[48]$_SDFF_PN0_/CLK; 101 of 8166 pins over
    fail SS: 15 of 37453 loaded nets have no or partial parasitics: clock_slices_root, clock_hub_north, ...

The errors all come from one cause: the tree stages name each buffer of the
slices' clock tree and its output net alike (``clock_hub_north`` and 14
more), and Yosys stops on a netlist with a cell and a wire of the same
name. The same 15 nets lose their parasitics. The ECO stage now renames
them. Routing, DRC, levels, goals and record had not finished when this
record was written. The slice's own run, repeated on the clean rebuild of
this session, gave ``SIGNOFF PASS saury_slice: 28 passed`` with the same
figures as its record (setup +30.5 ps at SS, hold +7.5 ps at FF).

A trial not taken
-----------------

A placement with a global placement density of 0.5 in place of 0.7 spread
the north strip's logic: +14.3 ps of setup at SS after the tree, 41
overflows and +6.5 ps at SS after the global-route repair, and 14,379
markers after the first detailed pass. It was stopped for time and is not
in the flow.
