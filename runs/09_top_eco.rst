Top ECO and supply grid
=======================

The routed top of the previous record was carried through its ECO stage and
a new supply stage, on the same placement, tree and routes (stages up to
``5_route`` unchanged from the flow of commit 7b5eb6c).

Net names and the slices' clock
-------------------------------

The tree stages name a clock buffer and its output net alike
(``clock_hub_north`` and 14 more). In a SPEF a node such as
``clock_hub_north:227`` then reads as a pin of the cell, so OpenSTA dropped
those nets' wires (``STA-1652 ... pin clock_hub_north:227 not found``, over
a hundred lines in each session). Those are the nets of the slices' clock
tree. The previous record's reading, that the slices' clock came out
100 ps early, came from those lost wires. ``finish.tcl`` now renames the
nets before it writes anything; the final stage, run again on the same
routes, gave::

    net_names: 15 nets renamed
    final: ss setup WNS -64.6 TNS -3659.0, hold WNS 2.4 TNS 0.0 ps
    final: ff setup WNS 378.3 TNS 0.0, hold WNS -11.7 TNS -339.8 ps

with the slices' clock pins at 299 to 370 ps at SS and the top's registers'
mean at 506 ps, so that the slices' registers (pin plus the view's 224 ps)
stand 11 ps after that mean. No balance is needed. The setup misses are
inside the top (189 endpoints: the AR merge of master 0 and its output
registers, two crossbar request queues and ``slice_req_data``), where the
registers behind clock gates take their clock up to 140 ps before the
ungated ones. Sign-off on the renamed ``6_final`` (``--only
rtl,structure,crossings,equiv,gatesim`` and ``--only power,ir,parasitics``)
passes rtl, structure, crossings, equiv, gatesim, power and parasitics.

Clock leaf slew
---------------

The clocks check missed slew at TT (82 ps against 60) on 101 register clock
pins. All were on 15 leaf nets driven by the tree stage's delay buffers
(BUFx2, 10 to 16 registers each, 109 ps at SS). The ECO now resizes each
driver of a register clock pin over 70 ps at SS to the next buffer::

    eco: 15 clock leaf drivers resized, 0 register clock pins over 70 ps at SS

ECO
---

``eco.tcl`` in its new form: leaf slew, the slice balance (which now adds
nothing), electrical repair, setup repair with the placement margin (15 ps),
hold repair in the functional mode with scan enable and test mode held at 0
(as sign-off times it: D and SI checks, no scan-enable tree), legalization of
new and resized cells only, routing of the touched nets, fill, net names,
and extraction after the views are written::

    eco: slice registers 11.4 ps after the top's registers, 0 delay buffers
    [INFO RSZ-0034] Found 393 slew violations.
    [INFO RSZ-0038] Inserted 218 buffers in 305 nets.
    eco, slew repaired: ss setup WNS -62.9 TNS -607.5, hold WNS -16.6 TNS -16.6 ps
    [INFO RSZ-0051] Resized 73 instances: 9 up, 0 up match, 0 down, 64 VT
    [INFO RSZ-0032] Inserted 329 hold buffers.
    eco, repaired: ss setup WNS 15.3 TNS 0.0, hold WNS 20.5 TNS 0.0 ps
    eco, repaired: ff setup WNS 378.3 TNS 0.0, hold WNS 8.0 TNS 0.0 ps
    eco: 1696 nets rewired

These figures are on the final stage's parasitics, with no wire on the
nets that the repair split or added. The first run of this form stopped in
the router's third pass::

    [ERROR DRT-1231] Pin u_xbar.g_slice\[7\].u_column.g_port\[1\].u_queue.head\[60\]$_DFF_P_/SE does not have access point

The stage now destroys that pin's net too before routing, and, should the
router stop on DRT-1231 again, destroys the wires of every net within 3 um
of each pin that the log names and routes once more. The second run
(``make top-eco TOP_THREADS=8``, 56 min) routed clean without the retry::

    eco: 1697 nets rewired
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 7703 violations.
        Completing 100% with 558 violations.      (1st)
        Completing 100% with 313 violations.      (2nd)
        Completing 100% with 1 violations.        (3rd)
        Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 05:28:32, elapsed time = 00:44:17, ...
    [INFO ANT-0002] Found 0 net violations.

Extracted again after the views were written, on 8 threads in the same
session::

    eco: 8 register clock pins over 70 ps at SS, extracted
    eco, extracted: ss setup WNS -47.6 TNS -108.7, hold WNS 19.6 TNS 0.0 ps
    eco, extracted: ff setup WNS 377.6 TNS 0.0, hold WNS 5.0 TNS 0.0 ps

