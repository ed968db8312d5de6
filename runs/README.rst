Runs
====

One row a run that decided something. Timing is setup at SS in func mode
with OCV and uncertainty; hold is at SS with ideal clocks until the clock
tree is built. Overflow and DRC wait for routing.

===  ======  =====================  =========  ==========  ==========  ========  =====  ==============  ===========================
run  level   stage reached          WNS (ns)   TNS (ns)    hold (ns)   overflow  DRC    area (um2)      record
===  ======  =====================  =========  ==========  ==========  ========  =====  ==============  ===========================
1    both    synthesis                                                                   slice 3,028     01_first_synthesis.rst
                                                                                         top 4,012
2    slice   global placement       +0.0165    0           +0.0133                      7,203 (52.6%)   02_slice_placement.rst
3    top     global placement       -1.305     -274.2      +0.011                       5,018           03_top_placement.rst
4    top     global placement       +0.012     0           +0.012                       5,052           03_top_placement.rst
5    both    bench and mutants                                                                           04_bench_and_mutants.rst
6    slice   detailed route, GDS    -0.0141    -0.0239     -0.0022 FF  0         2      7,608 (56%)     05_slice_backend.rst
7    slice   full sign-off, PASS    +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   06_slice_signoff.rst
8    top     clock tree             -0.0245    -0.0263     -0.0012 FF                    87% w/ slices   07_top_backend.rst
9    top     global route           -0.213     -26.8       -0.0036 FF  1,333                            07_top_backend.rst
10   top     full sign-off, OPEN                                                                         07_top_backend.rst
11   top     global route (trial)                                      864                              08_top_route.rst
12   top     clock tree             -0.0209    -0.0695     -0.0036 FF                                   08_top_route.rst
13   top     global route repaired  -0.0104    -0.0338     +0.0050 FF  99                               08_top_route.rst
14   top     detailed route, GDS    -0.0643    -1.133      -0.0500 FF  0         5                      08_top_route.rst
15   top     sign-off on 6_final                                                                         08_top_route.rst
16   top     final, nets renamed    -0.0646    -3.659      -0.0117 FF  0         5                      09_top_eco.rst
17   top     ECO routed, extracted  -0.0476    -0.1087     +0.0050 FF  0         0                      09_top_eco.rst
18   top     full sign-off, OPEN    -0.0471    -0.106      +0.0043 FF  0         0                      09_top_eco.rst
19   slice   full sign-off, PASS    +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   10_slice_ir_landings.rst
20   top     clock tree             +0.0173    0           +0.0043 FF                                   11_top_rebuild.rst
21   top     global route repaired  -0.1062    -0.844      +0.0037 FF  0                                11_top_rebuild.rst
22   top     global route repaired  +0.0062    0           +0.0037 FF  0                                11_top_rebuild.rst
23   top     detailed route, final  -0.0364    -0.813      -0.0291 FF  0         0                      11_top_rebuild.rst
24   top     ECO routed, extracted  -0.0516    -2.060      -0.0049 FF  0         0                      11_top_rebuild.rst
25   top     second ECO round       -0.0184    -0.0685     +0.0076 FF  0         1,452                  11_top_rebuild.rst
26   top     full sign-off, FAIL    -0.0515    -2.105      -0.0049 FF  0         0      5,591 (76.8%)   11_top_rebuild.rst
27   top     clock tree             +0.0169    0           +0.0063 FF                                   12_top_closure.rst
28   top     global route repaired  +0.0062    0           +0.0037 FF  0                                12_top_closure.rst
29   top     detailed route, final  -0.0313    -0.349      -0.0207 FF  0         0                      12_top_closure.rst
30   top     ECO clock round        -0.0228                -0.0307 FF            953                    12_top_closure.rst
31   top     full sign-off, FAIL    -0.0313    -0.349      -0.0063 FF  0         0      5,502 (76.7%)   12_top_closure.rst
32   top     ECO clock, rerouted    -0.0133    -0.0522     -0.0295 FF  0         0                      12_top_closure.rst
33   slice   release sign-off PASS  +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   13_release.rst
34   top     clock tree             +0.0169    0           +0.0063 FF                                   13_release.rst
35   top     global route repaired  +0.0075    0           +0.0025 FF  0                                13_release.rst
36   top     detailed route, final  -0.0247    -0.0871     -0.0193 FF  0         0                      13_release.rst
37   top     ECO routed, extracted  +0.0106    0           +0.0036 FF  0         0                      13_release.rst
38   top     full sign-off, OPEN    +0.0106    0           +0.0026 FF  0         0      5,770 (76.9%)   13_release.rst
39   top     global route repaired  +0.0048    0           -0.0002 FF  0                                14_top_electrical.rst
40   top     detailed route, final  -0.0521    -2.207      -0.0359 FF  0         0                      14_top_electrical.rst
41   top     ECO routed, extracted  -0.0019    -0.0019     +0.0036 FF  0         0                      14_top_electrical.rst
42   top     threshold swap         +0.0130    0           +0.0036 FF  0         0                      14_top_electrical.rst
43   top     full sign-off, OPEN    +0.0130    0           +0.0036 FF  0         0      6,156 (77.1%)   14_top_electrical.rst
44   both    bench and mutants                                                                           15_survivors.rst
45   top     global route repaired  +0.0203    0           +0.0002 FF  0                                16_top_correlation.rst
46   top     detailed route, final  -0.0262    -0.155      -0.0111 FF  0         0                      16_top_correlation.rst
47   top     global route repaired  +0.0188    0           +0.0129 FF  0                                16_top_correlation.rst
48   top     detailed route, final  -0.0841    -3.609      -0.0203 FF  0         0                      16_top_correlation.rst
49   top     ECO routed, extracted  +0.0137    0           +0.0065 FF  0         0                      16_top_correlation.rst
50   top     threshold swap         +0.0137    0           +0.0116 FF  0         0                      16_top_correlation.rst
51   slice   full sign-off, PASS    +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   17_release_1_1.rst
52   top     global route repaired  -0.0065    -0.0197     +0.0099 FF  0                                17_release_1_1.rst
53   top     detailed route, final  -0.0820    -2.000      -0.0017 FF  0         0                      17_release_1_1.rst
54   top     ECO routed, extracted  +0.0070    0           +0.0096 FF  0         0                      17_release_1_1.rst
55   top     full sign-off, FAIL    +0.0112    0           +0.0103 FF  0         0      6,122 (77.1%)   17_release_1_1.rst
56   top     full sign-off, OPEN    +0.0157    0           +0.0068 FF  0         0      6,122 (77.1%)   18_release_1_1_second_run.rst
57   slice   release sign-off PASS  +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   18_release_1_1_second_run.rst
58   top     global route repaired  +0.0107    0           +0.0054 FF  0                                18_release_1_1_second_run.rst
59   top     detailed route, final  -0.0444    -1.689      -0.0012 FF  0         0                      18_release_1_1_second_run.rst
60   top     ECO routed, extracted  -0.0371    -0.147      +0.0059 FF  0         0                      18_release_1_1_second_run.rst
61   top     threshold swap         +0.0074    0           +0.0059 FF  0         0                      18_release_1_1_second_run.rst
62   top     full sign-off, FAIL    +0.0132    0           +0.0064 FF  0         0      6,125 (77.1%)   18_release_1_1_second_run.rst
63   slice   release sign-off PASS  +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   19_release_1_1_third_run.rst
64   top     global route repaired  +0.0110    0           +0.0053 FF  0                                19_release_1_1_third_run.rst
65   top     detailed route, final  -0.0645    -2.655      -0.0013 FF  0         0                      19_release_1_1_third_run.rst
66   top     ECO routed, extracted  -0.0124    -0.0323     +0.0047 FF  0         0                      19_release_1_1_third_run.rst
67   top     threshold swap         +0.0031    0           +0.0047 FF  0         0                      19_release_1_1_third_run.rst
68   top     full sign-off, OPEN    +0.0080    0           +0.0057 FF  0         0      6,125 (77.1%)   19_release_1_1_third_run.rst
69   top     global route repaired  +0.0244    0           +0.0082 FF  8                                20_top_tree_trial.rst
70   top     detailed route, final  +0.0208    0           +0.0008 FF  0         0                      20_top_tree_trial.rst
71   slice   release sign-off PASS  +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   21_tree_rebuild.rst
72   top     global route repaired  +0.0557    0           +0.0083 FF  9                                21_tree_rebuild.rst
73   top     detailed route, final  +0.0208    0           +0.0049 FF  0         0                      21_tree_rebuild.rst
74   top     ECO routed, extracted  +0.0218    0           +0.0072 FF  0         0                      21_tree_rebuild.rst
75   top     threshold swap         +0.0218    0           +0.0120 FF  0         0      5,471           21_tree_rebuild.rst
76   top     full sign-off, FAIL    +0.0256    0           +0.0121 FF  0         0      5,471           21_tree_rebuild.rst
77   slice   release sign-off PASS  +0.0305    0           +0.0075 FF  0         0      3,982 (56.2%)   22_core_reset.rst
78   top     placement, crossings                                                                        22_core_reset.rst
79   top     global route repaired  +0.0325    0           +0.0085 FF  4                                22_core_reset.rst
80   top     detailed route, final  -0.0945    -3.298      +0.0062 FF  0         0                      22_core_reset.rst
81   top     ECO routed, extracted  -0.0109    -0.1248     +0.0088 FF  0         0                      22_core_reset.rst
82   top     threshold swap         +0.0078    0           +0.0120 FF  0         0      5,500           22_core_reset.rst
83   top     full sign-off, OPEN    +0.0117    0           +0.0119 FF  0         0      5,500 (76.7%)   22_core_reset.rst
===  ======  =====================  =========  ==========  ==========  ========  =====  ==============  ===========================

