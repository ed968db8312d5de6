Top rebuild: leaf-first clock tree, grid in the floorplan, slews on global routes
=================================================================================

The top was rebuilt from synthesis on the RTL with the AHB slave's
``cfg_hreadyout`` set by ``hresetn`` (25,705 cells, 8,166 flops). Four
causes of the last full run's misses were worked on at their stages.

Clock tree
----------

In the last build the tree builder took the 119 clock gates as they came
from synthesis, up to 138 registers behind one gate, and put each gate's
registers on a subtree of their own about 150 ps after the ungated
registers. The tree stage then padded each group with delay buffers
(1,094 of them), and the routed top had 105.7 ps of register skew at SS, a
hold buffer of 127.7 ps from the tree stage on its worst setup path and
6,160 hold cells.

The tree is now built from the leaves up (``flow/top/cts.tcl``). The
registers are split by location into groups of at most 20 within 30 um. An
ungated group gets a BUFx4 at its middle and a gated group its own copy of
its clock gate (ICGx3, same enable), so that gated and ungated registers sit
behind one stage of the same depth. The tree builder gets only the leaves as
sinks (``clock_tree_synthesis -clk_nets``)::

    cts: clk, 979 registers on 99 leaf buffers, 119 clock gates as 441 leaves
    cts: hclk, 139 registers on 7 leaf buffers, 0 clock gates as 0 leaves
    [INFO CTS-0010]  Clock net "clk" has 540 sinks.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 5.

Its 22 branches still reached the leaves up to 100 ps apart, the ones near
the ``clk`` pin first, so each cell that drives leaves gets delay buffers
ahead of it until its registers' mean meets the latest branch::

    cts: clk, 22 branches from 317.5 to 417.4 ps
    cts: clk, 53 delay buffers ahead of 19 branches
    ...
    cts: clk, 22 branches from 416.4 to 428.8 ps

The slice tree and the slices' balance against the top's mean are as
before (slices 7.4 ps before the top's registers, one delay buffer at the
roots). Trials on the previous build's placement showed the gated and
ungated means within 6 ps of each other once the gates were cloned, and
``-balance_levels`` changed nothing.

==============================================  ==============  ==============
placed top, after the tree stage                previous tree   leaf-first tree
==============================================  ==============  ==============
register spread at SS, placement parasitics     54.3 ps         42.7 ps
register spread at SS, global-route parasitics                  58.2 ps
clock delay buffers                             1,094           97
hold cells after the tree stage                 6,160           3,320
setup / hold WNS at SS after the tree stage                     +17.3 / +17.6 ps
hold WNS at FF after the tree stage                             +4.3 ps
==============================================  ==============  ==============

Supply grid
-----------

``flow/top/pdn.tcl`` now builds what the supply stage mended after routing:
M5-M8 stacks of 8 cut rows (``add_pdn_connect -max_rows 8``, so the M6
landings are 600 nm against the deck's 640 nm), the second M9 straps of
1.4 um with their V8 arrays (drawn by a short odb step, because pdngen drops
an M9 strap within 1.4 um of another), and the cut of strap ends over slice
pins (``strap_ends.tcl``), which now removes only the stacks of the cut
strap and fails the stage if any M1 rail lacks its M1-M2 array::

    strap_ends: 13 strap ends cut back, 78 vias and 26 landing pieces removed
    rail vias: all 4530 M1 rails have their M1-M2 array
    pdn: VDD 56 M9 straps of 1.4 um added, 1960 V8 arrays of 12 x 14
    pdn: VSS 57 M9 straps of 1.4 um added, 2052 V8 arrays of 12 x 14

On the floorplan database the supply wiring equals that of the last
``7_1_supply`` on every layer but for three V8 arrays that the old cut had
destroyed and that are now kept, and sign-off's grid check passes (7 of 7
items, ``-D top_final`` pointing at the floorplan). The 7_1_supply stage is
gone and ``7_eco`` is the top's final stage.

Slews on global routes
----------------------

The last ECO's own ``max_cap`` buffers were placed off the routes of the
nets they split, and their new nets were routed long (42 pins over 0.32 ns
at SS). The global-route repair stage now runs ``repair_design`` inside the
incremental global route, ahead of its timing repair, so the new buffers
are routed with the rest::

    [INFO RSZ-0034] Found 349 slew violations.
    [INFO RSZ-0038] Inserted 51 buffers in 135 nets.

and ``report_check_types -max_slew -max_capacitance -violators`` lists none
at SS afterwards.

A first run of this stage missed setup by 106.2 ps at SS. Its hold repair
ran with ``test_mode`` free, which made the reset multiplexer's trunk a hold
path from the ``test_mode`` port, and put a 148 ps HB4 cell on the trunk,
ahead of the synchronous resets of the counters. ``test_mode`` is held in
both modes, so the tree and global-route stages now free only ``scan_en``
for hold repair.

=====================================  ================  ================
global route, SS func                  before repair     after repair
=====================================  ================  ================
setup WNS / TNS                        -44.8 / -1,266    +6.2 / 0 ps
hold WNS at FF                         -7.8 ps           +3.7 ps
overflow                               11                0 (rerouted nets)
slew or capacitance violators at SS                      0
=====================================  ================  ================