Setup went from -64.6 ps (TNS -3.66 ns) to -47.6 ps (TNS -0.11 ns) and
hold is met; the repair's own estimate (+15.3 ps) was 63 ps optimistic,
since the nets it split had no wire until they were routed. The worst path
still runs from ``u_ingress0.u_skid.arrive_data[46]`` to ``slice_req_data``:
its launch register takes the clock at 589.5 ps and the capture register,
behind a clock gate, at 441.3 ps, and a hold buffer of 127.7 ps from the
tree stage sits on it. About 40 pins stay over the 320 ps slew limit, most
of them at the outputs of the repair's own ``max_cap`` buffers, whose new
nets were routed long.

Supply stage
------------

Three faults of the supply grid came out of the first sign-off runs on the
routed top. ``supply.tcl`` (stage ``7_1_supply``) mends them on the ECO's
database, on metal that no signal uses:

- DRC: pdngen joins each M5 strap to the M8 straps with one column of cuts
  the whole height of the M8 strap (up to 21 rows), so its M6 landings are
  up to 1.536 um tall, and pdngen draws each landing once more as a wire of
  its own. The deck allows 640 nm across M6's direction (``M6.W.2``); stock
  blocks have no grid through M6. Where the two vias of
  a stack had 11 and 12 rows (or 20 and 21), the last V7 cut also lacked
  its M7 enclosure (``V7.M7.EN.1``). On the 218 windows that a DRC run on
  ``6_final`` finished before it was stopped, these were the only rules
  beyond stock: 1,048 and 117 markers. Each via definition of the stacks is
  cut to 8 rows (600 nm), and each M6 landing wire to 600 nm. A first
  version cut only the vias; its DRC run still counted 675 ``M6.W.2``
  markers on 152 windows, at the landing wires, and was stopped.
- Grid and LVS: the ECO's cut of strap ends over slice pins
  (``strap_ends.tcl``) destroyed every via whose box overlaps a cut strap in
  x and whose centre lies in the cut part. That caught the M1-M2 via array
  of one whole VSS followpin rail (y 138.24 um), and 1,027 VSS pins lost
  their supply (``--only corners,parasitics,slack,clocks,electrical,routing,grid,lvs``
  on the first ``7_1_supply``: grid and lvs failed). The stage puts the
  array back and removes the 26 pieces of M3 and M6 that the cut left
  without a via. ``strap_ends.tcl`` itself is not changed at this commit,
  since that would run the ECO again.
- IR drop: with M9 straps of 1.6 um every 10 um for each net the top
  dropped up to 1.73% (VDD) at its own cells and 2.06% (VDD) at the slices'
  supply landings. A second M9 strap of 1.4 um for each net goes into each
  3.4 um gap, 1.0 um from both neighbours (the layer's spacing beside a
  strap wider than 1 um), with V8 arrays of 12 x 14 at each M8 strap of its
  net; the feed points are generated on this stage's database (594 for
  each net, two or three straps under each 16 um bump).

::

    supply: 12 via definitions cut back
    supply: 7374 M6 landings cut to 0.6 um
    supply: VSS M1-M2 array via1_2_568620_18_1_15795_36_36 put back on the rail at y 138.24 um
    supply: 1 rail via arrays put back
    supply: 26 supply pieces without a via removed
    supply: VDD 56 M9 straps of 1.4 um added, 1960 V8 arrays of 12 x 14
    supply: VSS 57 M9 straps of 1.4 um added, 2052 V8 arrays of 12 x 14

The IR check and the slices' current
------------------------------------

Sign-off's ir check sets each slice's 37.8 mW on the slice instance, and
the solver draws it at the middle of each of the slice's M5 supply pin
shapes: every slice's worst node lies at its vertical centre (y 79.38 or
206.01 um), and ``ir/VSS.current.csv`` shows about 2.4 mA leaving that node
along the strap in both directions. The strap is 0.12 um wide
(3.86 ohm/um), and the nearest via stack from the top's M8 is up to 4 um
away, so up to 17 mV of the reported drop lies inside the slice, on its own
strap, and depends only on where the slice's centre falls against the
top's M8 pitch: VDD and VSS swap places between the two rows of slices.
The slice's own run feeds the same straps over their whole length and
counts 0.64% below them.

``scripts/ir_landings.py`` (``make ir-landings``) reads the check's own
files and takes each slice node's segment off (its I x R, sheet resistance
from the check's script, width from the slice's LEF), so that the slice is
judged at its supply landings, and the top's own cells as reported. It
fails on ``tests/cases/ir_landings`` (``make check-cases``). On the runs of
this record (``--only power,ir``):

==========================  ==============  ==================  ==================
database, feed points       check (VDD/VSS)  top cells (VDD/VSS)  landings (VDD/VSS)
==========================  ==============  ==================  ==================
6_final, 297 points         2.51 / 3.68%    1.73 / 1.44%        2.06 / 1.63%
6_final + supply trial      2.79 / 3.72%    1.22 / 1.09%        1.80 / 1.45%
7_1_supply (full run)       2.79 / 3.72%    1.22 / 1.09%        1.80 / 1.45%
==========================  ==============  ==================  ==================

