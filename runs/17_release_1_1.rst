Release 1.1: both levels from a clean checkout of commit d6bb21e
================================================================

``make signoff`` ran once, from a fresh clone of commit d6bb21e with an
empty build folder under ``/var/cache``, with nothing else on the
machine's 15 cores until the top's sign-off had started. It began at
12:13 UTC and the top's sign-off ended at 16:22 UTC. Then ``signoff run
signoff/saury_slice.toml --release -j 3 --out
build/signoff/saury_slice_release`` ran on the same build. Every figure
below comes from that build, unless a line names another run.

Flow changes since the rebuilds of "Top: estimate against extraction, hold before routing, the tree's transitions and the ECO's routing"
---------------------------------------------------------------------------------------------------------------------------------------

Commit d6bb21e adds three changes.

Clock drivers sized and trunks repeated in the tree stage
    Before the balances measure anything, the stage sizes every clock
    driver over 50 ps at SS on the placement estimate. A largest-size
    buffer that drives no register or slice gets a BUFx16f repeater for
    its far loads, and a port's net gets one beside the port. The branch
    balance runs after that, and again after a second sizing pass (the
    plan, "Clock tree").

Slice balance both ways in the ECO
    When the slices' registers come after the top's registers, the ECO
    delays the register root instead of the slice root.

Nets left over their slew limit split in the ECO
    After ``repair_design``, each net still over its slew limit on the
    routed wires gets a BUFx12f.

Sign-off
--------

Slice
    ``signoff run signoff/saury_slice.toml -j 3`` inside ``make signoff``
    and the release run (``--release``) both gave SIGNOFF PASS, 29
    passed. Their figures equal the slice's record.

Top
    ``signoff run signoff/saury_top.toml -j 12`` inside ``make signoff``
    gave::

        FAIL  record       19 of 20 items passed, 0 s
                fail wire_length_um: 6.6046e+05, recorded as 6.4738e+05 (within 1.29e+04)
        SIGNOFF FAIL saury_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

    The record check compares the run's figures with those recorded in
    ``runs/signoff.csv``. Those came from the build of release 1.0's top
    figures. This top's wires are 2.0% longer, 13,083 um over the 12,900
    um that the check allows. The other 28 checks passed. ``ir`` is the
    'tool:' row in ``signoff/pending``, and it is open as before: 2.90%
    (VDD) and 3.79% (VSS).

    After ``make signoff``, ``signoff run signoff/saury_top.toml --record
    -j 12 --out build/signoff/saury_top_record`` ran on the same
    ``7_1_vt`` to record this top's figures in ``runs/signoff.csv``. Its
    figures are those of the first run::

        SIGNOFF OPEN saury_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

    It is open only on the IR 'tool:' row. In a recording run the record
    check does not apply.

Top timing, from the sign-off run (SPEF of sign-off's own extraction of
``7_1_vt``):

=====================  ==================  ==================  ==================
mode                   SS                  TT                  FF
=====================  ==================  ==================  ==================
func setup WNS         +11.2 ps            +297.3 ps           +372.7 ps
func hold WNS          +27.3 ps            +18.4 ps            +10.3 ps
shift setup WNS        +885.3 ps           +982.8 ps           +1,033.8 ps
shift hold WNS         +27.3 ps            +18.4 ps            +10.3 ps
shift removal WNS      +61.7 ps            +35.5 ps            +21.6 ps
=====================  ==================  ==================  ==================

TNS is 0 at every corner and mode. No pin is over its slew limit at any
corner (the worst is ``_36539_/A2``: 285.9 ps at SS and 309.9 ps at FF,
against 320 ps), and no pin is over its capacitance limit. Register clock
slew is 45.1 ps at TT. Port skew is 27.9 ps (clk) and 7.5 ps (hclk) at
SS.

Other results:

- DRC: 0 beyond stock, with 128,070 stock-rule markers.
- LVS: clean.
- Router: 0 violations.
- Grid: passes.
- Power: 308.8 mW at TT on the workload.
- Placed cells: 38,018, cell area 6,122.4 um2, utilization 77.1% with the
  slices.

Own checks (``build/checks/summary.txt``)::

    slice-layout-checks  PASS  check_place: shift clean
    cell-shares          PASS  cell_report: PASS, SLVT is 5.5% of standard cells, limit 35%
    clock-report         FAIL  clock_report: FAIL, 2 clock network pins of saury_top over 60.0 ps at TT, the worst 66.0 ps at clock_feed_2/A
    xcheck               PASS  xcheck: done in 3 s
    scan-shift           PASS  scan_shift: saury_top done in 1957 s
    check-withdrawn-all  PASS  check_withdrawn: 132 files, no reference to fakeram_256x128
    flat-timing          PASS  flat_timing: all corners and modes timed in 724 s
    ir-landings          PASS  ir_landings: PASS: VDD 1.92%, VSS 1.52% (at most 2.0%)