Slice views at the top
----------------------

A slice's timing view is written from the slice's own late analysis, so its
arcs carry the 5% late derate, and the top's early derate of 0.95 left its
clock-to-output at FF 20 ps over the slice's own early figure (202 against
182 ps at ``ar_valid``). The top's SDCs now give the slices an early derate
of 0.905. A late derate of 1.0 on them, which would take the double count
off setup too, fails sign-off's sdc check (at least 5% on every instance),
so the slices keep 1.05 late. A route on that SDC was stopped. On the last
build's routed top flat timing still read slice 4's ``ar_user[25]`` 175 ps
after its ``clk`` pin at FF, against 189 ps in the view with 0.905, so the
ECO's hold repair runs with 0.84 on the slices and the reports go back to
the SDC's value.

Route, final and the first ECO round
------------------------------------

Detailed routing of ``5_2_repair`` took 41 minutes on 14 threads and ended
with no marker (``make top-eco TOP_THREADS=14``, 2,479 s). The final
stage's own extraction then read::

    final: ss setup WNS -36.4 TNS -813.4, hold WNS 3.8 TNS 0.0 ps
    final: ff setup WNS 310.1 TNS 0.0, hold WNS -29.1 TNS -1630.5 ps

The setup miss is a clock gate's enable: a leaf gate takes its clock one
stage before its registers, about 100 ps earlier, and its setup check is
55 ps, so the enables of the cloned gates have the least time of any path.
The hold miss is a register pair of one crossbar queue 90 ps apart at FF.
On the extracted clock nets the register spread at SS was 91.3 ps (74 ps
from the 1st to the 99th percentile), against 58.2 ps on global routes.
Routed, some delay buffers and tree buffers drove longer wires than the
estimates: a BUFx2 at the foot of one branch took 101 ps and a repair
buffer of the tree 87 ps.

The ECO therefore resizes every cell that drives a clock pin at over 70 ps
of slew at SS, before its timing repair, instead of the leaf drivers only.
103 were resized, and 24, mostly tree buffers already at BUFx16f and
long upper-tree wires, stay over. Its repair then found 217 slew
violations on the routed parasitics (none on global routes) and added 914
hold buffers, most of them on the slices' outputs with the 0.84 early
derate::

    eco, routed: ss setup WNS -36.4 TNS -813.4, hold WNS 3.8 TNS 0.0 ps
    eco, repaired: ss setup WNS 16.3 TNS 0.0, hold WNS 22.8 TNS 0.0 ps
    eco, repaired: ff setup WNS 300.9 TNS 0.0, hold WNS 8.0 TNS 0.0 ps
    eco: 2372 nets rewired
    eco, extracted: ss setup WNS -51.6 TNS -2060.4, hold WNS 16.2 TNS 0.0 ps
    eco, extracted: ff setup WNS 301.2 TNS 0.0, hold WNS -4.9 TNS -25.5 ps

The router left no marker. Extracted, setup came out 68 ps below what the
repair had reached, on a slice's ``ar_valid`` through the AR merge into
``m0_araddr``, with 20 ps of the slices' registers after the top's mean that
the ECO's balance (which only delays the slices) does not correct. A second
ECO round runs the same script on the first round's own extraction
(``7_2_eco``).

The second ECO round repaired to +15.9 ps at SS and +8.0 ps of hold at FF
on the first round's extraction (366 hold buffers, 1,137 nets rewired), and
then the router stopped::

    [ERROR DRT-1231] Pin u_regfile.g_surface\[5\].control_word\[5\]$_DFF_P_/D does not have access point

The retry did not start at first, because the stage read the pin's name from
its own log, which was not yet written; it now reads a tee of the router's
messages. With the retry, 393 nets near the pin were rewired too, and the
router then kept 1,452 markers through all 64 passes. Its extraction read
-18.4 ps at SS and +7.6 ps of hold at FF, but a database with markers cannot
be signed off, so ``7_eco`` stays the top's final stage and ``7_2_eco`` is
kept in the flow for the next run. What blocks the pin was not looked at.

Sign-off and own checks on 7_eco
--------------------------------

``signoff run signoff/saury_top.toml --record -j 14`` on ``7_eco`` (47
minutes, together with ``make own-checks``)::

    FAIL  crossings    6 of 7 items passed, 210 s
            fail reset/hresetn: hresetn to cfg_hreadyout: stage 1 of 2 (cfg_hreadyout) must feed one flip-flop of its own clock and nothing else, ...
    OPEN  electrical   11 of 13 items passed, 908 s
            fail slew/func/SS: 4 pins over; worst max_cap13946/Y 0.4029 ns (at most 0.32), ...
    OPEN  slack        34 of 39 items passed, 914 s
            fail setup/func/SS: -0.051482 ns (at least 0), g_slice[0].u_slice/ar_valid to m0_araddr[34]$_DFF_P_/D; 101 of 19152 endpoints miss, by 2.105 ns in all
            fail hold/func/FF: -0.004876 ns (at least 0), ...tail[28]$_DFF_P_/QN to ...head[28]$_DFF_P_/SI; 16 of 19147 endpoints miss
            fail removal/shift/FF: -0.035684 ns (at least 0), rst_n to u_core_reset_sync.stage2$_DFF_PN0_/RESETN; 2 of 5 endpoints miss
    PASS  drc          3 of 3 items passed, 2360 s
    OPEN  ir           0 of 2 items passed, 2380 s
            fail drop/VDD: 2.9019 % (at most 2), 20.3 mV at g_slice[4].u_slice (81.096, 79.38)
    SIGNOFF FAIL saury_top (not signed off): 25 passed; failed: crossings; open: ir, slack, electrical

