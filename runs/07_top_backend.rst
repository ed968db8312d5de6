Top clock tree and first routing attempts
=========================================

The top was placed again on the frozen RTL and on the views of the routed
slice (``make top-place``: 27,928 cells, setup +25 ps at SS with ideal
clocks, die 538.380 x 269.190 um, since the die follows the logic area and
the netlist lost 503 cells). It was carried through the clock tree with
``flow/top/cts.tcl`` and then stopped in detailed routing.

Clock tree
----------

The tree builder first balanced the slice clock pins against the slices'
own insertion delay and put in 4,637 delay buffers. The slice clock pins
are now taken off the net before the tree is built and hung on a
four-level tree of their own from a root buffer beside the clk port. The
top's clk and hclk registers share one tree, and delay is added ahead of
each clock gate or ungated leaf group until all 190 groups lie within 18 ps
of each other at SS (about 1,160 delay buffers). The slice root is then
delayed until the slices' registers, 181 ps behind their clk pin at SS by
the slice views, meet the mean of the top's registers.

=================================  ====================  ====================
figure (4_cts.odb, one corner)     SS                    FF
=================================  ====================  ====================
setup WNS / TNS, placement RC      -24.5 / -26.3 ps      +343.0 / 0 ps
hold WNS / TNS, placement RC       +4.6 / 0 ps           -1.2 / -1.5 ps
setup WNS / TNS, global routes     -213.0 ps / -26.8 ns  +307.0 ps / 0
hold WNS / TNS, global routes      +4.1 / 0 ps           -3.6 / -30.7 ps
clk at top registers, mean         492.4 ps              334.4 ps
clk at slice clock pins            305.8 to 312.0 ps     195.6 to 211.3 ps
hclk at registers, mean            97.8 ps               58.6 ps
=================================  ====================  ====================

Global routing left 1,333 overflows after five rounds. Twenty rounds took
23 minutes, and their detours cost far more setup (-719 ps at SS in a
trial). The worst setup paths end at the clock-gate enables of the AR merge
receive queues, which are fed from slice ``ar_*`` outputs across the die
and clocked about 130 ps before their own registers.

Detailed routing
----------------

Both detailed routes on the routed slice's views stopped at 10% of the
first pass with DRT-0255 (maze route cannot find a path) on three pins of
the south-row slices, for example ``fill_data[62]``. The slice LEF has its
M5 pins on a 0.096 um pitch, but the floorplan snapped the slice origins
to the 0.054 um site only, so every slice pin sat 6 nm off the top's M5
tracks. The floorplan now puts the slice origins on a 0.432 um grid
(8 sites, 9 M5 tracks), which makes the channels 9.936 um wide. A routed
top on that floorplan has not been seen yet.

Open
----

* A routed top, with the global-route overflow cleared and about 200 ps of
  setup at SS recovered. Setup repair on the global routes did not finish
  its first pass in 10 minutes and was taken out of ``route.tcl``; the ECO
  stage (``make top-eco``) is scripted but has never run.
* Shift mode: the ``rst_n`` removal check at ``u_core_reset_sync.stage1``
  misses by 58.9 ps at FF, because the flow repairs hold against the func
  SDC only.
* The power sources for the top's IR check (bumps on a 50 um grid) are
  drafted but not run against the 2% limit.

Full sign-off run
-----------------

``signoff run signoff/saury_top.toml -j 4`` was run on this state to put
the top on record. Without ``6_final.odb`` every layout, timing and logic
check on the final netlist errors out, and each stands in
``signoff/pending``. With those rows the verdict is::

    SIGNOFF OPEN saury_top (not signed off): 7 passed; open: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, routing, antenna,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
    sdc, constrained, exceptions, levels, record

The checks that need no layout pass::

    PASS  lock, size, design, bench, coverage, mutants, goals
    bench: requests_per_cycle 2, bursts_per_cycle 2, hit 10, fill 7
    coverage: lines 98.9% (659 of 666), branches 99.0% (291 of 294)
    mutants: 26 of 30 over all modules, 16 of 20 in control logic
    gatesim: 12 of 12 runs on the synthesized netlist from every start

The lines left uncovered are the fabric half's ERROR for a core reset that
arrives while its request is up (``saury_ahb_slave``, CROSS state), which
no run reaches now that ``core_live`` stays low for 12 cycles after a core
reset, and the state machine's default arm. A copy of the configuration
naming ``3_place.odb`` passed structure, crossings, equivalence and all 24
gate-level runs on the placed netlist.
