# Saury-MW

Saury-MW is the compressed-surface header walker and prefetcher of a mobile
GPU's memory interface. A request names a surface, a tile and a byte range;
the block finds the tile's 128-bit header, sums its sub-block lengths and
issues one AXI4 INCR burst for the compressed bytes. Headers are cached in
eight identical slices, hardened once as `saury_slice` and placed eight times
under the top level `saury_top`, with 56 SRAM macros in all. The target is
ASAP7 at 850 MHz (clk) with a 400 MHz AHB-Lite configuration port (hclk).

![Routed top: slices as outlines, the strips' cells and the signal routing](runs/images/top_routed_signals.png)

The specification is in `doc/`: the plan (floorplan, clocking, pipeline,
budgets), the interface (ports, registers, formats and the outcome wherever
requests meet), the integration notes and the plan-review table. The top's
clock trees are drawn in `runs/images/top_clock_tree.png`.

## Targets and results

Every figure in the table below comes from one run of the RTL of commit
47f4d90 (runs/22_core_reset.rst, runs 77 to 83): `make signoff` in a fresh
clone at commit 0f27c0d, whose flow is that of this commit, in a build
folder that two stopped starts had used first, with the top's sign-off run
as `signoff run signoff/saury_top.toml --record` in its place, then
`signoff run signoff/saury_slice.toml --release` on that build. Its own
checks ran with the clock report of commit 71a2545 and the check cases of
commit c032fa9. The run is not a release. Release 1.1 (commit d4056fb,
runs/19_release_1_1_third_run.rst) and every earlier run are superseded.
Release 1.2 (the top's clock tree from the plan's derivation, hold
buffers cut at their causes, the ECO estimating its changed nets) was
never run as a release, and this run carries its flow.

The slice is signed off: SIGNOFF PASS with the release bars, with release
1.1's figures to the last digit. The top is not signed off: SIGNOFF OPEN,
28 passed, open on one row alone, the IR drop, which is the 'tool:' row in
`signoff/pending`. Every own check passed, the clock report among them:
every clock-network pin is within 60 ps at TT.

| target | specification | result | from |
|---|---|---|---|
| requests taken per cycle, all hits | at least 2 | 2.000 | bench `+test=workload` |
| bursts issued per cycle, all hits | at least 2 | 2.000 | bench `+test=workload` |
| hit latency, request to AR | at most 11 cycles | 10 | bench `+test=workload` |
| fill latency, fill beat to AR | at most 11 cycles | 7 | bench `+test=workload` |
| slice sign-off | SIGNOFF PASS | PASS, 29 checks, with the release bars (`--release`) | run 77 |
| slice setup WNS, func, SS / TT / FF | no violation | +30.5 / +158.6 / +216.7 ps, TNS 0 | run 77 (slice release run) |
| slice hold WNS, func, SS / TT / FF | no violation | +15.5 / +12.0 / +7.5 ps, TNS 0 | run 77 (slice release run) |
| slice shift setup / hold WNS at SS | no violation | +5,721 / +15.5 ps | run 77 (slice release run) |
| slice clock arrival at SS, skew | at most 250 ps | 224 ps mean, skew 38.7 ps | run 77 (slice release run) |
| slice DRC, LVS, router violations | clean | 0 (11,195 stock-rule markers), clean, 0 | run 77 (slice release run) |
| slice IR drop, fed at the top's landings | at most 1% | 0.68% (VSS), 0.59% (VDD) | run 77 (slice release run) |
| slice power, workload at TT | | 37.8 mW | run 77 (slice release run) |
| slice cells, utilization | 22,000 planned | 22,019 synthesized, 27,237 placed, 56.2% | run 77 (slice release run) |
| slice outline | at most 14,714 um2 | die 126.144 x 116.640 um (14,713.4 um2), core 121.824 x 112.320 um | run 77 (slice release run) |
| MISS_ENTRIES | 8 to 24 | 8 | RTL |
| SLVT share | at most 35% | slice 12.3%, top 4.6% | run 77 and 83, `make own-checks` |
| coverage, lines / branches | at least 90% | slice 100 / 100%, top 99.6 / 99.4% | full runs (top: run 83) |
| mutants, all / control | 26 of 30, 14 of 20 | slice 29 / 19, top 28 / 17 | `signoff run --only design,bench,coverage,mutants` at both levels (runs/15_survivors.rst); top also in run 83 |
| references to the withdrawn fakeram_256x128 | none | none (127 files) | run 83, `make check-withdrawn-all` |
| top cells | 26,000 planned | 25,710 synthesized, 31,756 placed and routed (by stage in runs/22) | run 83 |
| top outline | at most 162,895 um2, 2:1 | die 570.780 x 285.390 um (162,894.9 um2), core 568.620 x 283.230 um | run 83 |
| top sign-off | SIGNOFF PASS | OPEN, 28 passed: open only on ir ('tool:' row) | run 83 |
| top setup WNS, func, SS / TT / FF | no violation | +11.7 / +240.1 / +343.4 ps, TNS 0 | run 83 |
| top hold WNS, func, SS / TT / FF | no violation | +30.9 / +20.8 / +11.9 ps, TNS 0 | run 83 |
| top shift setup / hold WNS | no violation | +900.3 (SS) / +11.9 (FF) ps; reset removal +15.3 ps (FF, shift), recovery +398.9 ps (SS, func) | run 83 |
| top slew, capacitance | within Liberty, 320 ps at the slices' pins | 0 pins over at every corner (worst 286.9 ps at SS, 291.7 ps at FF); capacitance within | run 83 |
| top register clock at SS | skew at most 50 ps (aim) | 407.8 ps mean, skew 44.6 ps in sign-off, 56.0 ps with the slices counted through their view (clock report); port skew 25.1 ps (clk, func); register clock slew 45.5 ps at TT; 0 of 9,019 clock-network pins over 60 ps at TT (worst 53.1 ps); clock power 2.80 mW in sign-off's split | run 83, `make clock-report` |
| top DRC, LVS, router, grid | clean | 0 beyond stock (129,037 stock-rule markers), LVS clean, 0, pass | run 83 |
| top IR drop | at most 2.0% (top's share of 3%) | sign-off 2.90% (VDD) / 3.79% (VSS) at the slices' pin middles ('tool:' row); own check 1.92% / 1.52% at the slices' landings | run 83, `make ir-landings` |
| top power, workload at TT | | 307.8 mW | run 83 |
| top utilization | | 76.7% with slices | run 83 |
| ports closed after the fall of a reset | no transfer while the logic behind is in reset | req*_ready, fill*_ready, m*_arvalid 0 at every clk edge 1.4 ns or more after rst_n falls (1,383.1 ps at SS); cfg_hresp 0 at every hclk edge 1.7 ns or more after hresetn falls (1,687.6 ps); bench `core_reset_fall` passes | run 83, `make top-reset-fall` |
| flat timing across both levels | no violation | setup SS +11.7 ps (func), +900.3 ps (shift); hold SS +23.1 ps, FF +8.3 ps (func and shift) | run 83, `make flat-timing` |
| scan shift through every chain | passes | slice 4 chains, 1,364 shifts; top 20 chains, 2,929 shifts; both pass | run 83, `make scan-shift` |

## Status

The RTL was frozen at commit d3ac61a and changed twice since (the plan,
RTL freeze). At commit d459248 `cfg_hreadyout` is set by `hresetn`
directly, so that it reads 1 through every reset as AMBA AHB-Lite asks. At
commit 47f4d90 the synchronized reset clears the flops of `req*_ready`,
`fill*_ready`, `m*_arvalid` and `cfg_hresp` asynchronously, so that no
port takes a transfer once its logic is in reset and none of these pins
can go metastable when the reset falls.

Signed off: the slice, in full in both modes, with the release bars
(SIGNOFF PASS in its release run). The design as a whole is not signed off.

Closed at this commit:

- specification, plan-review tables, Murphi models (`make model`), Python
  reference model and its generated cases;
- full RTL of both levels, all eight slices and 56 macros, with assertions
  on every queue and on miss-entry admission;
- self-checking top-level testbench, twelve runs, with the slice tested
  where it stands; it judges the AHB outputs from the first edge of every
  fabric reset, drives back-to-back pipelined transfers with wait states,
  and lets `rst_n` fall at 18 points of a `clk` cycle with every port
  offering a transfer (`core_reset_fall`, in the `core_reset` run);
  coverage in CI at both levels;
- the top built with the clock tree derived in the plan ("Clock tree"):
  BUFx12f trunks to the slices' clock pins and the strip leaves, clock
  gates cloned per group of registers, scan chains restitched by leaf, a
  hold margin from the measured estimate-to-extraction gap, its whole
  supply grid in the floorplan stage, an ECO that estimates its changed
  nets on their global routes before judging its repairs, and a threshold
  swap on the ECO's routes (`7_1_vt`); in run 83 timing (setup and hold
  at every corner, in both modes, recovery and removal), electrical (slew
  and capacitance, the slices' pins included), clocks, function,
  equivalence, gate-level simulation, crossings, power, DRC, LVS,
  routing, grid, sdc, levels and the outline goals pass;
- the top's clock in run 83: mean register insertion 407.8 ps at SS (691.1
  ps in release 1.1), register skew 44.6 ps in sign-off (99.4 ps), clock
  power 2.80 mW in sign-off's split (3.79 mW), every clock-network pin
  within 60 ps at TT (`make clock-report`: 0 of 9,019 over, the worst
  53.1 ps); 1,216 hold buffers (7,225), by class in runs/22;
- the lead that a reset's fall needs before an edge for the cleared pins
  to read 0 there (`make top-reset-fall`), given in the interface and the
  integration notes: 1.4 ns for `rst_n`, 1.7 ns for `hresetn`;
- a slew limit of 320 ps at the slices' pins
  (`constraints/saury_top_limits.sdc`), which the slices' timing models
  do not carry: read from placement on, by sign-off and by the hand-off's
  SDC;
- the ECO routes again only the nets of new, resized or moved cells, and
  the nets of pins whose M2 strip reaches 5 nm or less past the edge of
  one of the router's first-iteration workers, the cause of every
  DRT-1231 stop recorded (runs/18). In run 83 it routed 213 changed nets
  and 76 such nets; its first attempt stopped on DRT-1231 and the second,
  with the stuck pin's net, routed clean;
- the top's constraints add the slices' own margins that the views leave
  out, and flat timing joins both levels' parasitics at the slice pins;
- `make signoff` from an empty build folder, with the hand-off views
  (`make handoff`) and the integration notes;
- the project's own checks, each shown to fail on a bad input
  (`make check-cases`, 23 cases, five of them for the slice's placement
  gate; flat timing fails on any violated corner or mode).

Open:

- IR drop, a 'tool:' row in `signoff/pending`, unchanged with signoff
  1.6d on `7_1_vt` of run 83: sign-off draws each slice's power at the
  middle of its M5 supply pins, so the drop along the slice's own straps
  counts as the top's (2.90% / 3.79%), while the layout feeds those straps
  every 8 um; `make ir-landings` stands in and passes (1.92% / 1.52% at
  the landings);
- register skew with the slices counted through their view: 56.0 ps
  against the 50 ps aim at SS, after one attempt (64.8 ps in runs/21),
  limited by the slice view's own spread between its shortest and longest
  clock tree path and by the slices that reach their clock pins later
  once routed;
- the eight pin flops with an asynchronous clear or set (`req*_ready`,
  `fill*_ready`, `m*_arvalid`, `cfg_hresp`, `cfg_hreadyout`) are not scan
  flops, because no ASAP7 scan flop has an asynchronous pin; seven of them
  since commit 47f4d90;
- a reset's fall reaches the far pins through the whole reset tree, so
  the lead is 1.4 ns, more than a `clk` period: a port may still show a
  handshake at the first edge after the fall, and that transfer is lost
  with the rest of the traffic that the reset cuts. A faster path straight
  from the pin failed sign-off's crossings check (runs/22);
- `cfg_hrdata` keeps its synchronous reset: at the edge where the fall of
  `hresetn` takes effect, a read that completes there can still load data
  that changes near the edge. It is payload, read only at a completion;
- the bench's reset monitor judges the ready and valid outputs from the
  third edge of each reset on; the first edge is judged by
  `core_reset_fall` alone;
- the global route estimate against the extraction: in run 83 the
  repaired global route read +32.5 ps at SS and `6_final` -94.5 ps, on the
  input skid's count to the crossbar queue heads, and the ECO's estimate
  of its changed nets read +16.2 ps where they routed to -10.9 ps
  (`make top-rc-correlation` was not run on this build; 34.9 ps off in
  runs/21, 75.5 ps in release 1.1);
- margins: setup at SS +11.7 ps; hold at FF +11.9 ps, and +8.3 ps in flat
  timing; reset removal at FF +15.3 ps (shift);
- repeatable runs: the tree orders clock pins by name since release 1.1,
  and stages run again from the same inputs have given the same databases
  (runs/19); in run 83 the top's shift hold, global route and repair
  stages were kept from a stopped start of the same inputs because its
  tree database matched. A whole `make signoff` has not been run twice;
- the scripted ECO stage of the slice (`make slice-eco`) is not needed at
  this commit and is outside `make signoff` and CI; it last ran at commit
  c40cd07 (runs/06_slice_signoff.rst).

## Tools

The project needs the `signoff` command installed on the machine, which is
its sign-off: only `SIGNOFF PASS` from `signoff run signoff/NAME.toml` is
signed off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the four-state simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its checks, and `signoff run --early` at both levels |
| `make signoff` | both levels from RTL to GDS, `signoff run` on the slice beside the top's flow and then on the top with the database checks of `make own-checks` beside it, the checks that read its output, and `make handoff` (several hours, 15 cores) |
| `make slice-final slice-views slice-reports` | slice synthesis to GDS, its abstract and timing views (one corner a session), timing reports per corner and mode |
| `make slice-eco` | the scripted ECO stage on the routed slice (not needed at this commit) |
| `make top-final top-eco top-timing` | top synthesis to GDS with the slices merged, the ECO on the routed top in one round (`7_eco`: clock drivers over their limit, slice balance, functional repair and the shift mode's reset removal, then only the nets of new, resized or moved cells routed again, with a retry on DRT-1231), the threshold swap on its routes, with a split routed again for any net that no faster flavour mends (`7_1_vt`, the database that sign-off reads), and the routed timing per corner and mode (needs the slice views) |
| `make top-reset-fall` | the lead that the fall of `rst_n` and `hresetn` needs before a clock edge for the pins that their flops clear to read 0 there, on the database that sign-off reads, at SS, TT and FF |
| `make ir-sources`, `make slice-ir-sources` | the top's supply feed points on its M9 straps (`signoff/saury_top.sources.toml`) and the slice's at the top's landings on its M5 straps (`signoff/saury_slice.sources.toml`), both generated and committed |
| `make handoff` | the views for chip integration in `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, a manifest), listed in the integration notes |
| `make own-checks` | flat timing, clock report, Vt shares, scan shift, four-state simulation, withdrawn-macro and layout checks on the final databases (`own-checks-early` reads only the databases, `own-checks-late` what the top's sign-off run wrote) |
| `make check-cases` | each own check on its bad input from `tests/cases`; passes only if every one fails |
| `make model` | both Murphi models (outside CI) |
| `make pictures` | the layout pictures in `runs/images`, among them the routed top's signals and clock trees (`make top-pictures`) |

`build/` holds every result and is never committed. Runs and their records
are in `runs/`.