The crossings check takes every flop that the raw ``hresetn`` reaches as the
first stage of a synchronizer. ``cfg_hreadyout`` is set by the pin on
purpose, so the configuration now lists that crossing with its reason
(scheme ``other``, which the check prints as not verified), and ``signoff
run --only crossings`` then passes (8 of 8 items). A ``reset`` entry of one
stage is refused by the check.

=============================================  ================  ================
top, full sign-off                             7_1_supply        7_eco (this run)
=============================================  ================  ================
setup WNS SS / TT / FF, func                   -47.1 / +297.9    -51.5 / +229.3
                                               / +383.6 ps       / +334.1 ps
setup endpoints missing at SS, TNS             3, -0.106 ns      101, -2.105 ns
hold WNS SS / TT / FF, func                    +19.6 / +13.8     +16.2 / +6.4
                                               / +4.3 ps         / -4.9 ps
shift removal of rst_n at FF                   met               -35.7 ps
slew over 0.32 ns at SS                        42 pins           4 pins
register clock at SS, mean and skew            504.5, 105.7 ps   385.6, 98.6 ps
clock slew                                     57.0 ps           53.7 ps
DRC beyond stock, LVS, router                  0, clean, 0       0, clean, 0
IR, sign-off ('tool:')                         2.79 / 3.72%      2.90 / 3.79%
IR at the slices' landings (own check)         1.80 / 1.45%      1.92 / 1.52%
power at TT                                    309.4 mW          307.6 mW
SLVT share of the top's cells                  7.3%              3.8%
coverage, mutants                              98.9 / 99.0%,     99.6 / 99.7%,
                                               26/30, 16/20      28/30, 16/20
stages after routing                           ECO, supply       ECO
=============================================  ================  ================

``make own-checks`` ran beside it; scan shift and the IR stand-in failed
there only because they came before their inputs (the clock gate models of
ICGx3 and ICGx4, which ``scripts/scan_shift.sh`` now writes from the
ICGx1 model for every gate cell in the netlists, and sign-off's ir output)
and were run again alone. Results: scan shift passes (slice 4 chains, 1,364
shifts; top 20 chains, 2,931 shifts, 1,677 s), the IR stand-in passes
(1.92% / 1.52% at the landings), cell shares, the withdrawn shape, the
four-state simulation and the slice layout pass, and the clock report gives
the skew above. Flat timing (552 s)::

    corner mode   registers setup_wns   setup_tns  hold_wns    hold_tns  verdict
    SS     func       43678      15.8         0.0      16.2         0.0  met
    SS     shift      43678     872.1         0.0      16.2         0.0  met
    FF     func       43678     342.2         0.0     -13.8      -225.4  VIOLATED
    FF     shift      43678    1023.3         0.0     -26.0      -277.4  VIOLATED

Flat timing meets setup at SS by 15.8 ps where the run on the slices' views
misses by 51.5 ps, so most of the setup miss is the views' pessimism: their
arcs carry the slice's own late derate, and the top's SDC must add 5% again.
The FF hold misses are the top's ``slice_req_data`` registers into the
slices' input registers (through the slices' own hold buffers, about 14 ps
worse than the views' hold arcs read) and, in shift, the ``rst_n`` removal
that the ECO does not repair.

What the next run must change, from these figures: views written with the
slice's delay arcs free of its late derate, so that the top's single derate
applies once; a hold margin at the slices' inputs as at their outputs; the
ECO's hold repair in shift mode as well; a slice balance in the ECO that
can also delay the top's registers; and the pin that stops the second
round's router.

Stage wall times of this build (``build/times.txt``, ``make`` on this
machine; synthesis ran before the times were logged): floorplan 30 s, placement
4.6 minutes (4 threads), clock tree 5.8 to 8.0 minutes, shift-mode hold
35 to 46 s, global route 1.9 to 2.6 minutes, global-route repair 2.2 to 3.2
minutes, detailed route 41 minutes, final 2.5 minutes (all on 14 threads
unless named), the first ECO round 35 minutes and the second 47 minutes
with its router's retry, a GDS about 5 minutes; the full top sign-off 47 minutes at ``-j 14``. The slice's
stages last ran on 8 threads on 2026-12-20: about 45 minutes from synthesis
to its views by the log files' times (detailed route 20 minutes), and its
full sign-off took 37 minutes at ``-j 3``.