Run 6 is the slice's clock tree, routing and fill on the scripts of commit
6fefa2f (hold at FF with the clock tree built). Runs 1, 2 and 4 are reproduced by ``make slice-place`` and ``make top-report``
at commit 6c0c2e4. Run 3 was on earlier RTL and scripts. Areas are standard
cells only (the slice's macros add 3,651 um2).

Run 7 is the full sign-off run of the slice on the flow of commit 72620f2
(``signoff run signoff/saury_slice.toml --record``). Its area counts cells
without fill and taps as the sign-off command does, so it is not comparable
with run 6.

Runs 8 and 9 are the top's clock tree and global route on the views of the
routed slice (flow of commit 60992ad, before the slices were put on the M5
track grid). Run 10 is ``signoff run signoff/saury_top.toml`` at commit
60992ad with no routed top: its function, size and goal checks pass and
every layout check stands in ``signoff/pending``.

Run 11 is a global route of the placed top on the 538.380 um die with
7.83 and 15.93 um strips, on the placed slice's views and without a clock
tree; on 20 um strips the same trial left 15 overflows. Runs 12 to 14 are
the top on 20 um strips and the routed slice's views (``make top-final
TOP_THREADS=8`` on the flow of commit 7b5eb6c). Run 14's timing and markers are sign-off's on ``6_final``
(run 15), whose DRC column counts the router's markers.