SLVT is 12.3% of the slice and 5.5% of the top. Flat timing across both
levels on sign-off's SPEFs:

======  ======  ===========  ===========  =====================
corner  mode    setup WNS    hold WNS     TNS (setup / hold)
======  ======  ===========  ===========  =====================
SS      func    +11.2 ps     +16.0 ps     0 / 0
SS      shift   +885.3 ps    +16.0 ps     0 / 0
FF      func    +358.2 ps    +4.1 ps      0 / 0
FF      shift   +1,033.8 ps  +4.1 ps      0 / 0
======  ======  ===========  ===========  =====================

IR at the slices' landings is 1.92% (VDD) and 1.52% (VSS). At the top's
cells it is 0.78% and 0.62%.

The hand-off (``make handoff``) ran after the own checks. ``make
signoff`` exits non-zero on this build, for the two failures above: the
top's record check and the clock report.

Clock network
-------------

From the clock report on ``7_1_vt`` (the flow's own extraction):

=================================  =====================  =====================  =====================
figure                             release 1.0 (sign-off  rebuild of d422373     this run
                                   SPEF)                  (flow SPEF)            (flow SPEF)
=================================  =====================  =====================  =====================
register clock at SS, mean         394.0 ps               451.1 ps               687.8 ps
register skew at SS                73.5 ps                57.7 ps                89.2 ps
clock-network pins over 60 ps      319 of 8,907           34 of 9,090            2 of 9,548
at TT
worst clock-network transition     206.5 ps               123.4 ps               66.0 ps
at TT                                                                            (``clock_feed_2/A``)
clock network power at TT          3.63 mW                3.87 mW                4.78 mW
=================================  =====================  =====================  =====================

Sign-off's clock check reads a register skew of 88.0 ps at SS.

The tree stage resized 408 clock drivers and placed 25 repeaters. Its
second pass resized 13 more drivers. Each pass left 2 drivers over 50 ps
at SS on the placement estimate. The branch balance put the 44 branches
of ``clk`` at 629.9 to 643.7 ps at SS on that estimate. The global route
stage resized 1 driver and left none over 60 ps at SS. The ECO found none
over 70 ps on the extraction.

Nearly every transition is now within 60 ps. The costs:

- The insertion delay grew by 294 ps over release 1.0.
- Clock power grew by 1.15 mW.
- Register skew is 15.7 ps worse than release 1.0. Once routed, the
  longer branches spread further apart than the balance on the estimate
  put them.

Register skew has an aim of 50 ps and no limit. Both the skew aim and the
60 ps on every clock-network pin are missed on this build.

Estimate against extraction
---------------------------

``make top-rc-correlation`` on this build, comparing the repaired global
route (``5_2_repair``) with the final extraction (``6_final``)::

    setup at SS: WNS estimate -6.5 ps, extraction -82.0 ps; 19 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch +29.6 ps, data +54.0 ps, capture +11.7 ps, slack -74.3 ps
    hold at FF: WNS estimate 9.9 ps, extraction -1.7 ps; 4 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch +13.4 ps, data -1.5 ps, capture +22.0 ps, slack -11.0 ps

Per class, capacitance estimated against extracted:

- signal nets: 113,983 fF against 110,481 fF;
- tree nets: 1,036 fF against 1,178 fF;
- leaf nets: 2,251 fF against 2,235 fF.

Routed signal wires are 0.904 of the global route's length. The router
uses 1.725 times the global route's vias.

The setup gap is 75.5 ps. The worst setup endpoints are the heads of the
crossbar's queues for slice 0. Their data arrives 54 ps later routed than
estimated, and their launch 30 ps later.

The hold gap is 11.6 ps. Hold is correlated closely, but setup is not:
the estimate lacks the detours and via stacks of the long crossbar and
AR-merge nets. Neither gap is within the 10 ps aimed at. The best figures
over the three tries are:

- setup 46.5 ps, on the tree of release 1.0 in the first rebuild;
- hold 11.3 ps, in that same rebuild.

Cells by stage
--------------

``make top-cells-by-stage``::

    stage          cells  area um2     synthesis and scan slew and setup buffers           hold buffers             clock tree
    2_floorplan    25705    3962.6                  25586                      0                      0                    119
    3_place        29373    5158.2                  23702                   5552                      0                    119
    4_cts          33911    5692.7                  23702                   5574                   3274                   1361
    4_1_shift      33928    5694.5                  23702                   5574                   3291                   1361
    5_1_grt        33928    5694.5                  23702                   5574                   3291                   1361
    5_2_repair     37675    6085.9                  23702                   5690                   6922                   1361
    6_final        37675    6085.9                  23702                   5690                   6922                   1361
    7_eco          38018    6122.4                  23707                   5727                   7223                   1361
    7_1_vt         38018    6122.4                  23707                   5727                   7223                   1361

Against release 1.0's top (36,003 cells, 6,155.7 um2), this top has
2,015 cells more and 33.3 um2 less cell area. The extra cells are:

- hold buffers: 7,223 against 5,943. Most are inserted before routing,
  3,274 in the tree stage and 3,631 at the global route repair.
- clock cells: 1,361 against 724. These are the repeaters, the feed
  buffers, the smaller clusters and 700 delay buffers of the balances.

The ECO inserted 301 hold buffers. In release 1.0 it inserted 2,483.

The ECO
-------

On the final extraction the ECO read:

- setup at SS: -82.0 ps;
- hold at FF: -5.2 ps.

The slice balance found the slices' registers 2.2 ps before the top's
registers. It put 3 delay buffers at the register root, which took hold
at FF to -14.7 ps. The ECO then made these changes:

- ``repair_design`` inserted 37 buffers on 39 nets.
- One net, ``net11831`` at 323.5 ps, was split.
- 26 cells were resized for setup, 23 of them to a faster threshold
  flavour.
- 301 hold buffers were inserted.

Repaired, it read +15.8 ps at SS and +12.0 ps at FF. It routed again the
721 nets of new, resized or moved cells. The router stopped twice on
DRT-1231::

    eco: attempt 1, 0 more nets routed again (0 of stuck pins)
    [ERROR DRT-1231] Pin u_xbar.g_slice\[4\].u_column.g_port\[0\].u_queue.tail\[41\]$_DFF_P_/SE does not have access point
    eco: attempt 2, 1 more nets routed again (1 of stuck pins)
    [ERROR DRT-1231] Pin u_xbar.g_slice\[2\].u_column.g_port\[1\].u_queue.tail\[65\]$_DFF_P_/SE does not have access point
    eco: attempt 3, 2 more nets routed again (2 of stuck pins)
    [INFO DRT-0199]   Number of violations = 0.

The third attempt routed 723 nets in all and kept every other wire. No
full reroute was needed.

Extracted, the ECO read +7.0 ps at SS and +9.6 ps at FF. The threshold
swap found nothing to swap.

Every stuck pin in the ECOs recorded so far has been the SE pin of a scan
register (``SDFHx1``) in a queue of the crossbar or in the fill-data
registers. Its net had kept its wire. That cell's SE pin is a 1.02 um M2
strip along the cell's lower edge, reached from M1 stubs at both ends
through V1. No cause closer than that was found, and the stuck pins'
nets are still routed again by later attempts.

Stage times
-----------

From ``build/times.txt``:

=====================================  ========  =========
stage                                  threads   time
=====================================  ========  =========
slice synthesis to reports            8, 1      2,181 s
top synthesis                          1         25 s
top floorplan                          4         34 s
top placement                          4         256 s
top tree                               12        727 s
shift hold                             12        43 s
global route, clock drivers sized      12        286 s
global route repair                    12        795 s
detailed route                         12        2,974 s
final                                  12        167 s
ECO, attempts 1, 2 and 3               12        664 s, 968 s, 2,225 s
threshold swap                         12        205 s
top timing reports (four)              12        234 s
top sign-off                           12        about 50 min (DRC 2,999 s)
=====================================  ========  =========

Layout pictures
---------------

``make top-pictures`` on this build's ``7_1_vt`` drew
``runs/images/top_routed_signals.png`` and
``runs/images/top_clock_tree.png``.

What was not run, and what is open
----------------------------------

- ``signoff run --release`` was not run on the top, because the IR row is
  open there.
- Clock report: 2 clock-network pins over 60 ps at TT, the worst 66.0 ps
  (``clock_network_slew`` in ``signoff/pending``).
- Register skew: 89.2 ps at SS against the 50 ps aim (73.5 ps in release
  1.0).
- Correlation: the setup gap is 75.5 ps and the hold gap 11.6 ps, against
  10 ps.
- DRT-1231 in the ECO: two retries. The cause is not found beyond the cell
  and pin named above.
- Setup at SS is 1.8 ps below release 1.0's +13.0 ps. Release 1.0's flow
  setting was not restored for it, since the change comes from the new
  tree as a whole.
