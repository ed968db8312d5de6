Pin flops cleared by the synchronized reset: the run of commit 47f4d90
======================================================================

At the first ``clk`` edge after ``rst_n`` fell, ``req*_ready``,
``fill*_ready`` and ``m*_arvalid`` still read 1, because their flops took
the synchronized reset as a synchronous one. Requests, fill beats and ARs
were handshaken there by logic already in reset, and the reset's fall
reached the D inputs of these pin-driving flops through logic at any point
of the cycle. Commit 47f4d90 clears them, and ``cfg_hresp`` on the fabric
side, asynchronously from their domain's synchronized reset, whose release
stays synchronous. The bench's ``core_reset_fall`` (commit 6deb667) lets
``rst_n`` fall at 18 points across one ``clk`` cycle with every port
offering a transfer: on the RTL before 47f4d90 each trial failed at the
first edge after the fall, and on 47f4d90 every trial passes.

Runs
----

``make signoff`` in a fresh clone with an empty build folder under
``/var/cache``, thread counts as in release 1.1 (slice 8, top placement 4,
the top's other stages 12), was started three times in the same folder:

#. 22:03 UTC, commit 47f4d90. The slice ran to its views in 22 minutes and
   the top reached detailed route. On this build's global route estimate
   the fall of ``rst_n`` reached ``m1_arvalid`` 1,227 ps later at SS,
   through the synchronizer and the whole core reset tree, more than a
   ``clk`` period once the pin's 590 ps output budget is added. The run
   was stopped at 22:42 to try a faster path.
#. 22:42, commit 1dfb457, in which the pin flops cleared on the pin AND
   the synchronized reset. Sign-off's crossings check on its placed top
   (``signoff run ... --only crossings -D top_final=3_place``) failed:

   .. code-block:: text

      fail reset/rst_n: rst_n to fill0_ready: stage 1 of 2 (fill0_ready) must feed one flip-flop of its own
        clock and nothing else, and feeds fill0_ready, u_fill_return0.u_skid.arrive_valid, ...
      fail reset/hresetn: hresetn to cfg_hrdata[0]: stage 1 of 2 (cfg_hrdata[0]) must feed one flip-flop of
        its own clock and nothing else, and feeds cfg_hrdata[0], ... and 38 more

   Synthesis had shared the fabric's gate with the logic of
   ``cfg_hrdata``, and each pin flop counted as the first stage of a
   synchronizer. The gain was also small: 833 ps to ``m1_arvalid`` on the
   placement estimate, because the net spans the die either way. A second
   synchronizer for the pin flops alone was merged with the first by
   synthesis, ``(* keep *)`` on its registers included. Commit d7ce99a
   reverts 1dfb457, and the run was stopped at 22:50.
#. 22:50, commit 0f27c0d, whose RTL is that of 47f4d90. The slice's stages
   were not run again, since their inputs had not changed, and neither
   were the top's shift hold, global route and repair stages: this start's
   ``4_cts.odb`` matched the first start's, so make kept the first start's
   ``4_1_shift``, ``5_1_grt`` and ``5_2_repair``. Every stage from
   synthesis to ``7_1_vt`` ran from this commit's inputs. Crossings on its
   placed top passed (8 of 8). When ``make signoff`` reached the top's
   sign-off (23:53), that step ran as ``signoff run
   signoff/saury_top.toml --record -j 12`` in its place, so that the
   figures that moved were written to ``runs/signoff.csv``; then ``make
   own-checks-early``, ``own-checks-late``, ``own-checks`` and ``handoff``
   as ``make signoff`` runs them, with ``make top-reset-fall``,
   ``top-cells-by-stage``, ``top-hold-classes`` and ``top-pictures``.

The clock report at 47f4d90 failed on the slice: since commit 3c863f7 it
asked for a timing view for every block with a clock pin, and the slice's
SRAM macros have none. Commit 71a2545 counts a level's blocks as memories
when no view is given and prints their number, and ``make
own-checks-early`` ran again with it on the same build. The first
``own-checks-early`` also ran twice at once, from ``make signoff`` and by
hand, and the two scan shift simulations wrote over each other's files.

Lead of the reset's fall
------------------------

``make top-reset-fall`` times the fall of each reset pin to the pins that
its flops drive, through the clear arcs, on ``7_1_vt`` with its SPEF. The
lead is that delay plus the pin's output budget, less the mean register
clock arrival that the budgets count from::

    corner  rst_n to pin, worst       lead      hresetn to cfg_hresp   lead
    SS      1,203.8 ps (m1_arvalid)   1,383.1   541.5 ps               1,687.6 ps
    TT        888.5 ps (m1_arvalid)   1,160.1   367.6 ps               1,538.4 ps
    FF        708.6 ps (m1_arvalid)   1,029.8   270.8 ps               1,454.9 ps

The interface therefore gives 1.4 ns for the core pins and 1.7 ns for
``cfg_hresp``. At SS the fall reaches ``req0_ready`` and ``req1_ready`` in
967 ps and ``fill0_ready`` in 1,039 ps. Sign-off times the release:
recovery from the synchronizer to ``m1_arvalid`` +398.9 ps at SS, removal
to ``cfg_hresp`` +43.4 ps at FF.

Timing through the stages
-------------------------

======================================  ==============  ==============
stage                                   SS setup WNS    FF hold WNS
======================================  ==============  ==============
global route, repaired (estimate)       +32.5 ps        +8.5 ps
6_final (extraction)                    -94.5 ps        +6.2 ps
ECO, round 2, repaired and estimated    +16.2 ps        +12.0 ps
ECO, extracted                          -10.9 ps        +8.8 ps
threshold swap                          +7.8 ps         +12.0 ps
======================================  ==============  ==============

``6_final`` missed setup at SS by 94.5 ps (TNS -3,297.7 ps), on paths from
the input skid's count in ``u_ingress1`` to the crossbar queue heads, where
one NAND2x1 took 224 ps to drive its routed load. The ECO's first round
repaired to +26.9 ps, its estimate of the 199 changed nets read -48.4 ps,
and a second round reached +16.2 ps on the estimate. Routed, it landed at
-10.9 ps, 27.1 ps below its estimate, where the rebuild of runs/21 landed
within 0.1 ps. The threshold swap then moved two XNOR2x2 cells to SLVT and
ended at +7.8 ps, with no net split. The ECO routed 213 changed nets and
76 nets at pins on a worker's edge. Its first attempt stopped on DRT-1231
at the SE pin of ``u_ar_merge1.g_slice[0].u_receive.u_queue.tail[80]``
(564 s) and the second routed clean (958 s).
``make top-rc-correlation`` was not run on this build.

Cells by stage
--------------

``make top-cells-by-stage``::

    stage          cells  area um2     synthesis and scan slew and setup buffers           hold buffers             clock tree
    2_floorplan    25710    3963.9                  25591                      0                      0                    119
    3_place        29599    5187.8                  23701                   5779                      0                    119
    4_cts          31295    5440.4                  23701                   5812                    937                    845
    4_1_shift      31523    5463.7                  23701                   5812                   1165                    845
    5_1_grt        31523    5463.7                  23701                   5812                   1165                    845
    5_2_repair     31673    5489.9                  23701                   5956                   1171                    845
    6_final        31673    5489.9                  23701                   5956                   1171                    845
    7_eco          31756    5499.7                  23701                   5994                   1216                    845
    7_1_vt         31756    5499.7                  23701                   5994                   1216                    845

Hold buffers by class (``make top-hold-classes``): scan hop 61, top register
to top register 3, scan-in port to chain 2, scan enable tree 6, input port
to top register 1,141, reset port to synchronizer 3, 1,216 in all (tree
937, shift hold 228, global route 6, ECO 45).

Sign-off
--------

``signoff run signoff/saury_top.toml --record -j 12`` on ``7_1_vt``
(signoff 1.6d, 1,495 s)::

    PASS  slack        42 of 42 items passed, 691 s
    PASS  clocks       16 of 16 items passed, 1020 s
    OPEN  ir           0 of 2 items passed, 1268 s
            fail drop/VDD: 2.9019 % (at most 2), 20.3 mV at g_slice[4].u_slice (81.096, 79.38) [open: tool: ...]
            fail drop/VSS: 3.7874 % (at most 2), 26.5 mV at g_slice[0].u_slice (80.904, 206.01) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  routing      6 of 6 items passed, 1495 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN saury_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, size, structure, design, equiv, bench,
coverage, crossings, placement, gatesim, rtl, mutants, lvs, grid,
electrical, parasitics, corners, macros, power, constrained, exceptions,
sdc, levels and goals.

=============================  ===================  ===================  ===================
figure                         SS                   TT                   FF
=============================  ===================  ===================  ===================
func setup WNS                 +11.7 ps             +240.1 ps            +343.4 ps
func hold WNS                  +30.9 ps             +20.8 ps             +11.9 ps
shift setup WNS                +900.3 ps            +996.3 ps            +1,045.8 ps
shift hold WNS                 +30.9 ps             +20.8 ps             +11.9 ps
reset removal, func / shift    +96.1 / +46.6 ps     +62.6 / +26.4 ps     +43.4 / +15.3 ps
=============================  ===================  ===================  ===================

TNS is 0 everywhere. No pin is over its slew or capacitance limit at any
corner (worst slew 291.7 ps at FF, at a clock gate's SE pin). Clock: mean
register arrival 407.8 ps at SS, register skew 44.6 ps, port skew 25.1 ps,
register clock slew 45.5 ps at TT, clock power 2.80 mW in the power split.
Power 307.8 mW on the workload at TT. 31,756 cells, 5,499.7 um2,
utilization 76.7% with the slices, wire 666,265 um. DRC: 0 beyond the
129,037 stock-rule markers. LVS clean, router 0, grid pass. The IR
'tool:' row reads as in every build since release 1.0.

The slice's ``signoff run signoff/saury_slice.toml --release -j 3`` on this
build: SIGNOFF PASS, 29 passed, with release 1.1's figures
(``setup_slack_ns=0.030502``, ``hold_slack_ns=0.007512``,
``power_mw=37.776``).

Own checks
----------

``make own-checks OWN_CHECKS_DONE=1`` after ``own-checks-early`` (run
again with the clock report of commit 71a2545) and ``own-checks-late``::

    slice-layout-checks  PASS  check_place: shift clean
    cell-shares          PASS  cell_report: PASS, SLVT is 4.6% of standard cells, limit 35%
    clock-report         PASS  saury_top    TT       9019    53.1 clock_slices_branch_2/A     0   60.0   3.870
    xcheck               PASS  xcheck: done in 2 s
    scan-shift           PASS  scan_shift: saury_top done in 1278 s
    check-withdrawn-all  PASS  check_withdrawn: 127 files, no reference to fakeram_256x128
    flat-timing          PASS  flat_timing: all corners and modes timed in 329 s, worst paths in build/checks/flat_timing/paths_*.txt
    ir-landings          PASS  ir_landings: PASS: VDD 1.92%, VSS 1.52% (at most 2.0%)

SLVT is 12.3% of the slice's standard cells and 4.6% of the top's. Scan
shift: the slice's 4 chains in 1,364 shifts and the top's 20 in 2,929.
The clock report::

    level        corner clock      registers early_min  late_max     mean   skew
    saury_top    SS     clk             8027     355.8     464.7    410.8   46.7
    saury_top    SS     clk+blocks      8043     355.8     464.7    410.8   56.0
    saury_top    SS     hclk             139      89.2     116.2    103.9    9.9
    saury_top    TT     clk             8027     282.2     357.0    318.4   28.4
    saury_top    SS       9019    60.2 slice_req_data[90]$_DFF_P_/CLK       3   60.0   3.460
    saury_top    TT       9019    53.1 clock_slices_branch_2/A              0   60.0   3.870

Register skew with the slices counted through their view is 56.0 ps at SS
against the 50 ps aim (64.8 ps in runs/21); no further attempt was made
at it. ``make check-cases`` on this build, with the fix of commit c032fa9:
all 23 cases failed as they must, ``reset_fall_tied`` with ``reset_fall:
FAIL, no path from the fall of rst_n to req0_ready``. ``make handoff``
wrote the hand-off views.

Flat timing (both levels' sign-off parasitics)::

    corner mode   registers setup_wns   setup_tns  hold_wns    hold_tns  verdict
    SS     func       43678      11.7         0.0      23.1         0.0  met
    SS     shift      43678     900.3         0.0      23.1         0.0  met
    FF     func       43678     334.1         0.0       8.3         0.0  met
    FF     shift      43678    1045.8         0.0       8.3         0.0  met

IR stand-in (``make ir-landings``): 1.92% (VDD) and 1.52% (VSS) at the
slices' landings.

Against release 1.1
-------------------

=====================================  ===============  ===============
figure                                 release 1.1      this run
=====================================  ===============  ===============
func setup WNS at SS                   +8.0 ps          +11.7 ps
func hold WNS at FF                    +5.7 ps          +11.9 ps
reset removal at FF                    +8.4 ps          +15.3 ps
flat hold at FF                        +0.1 ps          +8.3 ps
mean register insertion at SS          691.1 ps         407.8 ps
register skew (sign-off)               99.4 ps          44.6 ps
clock power (sign-off's split)         3.79 mW          2.80 mW
hold buffers                           7,225            1,216
cells, area                            38,032, 6,125.0  31,756, 5,499.7
                                       um2              um2
SLVT share of the top                  5.3%             4.6%
power at TT                            308.8 mW         307.8 mW
=====================================  ===============  ===============

The clock and hold figures come from the derived clock tree and the hold
work of runs/20 and runs/21, which this run builds on. The eight pin flops
with an asynchronous clear or set are not scan flops, seven more than in
release 1.1.

Stage times
-----------

Third start, from ``build/times.txt``: top synthesis 15 s (1 thread),
floorplan 13 s and placement 153 s (4 threads), tree 291 s, detailed route
1,404 s, final 87 s, ECO 564 s and 958 s, threshold swap 102 s, routed
timing reports 34 to 44 s each (12 threads). The shift hold, global route
and repair stages kept from the first start took 27 s, 136 s and 132 s.
The top's sign-off took 1,495 s at 12 jobs, beside ``own-checks-early``.