Run 16 is the final stage run again on the same routes with the nets that
share a clock buffer's name renamed, so that their parasitics are read; run
17 is the ECO stage (``make top-eco TOP_THREADS=8``), both with the flow's
own extraction. Run 18 is ``signoff run signoff/saury_top.toml --record``
on ``7_1_supply`` (ECO and supply stages), whose DRC column counts the
deck's markers beyond stock. Runs 16 to 18 are on the flow of commit
c29f516.

Run 19 is the slice's full sign-off with its IR sources at the top's
landings (commit 9464157, slice databases of commit 72620f2). Runs 20 to 26
are the top rebuilt from synthesis with the leaf-first clock tree and the
grid built in the floorplan stage (``make top-eco TOP_THREADS=14``): run 21
is the global-route repair that freed ``test_mode`` for hold repair, and
run 22 the same stage on the flow of commit 26e3ef8; runs 23 and 24 are the
final stage and the first ECO round on the flow of commit 74e5e14, both
with the flow's own extraction, and run 25 the second ECO round, whose
router kept 1,452 markers (the DRC column counts them). Run 26 is ``signoff
run signoff/saury_top.toml --record -j 14`` on ``7_eco``, whose hold column
gives FF in func (shift-mode removal is -0.0357 at FF) and whose area is
sign-off's cell area.

Runs 27 to 31 are the top placed again on the flow of commit ff3babb, with
the slices' margins in the top's constraints and the branch balance that
delays a nested tree buffer at its own leaves (``make top-eco``, 12 threads,
placement on 4). Run 30 is the ECO's clock round before its router stopped
on DRT-1231, with its estimated timing and the markers of the in-session
full reroute that followed; three later attempts stopped on other pins.
Run 31 is ``signoff run signoff/saury_top.toml -D top_final=6_final
--record -j 14``, whose hold column gives FF in func and shift alike. Run
32 is the clock round again on the flow of this record's last commit, its
second attempt routing every signal net afresh, with its own extraction.

Runs 33 to 38 are release 1.0 (runs/13_release.rst): both levels built
from an empty build folder in a fresh clone, the top on the flow of commit
c6482d3 (``make signoff``, top stages on 12 threads, placement on 4). Run
33 is ``signoff run signoff/saury_slice.toml --release`` on that build's
slice; runs 34 to 37 carry the flow's own timing; run 38 is ``signoff run
signoff/saury_top.toml --record -j 12`` on its ``7_eco``, whose hold
column gives FF in func and shift alike and whose area is sign-off's cell
area.

