Release run: both levels from a fresh checkout
==============================================

Superseded by release 1.1 (runs/17_release_1_1.rst).

The machine's build folder was empty at the start of this run, so both
levels were built again from the committed files, in a fresh clone with
its own empty build folder under ``/var/cache``. Before the top reached
global routing, four changes went into the flow, each at a cause read in
the last build (runs/12_top_closure.rst).

Flow changes
------------

Clock drivers sized before routing
    The last routed top had 61 clock pins over the 60 ps limit at TT, and
    the ECO that resized 99 drivers after routing moved branches by up to
    25 ps, which its own repair could not see, and cost a second full
    detailed route. The global route stage (``flow/top/grt.tcl``) now
    resizes every cell that drives a clock pin at over 60 ps at SS on the
    global routes, legalizes and routes again. Sized inside the repair
    stage's incremental routing, the swaps stopped ``repair_design`` on
    EST-0104 (inconsistent parasitics state); routed again in that session,
    the incremental start stopped on GRT-0232.

    On this run the stage resized 213 drivers and reported 15 still over
    60 ps. That count was wrong: a swap drops the estimated parasitics of
    the swapped cell's nets, so from the second round on the loop read
    slews without wires. Estimated afresh on the same ``5_1_grt``, 36
    drivers were over 60 ps at SS, up to 217 ps at ``clock_pair_2/A``. The
    leaf cells had been enlarged, and the tree builder's leaf-level buffers
    (``clkbuf_leaf_*``, 30 loads each within 60 um) could no longer drive
    them. See the routed figures below.