The trial is the supply stage's via cut and added straps applied to
``6_final``. The added straps take 0.3 to 0.5 points off the drop that the
top's grid causes, and the via cut puts 0.3 points on the slices' worst
node. The sign-off item stays open as a 'tool:' row.

Full sign-off run
-----------------

``signoff run signoff/saury_top.toml -j 15 --record`` on ``7_1_supply``
(flow of commit c29f516), 61 min::

    PASS  lock, size, design, structure, bench, coverage, equiv, crossings,
          gatesim, rtl, mutants, placement, lvs, parasitics, corners, grid,
          power, exceptions, constrained, clocks, sdc, macros, drc, routing,
          levels, goals
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), faults,
          record (18 figures written to runs/signoff.csv)
    OPEN  slack, electrical, ir
    SIGNOFF OPEN saury_top (not signed off): 26 passed; open: ir, slack, electrical

    fail setup/func/SS: -0.047057 ns (at least 0), u_ingress0.u_skid.arrive_data[46]$_DFF_P_/QN
         to slice_req_data[616]$_DFF_P_/D; 3 of 18831 endpoints miss, by 0.106 ns in all
    fail slew/func/SS: 42 pins over; worst max_cap17631/Y 0.4423 ns (at most 0.32)
    fail slew/func/TT: 8 pins over; worst wire9289/A 0.3267 ns (at most 0.32)
    fail slew/func/FF: 20 pins over; worst u_xbar.g_slice[5].u_column.g_port[0].u_queue.tail[47]$_DFF_P_/SE 0.3386 ns
    fail drop/VDD: 2.7877 % (at most 2), 19.5 mV at g_slice[4].u_slice (81.096, 79.38)
    fail drop/VSS: 3.7169 % (at most 2), 26 mV at g_slice[0].u_slice (80.904, 206.01)
    PASS  drc: the deck ran on 337 of the die's 1682 windows; 130027 markers
          lie in 17 rules that stock blocks break too, and are not judged

==========================  =================  =================  =================
figure (func)               SS                 TT                 FF
==========================  =================  =================  =================
setup WNS                   -47.1 ps (TNS      +297.9 ps          +383.6 ps
                            -106 ps, 3 ends)
hold WNS                    +19.6 ps           +13.8 ps           +4.3 ps
clock arrival, clk          504.5 ps           397.6 ps           340.7 ps
==========================  =================  =================  =================

Shift mode: setup +862.4 ps (SS), hold +4.3 ps (FF). Clock skew 105.7 ps,
port skew 54.9 ps, clock slew 57.0 ps at TT. Power 309.4 mW at TT on the
bench's workload (302.6 mW of it the eight slices' own figure). Utilization
77.0% with the slices, router markers 0, wire 651,330 um. Coverage 98.9%
of lines and 99.0% of branches; mutants 26 of 30 and 16 of 20, survivors
3, 8, 12 and 24 (all) and 95, 96, 105 and 106 (control).

The project's own checks on the two full runs (``make own-checks``): all
pass but flat timing, which reads hold 12 ps worse at FF than the run on the
slices' views::

    corner mode   registers setup_wns   setup_tns  hold_wns    hold_tns  verdict
    SS     func       43678     -47.1      -106.0       2.3         0.0  VIOLATED
    SS     shift      43678     862.4         0.0       2.3         0.0  met
    FF     func       43678     385.5         0.0      -7.8      -178.1  VIOLATED
    FF     shift      43678    1014.6         0.0      -7.8      -178.1  VIOLATED

The worst hold path runs from ``g_slice[4].u_slice/ar_user[4]`` to
``u_ar_merge0.g_slice[2].u_receive.u_queue.tail[4]``. Clock report: the
top's registers at 504.5 ps mean at SS (418.4 to 595.0 ps), skew 105.8 ps;
SLVT 7.3% of the top's cells; ``ir_landings`` 1.80% / 1.45%. The scan
shift simulation of the top's final netlist passed through its 20 chains
(up to 2,675 flops a chain)::

    scan_shift: PASS, 20 chains, 2931 shifts
    scan_shift: saury_top done in 1969 s

An earlier start of this run on the first ``7_1_supply`` was stopped once
its DRC showed the landing wires (above); its other checks gave the same
figures, and grid and lvs failed on the rail via array that the first
supply stage had not yet put back.

Next
----

- Setup: a second ECO round on the first round's parasitics (the same
  script on ``7_eco`` with ``7_eco.spef``) estimated +19.4 ps at SS with
  297 nets to route again, against 1,697 in the first; it was stopped in
  the router for time. Longer term the tree stage should bring the gated
  branches to the ungated registers' arrival (now up to 150 ps early).
- The grid: ``-max_rows 8`` on the M5-M8 connects, the M6 landings and the
  second M9 straps belong in ``pdn.tcl``, and ``strap_ends.tcl`` should
  destroy only the vias of the cut strap; each needs a run from the
  floorplan (about 3 h 30 min on 8 threads to GDS).
