Release 1.1: a clean checkout of commit d4056fb
================================================

``make signoff`` once, from a fresh clone of commit d4056fb with an
empty build folder under ``/var/cache``, started at 23:27 UTC and ended
at 01:30 UTC (2 h 3 min), exit 0, with nothing else running on the
machine's 15 cores. Then, on the same build:

- ``signoff run signoff/saury_slice.toml --release -j 3 --out
  build/signoff/saury_slice_release``;
- ``make top-rc-correlation``, ``make top-cells-by-stage`` and ``make
  top-pictures``;
- ``signoff run signoff/saury_top.toml --record -j 12 --out
  build/signoff/saury_top_record``, which wrote the top's rows of
  ``runs/signoff.csv``;
- ``make check-cases``.

Each stage runs on a pinned thread count (slice 8, top placement 4, the
top's other stages 12, sign-off ``-j 12``, hand-off 2). Commit d4056fb
differs from 31df4d5, the run of "Release 1.1, second run", in two stages
only: the ECO's first attempt also routes the nets of pins that cross a
first-iteration worker's edge by 5 nm or less, and the threshold swap
splits a net that no faster flavour brings within its slew limit.

Sign-off
--------

Slice
    SIGNOFF PASS, 29 passed, inside ``make signoff`` and in the
    ``--release`` run. Its figures equal those of the 31df4d5 run to the
    last digit: the slice's flow gave the same databases (the same
    ``6_final.v``, byte for byte).

Top
    ::

        PASS  electrical   13 of 13 items passed
        OPEN  ir           0 of 2 items passed
                fail drop/VDD: 2.902 % (at most 2), 20.3 mV at g_slice[4].u_slice (81.096, 79.38) [open: tool: ...]
                fail drop/VSS: 3.7876 % (at most 2), 26.5 mV at g_slice[0].u_slice (80.904, 206.01) [open: tool: ...]
        PASS  drc          3 of 3 items passed
        PASS  routing      6 of 6 items passed
        PASS  record       20 of 20 items passed
        SIGNOFF OPEN saury_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

    Open on the IR 'tool:' row alone, tried again with signoff 1.6d:
    2.90% (VDD) and 3.79% (VSS), as in every build since release 1.0.
    The record check passed against the figures of release 1.1's first
    run (wire length 659,506 um against 660,460 um). The ``--record``
    run on the same ``7_1_vt`` gave the same figures and wrote them to
    ``runs/signoff.csv``; in a recording run the record check does not
    apply::

        SIGNOFF OPEN saury_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

No pin is over its slew limit at any corner: the worst is 280.6 ps at SS,
278.9 ps at TT and 290.5 ps at FF, against 320 ps.

Timing, from sign-off's extraction of ``7_1_vt``:

=====================  ==================  ==================  ==================
mode                   SS                  TT                  FF
=====================  ==================  ==================  ==================
func setup WNS         +8.0 ps             +295.0 ps           +370.9 ps
func hold WNS          +19.4 ps            +13.5 ps            +5.7 ps
shift setup WNS        +880.9 ps           +984.4 ps           +1,037.8 ps
shift hold WNS         +19.4 ps            +13.5 ps            +5.7 ps
shift removal WNS      +52.3 ps            +23.7 ps            +8.4 ps
=====================  ==================  ==================  ==================