Runs 39 to 43 are the top built again from its global route repair in the
release clone (runs/14_top_electrical.rst), with the slew limit at the
slices' pins read by the repair, the ECO keeping unchanged clock nets'
routes, and the threshold swap stage ``7_1_vt`` (``make top-eco``, 12
threads): the stages on the flow of commit b08bb2d, the threshold swap on
that of commit 4e44566. Run 43 is ``signoff run signoff/saury_top.toml
--record -j 12`` on ``7_1_vt``, whose hold column gives FF in func and
shift alike and whose area is sign-off's cell area.

Run 44 is the benches, coverage and mutants of both levels after the core
reset case (runs/15_survivors.rst). Runs 45 to 50 are the top built again
from placement in the working build (runs/16_top_correlation.rst, ``make
top-eco``, 12 threads from the tree stage on, placement on 4), with the
flow's own extraction and no sign-off run: runs 45 and 46 on the flow of
commit 85c8929 with the tree of release 1.0, runs 47 to 50 on that of
commit d422373 with clusters of 16 and feed buffers.

Runs 51 to 55 are release 1.1 (runs/17_release_1_1.rst): ``make signoff``
from a fresh clone of commit d6bb21e with an empty build folder, 12
threads for the top from the tree stage on, 4 for its placement and 8 for
the slice. Run 51 is the slice's sign-off there and its ``--release``
run, both PASS. Run 55 is the top's sign-off in ``make signoff``, which
failed on the record check alone beside the open IR row; the
``--record`` run after it on the same ``7_1_vt`` gave SIGNOFF OPEN on the
IR row alone. Release 1.0's
runs (runs/13_release.rst and runs/14_top_electrical.rst) are superseded.

Run 56 is the top's sign-off in ``make signoff`` from a fresh clone of
commit 9cb9270 (the flow of commit d6bb21e) with an empty build folder,
on another machine than runs 51 to 55 (runs/18_release_1_1_second_run.rst).
Runs 57 to 62 are ``make signoff`` from a fresh clone of commit 31df4d5
with an empty build folder, the release 1.1 run of that record, with the
same thread counts as runs 51 to 55: run 57 is the slice's ``--release``
run, PASS; runs 58 to 61 are the top's stages with the flow's own
extraction; run 62 is the top's sign-off, which failed on slew at 15
pins of one net beside the open IR row. Runs 51 to 55 are superseded.

Runs 63 to 68 are release 1.1: ``make signoff`` from a fresh clone of
commit d4056fb with an empty build folder, with the same thread counts as
runs 51 to 62 (runs/19_release_1_1_third_run.rst). Run 63 is the slice's
``--release`` run, PASS; runs 64 to 67 are the top's stages with the
flow's own extraction; run 68 is the top's sign-off, SIGNOFF OPEN on the
IR 'tool:' row alone, whose figures the ``--record`` run on the same
``7_1_vt`` wrote to ``runs/signoff.csv``. Runs 56 to 62 are superseded.

Runs 69 and 70 are the top's tree stage, global route and detailed route
with the derived clock tree on release 1.1's placement
(runs/20_top_tree_trial.rst); their build was lost with the machine, and
the figures are those that the runs printed. Runs 71 to 76 are ``make
signoff`` from a fresh clone of commit 4b9e3de with an empty build folder
(runs/21_tree_rebuild.rst), with the thread counts of runs 63 to 68; its
ECO stopped on STA-1670 and ran again with the fix of commit 004e64f on
the same build. Run 71 is the slice's ``--release`` run on that build,
PASS. Run 76, the top's sign-off on that ``7_1_vt``, gave SIGNOFF FAIL on the
record check alone (cell area below release 1.1's) beside the open IR
'tool:' row. These runs are not a release, and release 1.1 (runs 63 to 68) stood until
run 83.

Runs 77 to 83 are ``make signoff`` from a fresh clone with the RTL of
commit 47f4d90, whose pin flops the synchronized reset clears
asynchronously, in an empty build folder that two stopped starts had used
first (runs/22_core_reset.rst). Run 78 is sign-off's crossings check on
the placed top of commit 1dfb457, FAIL, which commit d7ce99a reverted; it
is not in the build. Run 83, the top's ``--record`` run on ``7_1_vt``,
gave SIGNOFF OPEN on the IR 'tool:' row alone and wrote
``runs/signoff.csv``. Its figures supersede release 1.1's in the README.
