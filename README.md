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

Release 1.0 is the run of commit c6482d3 (runs/13_release.rst): both
levels built from an empty build folder in a fresh clone by `make signoff`,
after the slice's stages and the top's synthesis, whose inputs did not
change, had been built there first. Slice figures come from its release
run, `signoff run signoff/saury_slice.toml --release` on that build
(SIGNOFF PASS; its figures equal the slice's record of commit 9464157).

Top figures come from the top built again in that clone from its global
route repair, on the flow of commit b08bb2d with the threshold swap stage
of commit 4e44566 (runs/14_top_electrical.rst): `signoff run
signoff/saury_top.toml --record -j 12` on its `7_1_vt` at commit 04e435a
(a change of `signoff/pending` only), and the own checks of `make
own-checks` on the same databases, unless the table names another run.
The top is not signed off: its run is SIGNOFF OPEN on the IR drop alone,
a 'tool:' row whose own check stands in and passes.

The flow has changed since those runs (commits 9b4e8ff to d422373, for
release 1.1): the global route stages use wire RC fitted against a routed
top's extraction, repair hold before routing, and size the clock drivers on
the estimated wires of each round; the tree has smaller sink clusters; the
ECO routes only the nets that it changed. A top rebuilt on that flow is
recorded in runs/16_top_correlation.rst and has not been signed off. Release
1.1, a run of `make signoff` from a clean checkout, has not been made, so
the table below still gives release 1.0's figures.

| target | specification | result | from |
|---|---|---|---|
| requests taken per cycle, all hits | at least 2 | 2.000 | bench `+test=workload` |
| bursts issued per cycle, all hits | at least 2 | 2.000 | bench `+test=workload` |
| hit latency, request to AR | at most 11 cycles | 10 | bench `+test=workload` |
| fill latency, fill beat to AR | at most 11 cycles | 7 | bench `+test=workload` |
| slice sign-off | SIGNOFF PASS | PASS, 29 checks, with the release bars (`--release`) | slice release run |
| slice setup WNS, func, SS / TT / FF | no violation | +30.5 / +158.6 / +216.7 ps, TNS 0 | slice release run |
| slice hold WNS, func, SS / TT / FF | no violation | +15.5 / +12.0 / +7.5 ps, TNS 0 | slice release run |
| slice shift setup / hold WNS at SS | no violation | +5,721 / +15.5 ps | slice release run |
| slice clock arrival at SS, skew | at most 250 ps | 224 ps mean, skew 38.7 ps | slice release run |
| slice DRC, LVS, router violations | clean | 0 (11,195 stock-rule markers), clean, 0 | slice release run |
| slice IR drop, fed at the top's landings | at most 1% | 0.68% (VSS), 0.59% (VDD) | slice release run |
| slice power, workload at TT | | 37.8 mW | slice release run |
| slice cells, utilization | 22,000 planned | 22,019 synthesized, 27,237 placed, 56.2% | slice release run |
| slice outline | at most 14,714 um2 | die 126.144 x 116.640 um (14,713.4 um2), core 121.824 x 112.320 um | slice release run |
| MISS_ENTRIES | 8 to 24 | 8 | RTL |
| SLVT share | at most 35% | slice 12.3%, top 3.8% | `make own-checks` |
| coverage, lines / branches | at least 90% | slice 100 / 100%, top 99.6 / 99.7% | full runs |
| mutants, all / control | 26 of 30, 14 of 20 | slice 29 / 19, top 28 / 17 | `signoff run --only design,bench,coverage,mutants` at both levels (runs/15_survivors.rst) |
| references to the withdrawn fakeram_256x128 | none | none | `make check-withdrawn-all` |
| top cells | 26,000 planned | 25,705 synthesized, 36,003 placed and routed | top full run |
| top outline | at most 162,895 um2, 2:1 | die 570.780 x 285.390 um (162,894.9 um2), core 568.620 x 283.230 um | top full run |
| top sign-off | SIGNOFF PASS | OPEN: 28 passed; open: ir ('tool:' row) | top full run |
| top setup WNS, func, SS / TT / FF | no violation | +13.0 / +274.1 / +341.9 ps, TNS 0 | top full run |
| top hold WNS, func, SS / TT / FF | no violation | +20.5 / +14.1 / +3.6 ps, TNS 0 | top full run |
| top shift setup / hold WNS | no violation | +871.2 (SS) / +3.6 (FF) ps; reset removal +17.0 ps (FF) | top full run |
| top slew, capacitance | within Liberty, 320 ps at the slices' pins | none over at any corner (worst 0.2961 ns at SS, a slice pin); capacitance within | top full run |
| top register clock at SS | skew at most 50 ps (aim) | 394.0 ps mean, skew 73.5 ps, port skew 29.2 ps; clock slew 46.2 ps at TT (at most 60) | top full run, `make clock-report` |
| top DRC, LVS, router, grid | clean | 0 beyond stock (125,193 stock-rule markers), LVS clean (traced), 0, pass | top full run |
| top IR drop | at most 2.0% (top's share of 3%) | sign-off 2.90% (VDD) / 3.79% (VSS) at the slices' pin middles ('tool:' row); own check 1.92% (VDD) / 1.52% (VSS) at the slices' landings, 1.01% / 0.57% at the top's cells | top full run, `make ir-landings` |
| top power, workload at TT | | 307.7 mW (302.2 mW in the eight slices) | top full run |
| top utilization | | 77.1% with slices | top full run |
| flat timing across both levels | no violation | setup SS +15.3 ps (func), +871.2 ps (shift); hold SS +20.5 ps, FF +3.6 ps (func and shift) | `make flat-timing` |
| scan shift through every chain | passes | slice 4 chains, 1,364 shifts; top 20 chains, 2,931 shifts; both pass | `make scan-shift` |

## Status

The RTL was frozen at commit d3ac61a and changed once since, at commit
d459248: `cfg_hreadyout` is set by `hresetn` directly, so that it reads 1
through every reset as AMBA AHB-Lite asks (the plan, RTL freeze).

Signed off: the slice, in full in both modes, with the release bars
(SIGNOFF PASS in its release run). The design as a whole is not signed off.

Closed at this commit:

- specification, plan-review tables, Murphi models (`make model`), Python
  reference model and its generated cases;
- full RTL of both levels, all eight slices and 56 macros, with assertions
  on every queue and on miss-entry admission;
- self-checking top-level testbench, twelve runs, with the slice tested
  where it stands; it judges the AHB outputs from the first edge of every
  fabric reset and drives back-to-back pipelined transfers with wait
  states; coverage in CI at both levels;
- the top built with a clock tree from its leaves (each clock gate cloned
  per group of at most 20 registers, beside its registers), its whole
  supply grid in the floorplan stage, clock drivers sized and long nets
  buffered on the global routes, one ECO round, and a threshold swap on
  the ECO's routes for the last slew and setup misses (`7_1_vt`); in the
  full run of release 1.0's top figures,
  timing (setup and hold at every corner, in both modes), clocks,
  electrical (the slices' pins included), function, equivalence,
  gate-level simulation, crossings, power, DRC, LVS, routing, grid, sdc,
  levels and the outline goals pass;
- a slew limit of 320 ps at the slices' pins
  (`constraints/saury_top_limits.sdc`), which the slices' timing models
  do not carry: read from placement on, by sign-off and by the hand-off's
  SDC;
- the global route estimate compared with the routed top's extraction
  (`make top-rc-correlation`), and its wire RC fitted from that by net
  class (the plan, "Wire RC on the global routes"); hold now lands within
  11 ps of the extraction at FF, where it was 36 ps off;
- the ECO routes only the nets of new, resized or moved cells; a stop on
  DRT-1231 makes the next attempt route the stuck pins' nets as well, from
  the database written before routing;
- the top's constraints add the slices' own margins that the views leave
  out, and flat timing joins both levels' parasitics at the slice pins;
- `make signoff` from an empty build folder, with the hand-off views
  (`make handoff`) and the integration notes;
- the project's own checks, each shown to fail on a bad input
  (`make check-cases`, 22 cases, five of them for the slice's placement
  gate; flat timing fails on any violated corner or mode).

Open:

- IR drop, a 'tool:' row in `signoff/pending`, unchanged with signoff
  1.6d on `7_1_vt`: sign-off draws each slice's power at the middle of its
  M5 supply pins, so the drop along the slice's own straps counts as the
  top's (2.90% / 3.79%), while the layout feeds those straps every 8 um;
  `make ir-landings` stands in and passes (1.92% / 1.52% at the landings,
  1.01% / 0.57% at the top's cells);
- the register skew aimed at 50 ps is 73.5 ps on the routed top, after
  three different attempts (the leaf-first tree, 98.6 ps; the branch
  balance that delays a nested tree buffer at its own leaves, 77.9 ps;
  clock drivers sized on the global routes, 76.7 ps). What limits it: the
  upper tree's branches spread again once routed, and the leaf clock
  gates' delays move with their routed loads;
- the ECO's hold repair reads a resized clock driver's net with its old
  wires, and routed again the capture clock moves by a few ps: its 12 ps
  margin at FF came out at 3.6 ps (runs/14_top_electrical.rst);
- the scripted ECO stage of the slice is not needed at this commit and was
  not run on this build;
- release 1.1: no run of `make signoff` from a clean checkout has been made
  on the new flow, and neither rebuild of runs/16_top_correlation.rst was
  signed off;
- the global route estimate misses the 10 ps aimed at: on the rebuild with
  the flow's tree the extraction came out 102.9 ps under it on setup at SS
  (the slices' AR outputs into the AR merge) and 33.2 ps on hold at FF (the
  slice branch, over the slices, comes out 28 ps later than estimated);
- every clock-network pin within 60 ps at TT, and the register skew aimed
  at 50 ps: on the rebuild with the flow's tree, 34 of 9,090 pins are over
  (worst 123.4 ps, a delay buffer's input; 319 on release 1.0's top) and
  the skew is 57.7 ps at SS, both on the flow's own extraction; that
  rebuild also leaves one net at 322.8 ps against its 320 ps limit at SS
  after the threshold swap (`clock_network_slew` in `signoff/pending`).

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
| `make top-final top-eco top-timing` | top synthesis to GDS with the slices merged, the ECO on the routed top in one round (`7_eco`: clock drivers over their limit, slice balance, functional repair and the shift mode's reset removal, then every signal net but the unchanged clock nets routed again), the threshold swap on its routes (`7_1_vt`, the database that sign-off reads), and the routed timing per corner and mode (needs the slice views) |
| `make ir-sources`, `make slice-ir-sources` | the top's supply feed points on its M9 straps (`signoff/saury_top.sources.toml`) and the slice's at the top's landings on its M5 straps (`signoff/saury_slice.sources.toml`), both generated and committed |
| `make handoff` | the views for chip integration in `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, a manifest), listed in the integration notes |
| `make own-checks` | flat timing, clock report, Vt shares, scan shift, four-state simulation, withdrawn-macro and layout checks on the final databases (`own-checks-early` reads only the databases, `own-checks-late` what the top's sign-off run wrote) |
| `make check-cases` | each own check on its bad input from `tests/cases`; passes only if every one fails |
| `make model` | both Murphi models (outside CI) |
| `make pictures` | the layout pictures in `runs/images`, among them the routed top's signals and clock trees (`make top-pictures`) |

`build/` holds every result and is never committed. Runs and their records
are in `runs/`.