TNS is 0 at every corner and mode. The worst setup path at SS ends at
``slice_req_data[258]`` (from the ingress skid's count); the worst hold
at FF runs from slice 7's ``ar_addr[14]`` into a head register of the AR
merge.
Register clock slew 43.8 ps at TT; sign-off's register skew 99.4 ps and
port skew 32.8 ps (clk, func) at SS.

Other results: DRC 0 beyond stock (127,883 stock-rule markers), LVS
clean, router 0, grid passes; power 308.8 mW at TT (clock 3.79 mW in
sign-off's split); 38,032 cells, 6,125.0 um2; utilization 77.1%; SLVT
5.3%.

Own checks (``build/checks/summary.txt``), all pass::

    slice-layout-checks  PASS  check_place: shift clean
    cell-shares          PASS  cell_report: PASS, SLVT is 5.3% of standard cells, limit 35%
    clock-report         PASS  saury_top    TT       9557    59.2 clock_delay_712378/A     0   60.0   4.810
    xcheck               PASS  xcheck: done in 1 s
    scan-shift           PASS  scan_shift: saury_top done in 1072 s
    check-withdrawn-all  PASS  check_withdrawn: 122 files, no reference to fakeram_256x128
    flat-timing          PASS  flat_timing: all corners and modes timed in 313 s
    ir-landings          PASS  ir_landings: PASS: VDD 1.92%, VSS 1.52% (at most 2.0%)

Flat timing::

    corner mode   registers setup_wns   setup_tns  hold_wns    hold_tns  verdict
    SS     func       43678       8.0         0.0       8.5         0.0  met
    SS     shift      43678     880.9         0.0       8.5         0.0  met
    FF     func       43678     364.8         0.0       0.1         0.0  met
    FF     shift      43678    1037.8         0.0       0.1         0.0  met

The worst flat hold path at FF runs from a slice's ``ar_addr`` register
through its output buffer into the AR merge's queue tail (slice 5's
``ar_addr[29]`` to ``tail[71]``): the slice's register is clocked at 413
ps and the queue's at 464 ps. Sign-off, which reads the slice's timing
view where flat timing reads its netlist, puts the worst hold at FF at
+5.7 ps, on another path of the same kind. The hand-off ran; its
manifest names commit d4056fb.

Clock network
-------------

From the clock report on ``7_1_vt`` (the flow's own extraction):

=================================  =====================  =====================  =====================
figure                             release 1.1, first     31df4d5                d4056fb (this run)
                                   run (d6bb21e)
=================================  =====================  =====================  =====================
register clock at SS, mean         687.8 ps               692.2 ps               691.1 ps
register skew at SS                89.2 ps                101.6 ps               100.5 ps
clock-network pins over 60 ps      2 of 9,548             0 of 9,557             0 of 9,557
at TT
worst clock-network transition     66.0 ps                58.4 ps                59.2 ps
at TT                              (``clock_feed_2/A``)   (``clock_delay_712378/A``)  (``clock_delay_712378/A``)
clock network power at TT          4.78 mW                4.82 mW                4.81 mW
=================================  =====================  =====================  =====================

At SS one clock-network pin reads 65.5 ps (the same delay buffer); the
limit of 60 ps is judged at TT, as for the registers' clock pins.

Estimate against extraction
---------------------------

``make top-rc-correlation`` (``5_2_repair`` against ``6_final``)::

    setup at SS: WNS estimate 11.0 ps, extraction -64.5 ps; 7 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch +26.5 ps, data +69.7 ps, capture +9.2 ps, slack -88.5 ps
    hold at FF: WNS estimate 5.3 ps, extraction -1.3 ps; 8 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch +7.2 ps, data +0.8 ps, capture +21.7 ps, slack -13.4 ps

The hold gap is 6.6 ps, within the 10 ps aimed at. The setup gap is 75.5
ps (55.1 ps in the 31df4d5 run): 18 of the 20 worst endpoints are again
the heads of the crossbar's queues for slice 0, whose data is 58 to 77 ps
slower routed than estimated, and the worst is the AR output register
``m0_aruser[3]`` (data +100.4 ps). Per class, capacitance estimated
against extracted: signal 113,928 against 110,612 fF, tree 1,040 against
1,162 fF, leaf 2,252 against 2,229 fF. The estimate is close in total and
pessimistic for signal nets as a class; the gap lies on a few long nets.

The ECO
-------

On the final extraction the ECO read -64.5 ps of setup at SS and -5.5 ps
of hold at FF. The slice balance found the slices' registers 52.0 ps after
the top's and put 3 delay buffers at the top's register root (3.5 ps
after);
``repair_design`` inserted 37 buffers on 42 nets and one net was split;
12 cells were resized for setup and 1 buffer inserted; 273 hold buffers
were inserted. It read +17.4 / +12.1 ps repaired, and then::

    eco: 656 nets of new, resized or moved cells routed again
    eco: 61 nets at pins that cross a first-iteration worker's edge by 5 nm or less
    eco: attempt 1, 61 more nets routed again (0 of stuck pins)
    [INFO DRT-0199]   Number of violations = 0.
    eco, extracted: ss setup WNS -12.4 TNS -32.3, hold WNS 19.1 TNS 0.0 ps
    eco, extracted: ff setup WNS 369.7 TNS 0.0, hold WNS 4.7 TNS 0.0 ps

One attempt, no DRT-1231 stop, no full reroute: 717 of 39,376 signal
nets routed again, the 656 that the ECO changed and 61 unchanged nets
that it routes again so that the router does not stop on them. Every
other wire stayed. The 30 ps of setup that the routes took back are the
nets that the ECO made and timed without wires.

The threshold swap
------------------

``repair_design`` in the ECO put ``wire20165`` (BUFx16f) beside the driver
of an 80-load net, as it did for ``net20166`` in the 31df4d5 run. Routed,
its net ``net20160`` read 345.0 ps at SS. The stage took the buffer to SL
(333.8 ps, no faster flavour), took 9 OA211x2 cells to SL for setup (SS
-12.4 to +3.1 ps), then split the net::

    vt swap: net net20160 at 333.8 ps split (vt_split_1)
    split: net20160, 41 of 80 loads behind vt_split_120471 at 284.7 275.1
    [INFO DRT-0199]   Number of violations = 0.
    vt swap: 1 nets split and routed again
    vt swap, extracted: ss setup WNS 3.1 TNS 0.0, hold WNS 19.1 TNS 0.0 ps
    vt swap, extracted: ff setup WNS 369.1 TNS 0.0, hold WNS 4.7 TNS 0.0 ps

Sign-off's electrical check then passed with no pin over. The stage took
787 s, most of it in the router's pin access over the whole top, for the
nets of one split.

Cells by stage
--------------

``make top-cells-by-stage``::

    stage          cells  area um2     synthesis and scan slew and setup buffers           hold buffers             clock tree
    2_floorplan    25705    3962.6                  25586                      0                      0                    119
    3_place        29373    5158.2                  23702                   5552                      0                    119
    4_cts          33951    5697.9                  23702                   5574                   3305                   1370
    4_1_shift      33958    5698.6                  23702                   5574                   3312                   1370
    5_1_grt        33958    5698.7                  23702                   5574                   3312                   1370
    5_2_repair     37716    6090.7                  23702                   5692                   6952                   1370
    6_final        37716    6090.7                  23702                   5692                   6952                   1370
    7_eco          38031    6124.7                  23707                   5729                   7225                   1370
    7_1_vt         38032    6125.0                  23708                   5729                   7225                   1370

Stage times
-----------

From ``build/times.txt``:

=====================================  ========  =========
stage                                  threads   time
=====================================  ========  =========
slice synthesis to reports             8, 1      1,057 s
top synthesis                          1         14 s
top floorplan                          4         12 s
top placement                          4         125 s
top tree                               12        387 s
shift hold                             12        18 s
global route, clock drivers sized      12        140 s
global route repair                    12        376 s
detailed route                         12        1,181 s
final                                  12        84 s
ECO, one attempt                       12        929 s
threshold swap, one split routed       12        787 s
top timing reports (four)              12        149 s
top sign-off                           12        about 24 min (routing done at 1,411 s)
hand-off                               2         about 6 min
=====================================  ========  =========

Layout pictures
---------------

``make top-pictures`` on this build's ``7_1_vt`` drew
``runs/images/top_routed_signals.png`` and ``runs/images/top_clock_tree.png``.

The project's checks on bad inputs
----------------------------------

``make check-cases`` ran on this build after the runs above, and before
them on the build of the 31df4d5 run, whose checks and cases are those of
this commit. Both times all 22 cases failed as they must, each with its
own message, the five placement-gate cases among them::

    check-cases: place_unconstrained failed as it must: FAIL timing: check_setup found unconstrained or unclocked ...
    check-cases: place_unmatched failed as it must: FAIL sdc: get_ports req_last matches nothing
    check-cases: place_macro_illegal failed as it must: FAIL macro: u_cache.u_tag_high.u_macro overlaps ...
    check-cases: place_macro_off_grid failed as it must: FAIL macro: u_cache.u_tag_low.u_macro is off the macro grid
    check-cases: place_supply_open failed as it must: FAIL supply: _21327_/VDD is not on a POWER net
    check-cases: every check failed on its bad input

Runs that differ from one to the next
-------------------------------------

The placement of the top came out the same as in the 31df4d5 run, byte
for byte (``3_place.odb``), and its tree did not: the tree stage's log
differs first at the repeaters that the clock-slew repair adds, in the
order in which it adds them and so in their names, and from there every
later stage differs. The repair ordered the clock pins by ``lsort
-unique`` on OpenSTA's pin handles, whose strings hold memory addresses,
so the order changed from one run to the next. This is the first place
where this run and the 31df4d5 run part. The differences between runs
and machines recorded in "Release 1.1, second run" were not traced to
their first place, since those builds were not kept.

After the release run: clock pins by name
-----------------------------------------

The clock-slew repair now orders the clock pins by their full names
(``flow/top/clock_slew.tcl``). Trials on this build, each stage run by
hand with the make recipe's environment and thread count (12), outputs
outside the build folder:

=============================================  ==========================================
stage, from this run's input                   outputs (``md5sum``)
=============================================  ==========================================
tree, from ``3_place``, twice                  the same ``4_cts.odb`` both times
shift hold, global route, global route         the same ``4_1_shift``, ``5_1_grt`` and
repair, twice, from those trees                ``5_2_repair`` databases both times
ECO (first attempt), twice, from ``6_final``   the same ``7_eco.odb``, ``7_eco.v`` and
                                               ``7_eco.def`` both times, and the same as
                                               this run's
detailed route, from ``5_2_repair``            the same ``5_route.odb`` as this run's
final, from ``5_route``                        the same ``6_final.odb`` as this run's; its
                                               SPEF differs only in the ``*DATE`` line
threshold swap with its split, from ``7_eco``  the same ``7_1_vt.odb`` and ``7_1_vt.def``
                                               as this run's
=============================================  ==========================================

The repaired global routes read the same worst slacks as this run's
(setup at SS +11.0 ps, hold at FF +5.3 ps): here the new order renamed
the repeaters and changed the databases, not those figures. The ECO uses
the same repair, which had nothing to resize in this run, so its output
with the new order is this run's (above). A whole ``make signoff`` has
not been run twice on the new order, and no release run has used it:
from its commit on, the tree's databases differ from release 1.1's, and
whether the later stages then give release 1.1's figures was not run.

Against release 1.0
-------------------

Release 1.0's top figures (the build of "Top electrical", on ``7_1_vt``)
against this run's, both from sign-off's extraction, the clock figures
from the clock report:

=====================================  ===================  ===================  ===========
figure                                 release 1.0          release 1.1          change
=====================================  ===================  ===================  ===========
setup WNS at SS / TT / FF, func        +13.0 / +274.1 /     +8.0 / +295.0 /      worse at SS
                                       +341.9 ps            +370.9 ps            by 5.0 ps
hold WNS at SS / TT / FF, func         +20.5 / +14.1 /      +19.4 / +13.5 /      better at FF
                                       +3.6 ps              +5.7 ps              by 2.1 ps
reset removal at FF, shift             +17.0 ps             +8.4 ps              worse by 8.6 ps
flat timing, setup at SS / hold at FF  +15.3 / +3.6 ps      +8.0 / +0.1 ps       worse by 7.3
                                                                                 and 3.5 ps
slew over the limit                    0                    0                    same
register clock mean, skew at SS        394.0, 73.5 ps       691.1, 100.5 ps      skew worse
                                                                                 by 27.0 ps
port skew at SS (clk, func)            29.2 ps              32.8 ps              worse by 3.6 ps
clock-network pins over 60 ps at TT    319 of 8,907         0 of 9,557           mended
                                       (worst 206.5 ps)     (worst 59.2 ps)
hold buffers inserted by the ECO       about 2,450          273                  mended
signal nets routed again by the ECO    every one            717                  mended
power at TT                            307.7 mW             308.8 mW             +1.1 mW
placed cells, cell area                36,003, 6,155.7 um2  38,032, 6,125.0 um2  +2,029 cells,
                                                                                 -30.7 um2
SLVT share of the top                  3.8%                 5.3%                 +1.5 points
DRC beyond stock, LVS, router, grid    0, clean, 0, pass    0, clean, 0, pass    same
IR stand-in, VDD / VSS                 1.92% / 1.52%        1.92% / 1.52%        same
=====================================  ===================  ===================  ===========

What got worse, and why. Every clock-network pin within 60 ps at TT
(a target of this release) took repeaters on the slice tree's trunks and
short spans (a hub for each pair of slices, a link and a feed): the
register clock is about 300 ps later, its routed branches spread 27 ps
further apart than release 1.0's, and a longer tree leaves more of its
delay outside the common path at every corner. Release 1.0's tree was not
kept, since it breaks that target by up to 146 ps. Setup at SS is
what the threshold swap leaves: it stops once the worst path is met on
the flow's extraction (+3.1 ps there, +8.0 ps in sign-off). The thinner
reset removal at FF and flat hold at FF were not traced to a cause in
this run; both stay met. The extra cells are hold buffers (7,225
against 5,943, most of them placed before routing: 3,305 in the tree
stage and 3,640 at the global route repair) and clock cells (1,370
against 724: the repeaters, the hubs, links and feeds, the smaller
clusters and the balances' delay buffers); cell area fell.

What is open
------------

- IR drop: the 'tool:' row.
- Register skew 99.4 ps at SS in sign-off (aim 50 ps; release 1.0 73.5
  ps in the clock report).
- Estimate against extraction: setup 75.5 ps off (aim 10 ps); the best
  of the tries was 46.5 ps ("Top correlation").
- Margins: setup at SS +8.0 ps; hold at FF +5.7 ps, and +0.1 ps in flat
  timing; reset removal at FF +8.4 ps. The worst clock-network pin is
  59.2 ps at TT against 60 ps.
- The ECO times the nets that it makes without wires: routed, they took
  30 ps of setup back at SS, and one reached 345 ps of slew, which the
  threshold swap's split mended.
