Top: slew at the slices' pins, ECO drift and the threshold swap
================================================================

Superseded by release 1.1 (runs/17_release_1_1.rst).

The release run (runs/13_release.rst) left the top with two slew pins open
at SS and flat timing 1.7 ps short of hold at FF. Read again on that
build's ``7_eco``, both had causes in the flow, and a third, larger miss
was found that sign-off's electrical check had not listed. The top was
built again from its global route repair on the release build's
``5_1_grt`` (same clone, same slice), with the fixes below.

Causes read on the release build
--------------------------------

Slice pins without a slew limit
    The slices' timing models carry no ``max_transition`` on their pins,
    so a top net into a slice was checked only at its driver. With a
    design limit of 320 ps (the SS Liberty's ``default_max_transition``)
    set in a session on the release ``7_eco`` and its own SPEF, 730 slice
    pins were over it at SS, up to 0.70 ns at ``g_slice[3]``'s
    ``fill_data[72]``; the rest were configuration words, ``cfg_target``,
    ``cfg_invalidate`` and ``test_mode``, each broadcast to four slices
    across the die. Sign-off's electrical check had listed 2 pins. Inside
    the slice, the cells behind those pins allow 320 ps.

Clock nets routed again by the ECO
    The ECO destroyed every signal wire, the clock nets' too, after its
    hold repair had timed them. At ``u_ar_merge0``'s receive queue for
    slice 2 (flat timing's worst miss), the ECO's clock step had resized
    the leaf buffer ``clkbuf_leaf_19_clk`` (BUFx12f to BUFx16f), and the
    view read 12.4 ps of hold at FF, above the 12 ps margin, so no hold
    buffer went in. Routed again, the clock gate behind that leaf took
    47.1 ps instead of 41.6, the capture clock came 7.6 ps later, and
    sign-off read +3.7 ps there, flat timing -1.7 ps.

Constraints read before the parasitics
    The ports' budgets follow the register clock pin nearest the mean
    clock arrival, chosen when the SDC is read. The ECO read the SDC
    before the SPEF, so it chose that pin on arrivals without wires. On
    the release ``7_eco``, a session that did the same read FF hold at
    -0.5 ps (``fill1_id[5]`` into ``u_fill_return1``), where sign-off,
    which reads the parasitics first, read +2.6 ps.

The two slew pins
    ``_23759_`` and ``_23764_`` are INVx5 of the RVT flavour. The kit's
    LEFs of one cell in its three flavours differ only in the implant
    layer, so the SLVT cell drops in with no routing. Tried on the release
    ``7_eco``: both nets under the limit, none over.

Changes
-------

``constraints/saury_top_limits.sdc`` (commit b08bb2d)
    ``set_max_transition 320`` on the design, read after each mode's
    constraints by the global route repair, the ECO, the threshold swap
    and sign-off (both modes in ``signoff/saury_top.toml``), and written
    into the hand-off's SDC files. The placement and tree stages do not
    read it yet.

ECO (commit 2969436)
    Clock nets keep their routes unless a cell on them is new, resized or
    moved; every other signal net is routed again from the global routes.
    If the router stops on DRT-1231, the stage exits with status 3 and its
    second attempt routes every signal net, the clock nets too. The SDC is
    read after the SPEF.

Threshold swap, ``7_1_vt`` (commits 2969436, 4e44566)
    On the ECO's routes and extraction: each driver of a net over its slew
    limit at SS, as the timer's own check lists it, takes the next faster
    flavour (L to R, R to SL) of the same outline; then, on the worst
    setup path at SS, the combinational cell with the largest delay that
    has a faster flavour, one at a time, until the worst slack reaches
    +3 ps, undoing any swap that takes FF hold below its floor. No routing
    changes; the database, DEF, netlist and SPEF are written again and the
    GDS streamed. Sign-off, the own checks and the hand-off read
    ``7_1_vt``.

Flat timing fails on a miss (commit dfdb05b)
    ``scripts/flat_timing.sh`` printed VIOLATED and exited 0, so ``make
    own-checks`` passed with a hold miss in its table. It now fails after
    the table. ``make check-cases`` has a new case, ``flat_violated`` (the
    final netlists at SS with 2 ns of setup uncertainty), which failed as
    it must on the release build's sign-off outputs (setup -1,954 ps) and
    again in ``make check-cases`` on this build's, where all 16 cases
    failed as they must. The README had counted 17 cases before this one;
    ``scripts/checks.mk`` held 15.

The run
-------

In the release clone, ``make top-eco TOP_THREADS=12`` at commit b08bb2d
started from the global route repair, since the limits file is one of its
inputs; the earlier stages' content stamps held. The threshold swap ran
once at b08bb2d (slew only) and again at 4e44566, with setup. Stages,
threads and wall times (``build/times.txt``):

===================================  ========  =======  ==============================
stage                                threads   time     own timing, setup SS / hold FF
===================================  ========  =======  ==============================
global route repair                  12        664 s    +4.8 / -0.2 ps, overflow 0
detailed route                       12        3,163 s  0 markers
final (fill, extraction)             12        158 s    -52.1 / -35.9 ps
ECO, routed again                    12        3,919 s  -1.9 / +3.6 ps, 0 markers
threshold swap, ``7_1_vt``           12        188 s    +13.0 / +3.6 ps
GDS of ``7_1_vt``                    1         2 min
===================================  ========  =======  ==============================

A trial ``signoff run --only sdc`` on the release ``6_final`` (with the
limits file, its own ``--out``) ran beside the repair until the 30-minute
time-out that it was given stopped it, and CI ran beside the detailed
route, so those two stages' times are long.

Global route repair
    658 slew violations found (the release build's stage found 349), 339
    cells resized and 1,386 buffers inserted in 642 nets (51 before);
    setup +4.8 ps at SS, hold -0.2 ps at FF on the global routes, no
    overflow. No pin was left over the limit on the global routes.

ECO
    On the final stage's extraction, with the limits read: setup -52.1 ps
    at SS, hold -39.8 ps at FF. 11 clock drivers resized (23 over 70 ps
    at SS left, all BUFx16f already); the slices' registers 55.9 ps after
    the top's, so no delay buffer; 68 slew violations repaired with 96
    buffers in 66 nets; setup repaired by resizing 58 cells; 2,483 hold
    buffers for 12 ps at FF. 5,278 nets changed; 36,634 signal nets routed
    again and 713 clock nets kept; the router reached 0 markers in eight
    passes at the first attempt, and the antenna check found none.
    Extracted: setup -1.9 ps at SS (one endpoint, ``g_slice[1]``'s
    ``ar_valid`` to ``m0_aruser[16]``), hold +3.6 ps at FF.

    The FF hold again fell from the ECO's 12.0 ps to 3.6 ps once routed.
    At the worst endpoint (``slice_req_data[201]``) the final stage read
    11.4 ps, under the margin; the ECO's clock step then resized that
    register's leaf buffer (``clkbuf_leaf_4_clk``, BUFx12f to BUFx16f),
    which the repair read with the old wires, above the margin. That leaf
    net, changed, was routed again: its clock gate took 51.5 ps instead of
    48.7 and the capture clock came 4.2 ps later, while the data's last
    net came out 3.2 ps shorter. Keeping the unchanged clock nets removes
    only part of the drift.

Threshold swap
    Slew: ``_28813_`` (INVx2, R to SL) on ``slice_req_data[587]`` at
    343.8 ps, and ``place7923`` (BUFx2, L to R, then SL) on ``net7923``;
    then none over at SS. Setup: ``_27884_`` (OA211x2, R to SL) took the
    worst slack at SS from -1.9 to +13.0 ps; FF hold stayed at +3.6 ps.

Sign-off
--------

``signoff run signoff/saury_top.toml --record -j 12`` on ``7_1_vt`` at
commit 04e435a (whose change from 4e44566 is the pending file), 57
minutes:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 1114 s
    PASS  slack        39 of 39 items passed, 1115 s
    PASS  clocks       16 of 16 items passed, 1942 s
    PASS  sdc          23 of 23 items passed, 1943 s
    OPEN  ir           0 of 2 items passed, 1980 s
          fail drop/VDD: 2.9019 % (at most 2);  fail drop/VSS: 3.7874 % (at most 2)
    PASS  routing      6 of 6 items passed, 2582 s
    PASS  drc          3 of 3 items passed
          note: 125193 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF OPEN saury_top (not signed off): 28 passed; open: ir;
          not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===================  ===================
top, full sign-off                     release run          this run
                                       (``7_eco``)          (``7_1_vt``)
=====================================  ===================  ===================
setup WNS at SS / TT / FF, func        +10.6 / +233.1 /     +13.0 / +274.1 /
                                       +349.3 ps            +341.9 ps
setup TNS                              0                    0
hold WNS at SS / TT / FF, func         +25.8 / +11.0 /      +20.5 / +14.1 /
                                       +2.6 ps              +3.6 ps
shift setup at SS, hold at FF          +871.7 / +2.6 ps     +871.2 / +3.6 ps
reset removal at FF, shift             +17.6 ps             +17.0 ps
slew over the limit at SS              2 pins (730 slice    0 (worst 0.2961 ns,
                                       pins unchecked)      a slice pin)
register clock mean, skew at SS        416.0, 76.7 ps       394.0, 73.5 ps
port skew at SS                        32.6 ps              29.2 ps
clock-pin slew at TT                   45.5 ps              46.2 ps
power at TT                            307.6 mW             307.7 mW
placed cells, utilization              34,667, 76.9%        36,003, 77.1%
DRC stock-rule markers                 124,386              125,193
IR drop, VDD / VSS ('tool:' row)       2.90% / 3.79%        2.90% / 3.79%
=====================================  ===================  ===================

Setup at FF in the first table is the worst of its items (+341.9 ps at
``output_setup``); the register-to-register figure is +390.4 ps. The IR
check was also run alone on the release ``7_eco`` at the start of this
work (``--only ir``, 23 minutes), with the same figures.

Own checks
----------

``make own-checks-early`` ran beside the sign-off and ``make
own-checks-late`` after it, on ``7_1_vt`` and the slice's ``6_final``; all
eight pass (``build/checks/summary.txt``):

======================  ======================================================
check                   result
======================  ======================================================
slice-layout-checks     floorplan and placement targets, both modes
cell-shares             SLVT 3.8% of the top's standard cells (at most 35%)
clock-report            top clk at SS: mean 394.0 ps, skew 73.5 ps
xcheck                  four-state simulation
scan-shift              slice 4 chains, 1,364 shifts; top 20 chains, 2,931
check-withdrawn-all     120 files, no reference to fakeram_256x128
flat-timing             every corner and mode met (below)
ir-landings             1.92% (VDD) and 1.52% (VSS) at the slices' landings
======================  ======================================================

.. code-block:: text

    corner mode   registers setup_wns   setup_tns  hold_wns    hold_tns  verdict
    SS     func       43678      15.3         0.0      20.5         0.0  met
    SS     shift      43678     871.2         0.0      20.5         0.0  met
    FF     func       43678     359.3         0.0       3.6         0.0  met
    FF     shift      43678    1024.5         0.0       3.6         0.0  met

Flat timing's worst hold at FF is the same path as sign-off's
(``slice_req_data[201]``, +3.6 ps). The release run's misses,
``g_slice[4]``'s AR outputs into ``u_ar_merge0``'s receive queue for slice
2, are not among its worst paths; those nets still run from the slice pin
to the register with no hold buffer (read in the netlist), and their
slack there was not read one by one. With the flow's own SPEF in place of
sign-off's, FF func read the same +3.6 ps.

The IR stand-in reads 1.01% (VDD) and 0.57% (VSS) at the top's cells. A
session without case analysis on ``scan_en`` and ``test_mode``, with the
limits file, found no pin over its slew limit at SS on ``7_1_vt``, so the
scan enable trees, which both modes hold constant, are within it too.

Register skew
-------------

The 50 ps aim is missed after three different attempts: the leaf-first
tree (98.6 ps, runs/11_top_rebuild.rst), the branch balance that delays a
nested tree buffer at its own leaves (77.9 ps, runs/12_top_closure.rst),
and clock drivers sized on the global routes (76.7 ps,
runs/13_release.rst). This build reads 73.5 ps at a mean of 394.0 ps. The
upper tree's branches spread again once routed, and each leaf clock
gate's delay moves with its routed load (41.6 to 51.5 ps for ICGx3 in the
paths above). Sign-off's clock checks pass: clock-pin slew 46.2 ps at TT,
port skew 29.2 ps at SS.

Not done
--------

- The placement and tree stages do not read the limits file, so the
  global route repair buffers the slice-pin nets (1,386 buffers); a
  rebuild from placement would take them earlier.
- The ECO's hold margin covers the drift of this build with 3.6 ps left,
  not by construction: a resized clock driver's net is timed with its old
  wires and routed again.
- ``flow/top/finish.tcl`` shares six lines of output writing with
  ``flow/top/outputs.tcl``; it was left alone, since it is an input of the
  final stage's stamp.