Slew margin on the global routes
    ``repair_design`` on the global routes now keeps 30% of the slew limit
    in hand (20% before), since 81 pins of the last routed top (scan enable
    trees of the crossbar's queues) came out over 0.32 ns at SS.

One ECO round that routes every net again
    In the last two builds the ECO's incremental detailed route stopped on
    DRT-1231 (a pin without an access point) in five attempts out of five,
    each time at a pin of a net that the repair had not touched. The ECO is
    now one round (``7_eco``: clock drivers over 70 ps at SS, slice
    balance, functional repair with 12 ps of hold margin, and the shift
    mode's reset removal) that destroys every signal wire and routes the
    whole top again from the global routes.

Own checks beside the top's sign-off
    ``make signoff`` now runs the own checks that read only the databases
    (layout, cell shares, clock report, four-state simulation, scan shift)
    beside the top's sign-off run, and those that read its output (flat
    timing, withdrawn shape, IR at the landings) after it.

The run
-------

A fresh clone of the repository with an empty build folder under
``/var/cache``. The slice's stages were built first with ``make
slice-final slice-views slice-reports`` on commit 82fe107, and the top's
synthesis with ``make top-synth``, while the flow changes above were
written; no input of those stages changed after (their content stamps
held). ``make signoff`` then ran on commit daf77f2, stopped at the top's
global route repair on EST-0104 (the sizing inside the incremental
routing), and ran again on commit c6482d3 from the global route stage
on. Stages, threads and wall times (``build/times.txt``):

===================================  ========  =======  =========================
stage                                threads   time     own timing, setup SS / hold FF
===================================  ========  =======  =========================
slice synthesis to ``6_final``       8         44 min   as the slice's record
slice views and reports              8         5 min
top synthesis, floorplan             1, 4      1 min
top placement                        4         262 s
top clock trees                      12        438 s    +16.9 / +6.3 ps
shift-mode hold                      12        30 s     +8.2 ps (shift, FF)
global route, clock drivers sized    12        183 s    -46.9 / -16.2 ps before sizing
global route repair                  12        176 s    +7.5 / +2.5 ps, overflow 0
detailed route                       12        2,960 s  0 markers
final (fill, extraction)             12        179 s    -24.7 / -19.3 ps
ECO, routed again                    12        3,493 s  +10.6 / +3.6 ps, 0 markers
===================================  ========  =======  =========================

The ECO resized 11 clock drivers (23 still over 70 ps at SS, all BUFx16f
already), repaired 150 slew violations, and inserted 2,442 hold buffers
for its 12 ps margin at FF; 5,053 nets changed, and all 36,011 signal
nets were routed again.

``make signoff`` ended at 16:08 UTC with status 2, because the top's
sign-off failed (below); the slice's sign-off, every own check and the
hand-off passed. From the clone to the hand-off took 5 hours 3 minutes,
of which 23 minutes went to the first attempt's placement and tree stages
(kept) and its stop, and 55 minutes to the slice's stages before ``make
signoff``; the final attempt ran from 12:53 to 16:08 UTC.

Own checks, all ran and pass (``build/checks/summary.txt``):

======================  ======================================================
check                   result
======================  ======================================================
slice-layout-checks     floorplan and placement targets, both modes
cell-shares             SLVT 3.8% of the top's standard cells (at most 35%)
clock-report            top clk at SS: mean 416.0 ps, skew 76.7 ps
xcheck                  four-state simulation
scan-shift              slice 4 chains, 1,364 shifts; top 20 chains, 2,931
check-withdrawn-all     116 files, no reference to fakeram_256x128
flat-timing             SS func setup +10.6 ps, hold +23.2 ps; FF hold -1.7 ps
ir-landings             1.92% (VDD) and 1.52% (VSS) at the slices' landings
======================  ======================================================

Flat timing's five hold misses at FF (TNS -4.9 ps) run from
``g_slice[4]``'s ``ar_addr[27]``, ``ar_user[11]`` and three other AR
outputs into ``u_ar_merge0``'s receive queue for slice 2, captured 50 ps
after the slice's launch. The ECO kept 12 ps of hold margin on the views;
the last build's miss there was -10.7 ps.

The hand-off (``make handoff``) wrote every view into ``build/handoff``,
its manifest naming commit 0e4290f, ``7_eco`` and the slice's ``6_final``.

Sign-off
--------

The slice's run inside ``make signoff`` gave SIGNOFF PASS (29 checks), and
its release run, ``signoff run signoff/saury_slice.toml --release -j 3``
(34 minutes beside the top's routing), gave SIGNOFF PASS with the release
bars. Its figures equal the slice's record of commit 9464157 to the last
digit: setup +30.5 ps at SS, hold +7.5 ps at FF, 37.8 mW, IR 0.68% (VSS).

The top's run inside ``make signoff`` (``-j 12``, 55 minutes) gave SIGNOFF
FAIL with 25 checks passing. Slack and clocks passed every item and failed
only on their pending rows, which had nothing left under them, and record
failed because the figures had moved from the last build's record (setup
+10.6 against -31.3 ps, cell area 5,770 against 5,502 um2). With the two
rows removed (commit 0e4290f), ``signoff run signoff/saury_top.toml
--record --out build/signoff/saury_top_recorded -j 12`` (54 minutes)
wrote the record; its figures equal the first run's, the RTL simulation's
time aside:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed, 1304 s
          fail slew/func/SS: 2 pins over; worst _23759_/Y 0.3264 ns (at most 0.32),
               _23764_/Y 0.3259 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 1308 s
    PASS  clocks       16 of 16 items passed, 2121 s
    OPEN  ir           0 of 2 items passed, 2294 s
          fail drop/VDD: 2.9019 % (at most 2);  fail drop/VSS: 3.7874 % (at most 2)
    PASS  drc          3 of 3 items passed, 3202 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN saury_top (not signed off): 27 passed; open: ir, electrical;
          not applicable: frozen, antenna, rebuilt, faults, record

===================================  ==================  ==================
top, full sign-off                   last build          release run
                                     (6_final)           (7_eco)
===================================  ==================  ==================
setup WNS at SS, func                -31.3 ps            +10.6 ps
setup TNS at SS                      -0.349 ns           0
hold WNS at FF, func and shift       -6.3 ps             +2.6 ps
reset removal at FF, shift           +17.9 ps            +17.6 ps
register skew at SS                  77.9 ps             76.7 ps
register clock mean at SS            436.9 ps            416.0 ps
port skew at SS                      26.6 ps             32.6 ps
clock-pin slew at TT                 64.5 ps (61 over)   45.5 ps (0 over)
slew over 0.32 ns at SS              81 pins             2 pins
power at TT                          307.7 mW            307.6 mW
placed cells, utilization            32,200, 76.7%       34,667, 76.9%
DRC stock-rule markers               123,338             124,386
===================================  ==================  ==================

The two slew pins are INVx5 cells (``_23759_``, ``_23764_``) that drive
``half_fill_data[190]`` and ``[185]`` across the die to four slices' fill
inputs and a register: 0.3264 and 0.3259 ns at SS. The ECO's slew repair
ran on the final stage's extraction, and the nets were routed again after
it. The IR drop is the 'tool:' row of the last builds, tried again with
signoff 1.6d: 2.90% (VDD) and 3.79% (VSS) to the hundredth.

Clock-driver sizing, read again
-------------------------------

The sizing loop on the global routes read slews without wires from its
second round on (above), and a check of every clock-network pin of
``6_final`` at TT, written for this record (not part of the flow), found
390 pins over 60 ps, up to 220 ps, at the inputs of tree buffers and
clock gates. Sign-off's clock-slew limit applies to the registers' clock
pins, and there the release run reads 45.5 ps at TT with none over; the
last build, sized only by the ECO, read 64.5 ps with 61 over. The loop is
kept as it ran. Tried on the same ``4_1_shift`` with the parasitics
estimated again after each round, it resized 230 drivers and left 33 over
60 ps at SS, all at the largest size, most of them the tree builder's
leaf-level buffers (30 loads within 60 um); with clusters of 20 loads the
tree stage's insertion delay rose by about 55 ps, setup at the global
route fell to -74.6 ps, and 21 drivers stayed over. Neither was taken into
the flow.
