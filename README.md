# Saury-MW

Saury-MW is the compressed-surface header walker and prefetcher of a mobile
GPU's memory interface. A request names a surface, a tile and a byte range;
the block finds the tile's 128-bit header, sums its sub-block lengths and
issues one AXI4 INCR burst for the compressed bytes. Headers are cached in
eight identical slices, hardened once as `saury_slice` and placed eight times
under the top level `saury_top`, with 56 SRAM macros in all. The target is
ASAP7 at 850 MHz (clk) with a 400 MHz AHB-Lite configuration port (hclk).

![Placed top level: eight slices in two rows of four, 20 um north and south strips](runs/images/saury_top_place.png)

![Routed slice, metals M2 to M5](runs/images/saury_slice_routed.png)

![Routed top after its ECO and supply stages (7_1_supply), all metals](runs/images/saury_top_routed.png)

The specification is in `doc/`: the plan (floorplan, clocking, pipeline,
budgets), the interface (ports, registers, formats and the outcome wherever
requests meet), the integration notes and the plan-review table.

## Targets and results

Slice figures come from the full sign-off run at commit c40cd07 (flow of
commit 72620f2, `signoff run signoff/saury_slice.toml --record`,
runs/06_slice_signoff.rst). Top figures come from the full sign-off run
`signoff run signoff/saury_top.toml --record` on the flow of commit c29f516
(the top's stages up to `5_route` unchanged since commit 7b5eb6c; record in
runs/09_top_eco.rst), unless the table names another run.

| target | specification | result | from |
|---|---|---|---|
| requests taken per cycle, all hits | at least 2 | 2.000 | bench `+test=workload` |
| bursts issued per cycle, all hits | at least 2 | 2.000 | bench `+test=workload` |
| hit latency, request to AR | at most 11 cycles | 10 | bench `+test=workload` |
| fill latency, fill beat to AR | at most 11 cycles | 7 | bench `+test=workload` |
| slice sign-off | SIGNOFF PASS | PASS, 27 checks | slice full run |
| slice setup WNS, func, SS / TT / FF | no violation | +30.5 / +158.6 / +216.7 ps, TNS 0 | slice full run |
| slice hold WNS, func, SS / TT / FF | no violation | +15.5 / +12.0 / +7.5 ps, TNS 0 | slice full run |
| slice shift setup / hold WNS at SS | no violation | +5,721 / +15.5 ps | slice full run |
| slice clock arrival at SS, skew | at most 250 ps | 224 ps mean, skew 38.7 ps, slew 43.0 ps at TT | slice full run |
| slice DRC, LVS, router violations | clean | 0, clean, 0 | slice full run |
| slice IR drop | at most 1% | 0.64% | slice full run |
| slice power, workload at TT | | 37.8 mW | slice full run |
| slice cells, utilization | 22,000 planned | 22,019 synthesized, 27,237 placed, 56.2% | slice full run |
| slice outline | fixed | die 126.144 x 116.640 um, core 121.824 x 112.320 um | slice full run |
| MISS_ENTRIES | 8 to 24 | 8 | RTL |
| SLVT share | at most 35% | slice 12.3%, top 7.3% | `make own-checks` |
| coverage, lines / branches | at least 90% | slice 100 / 100%, top 98.9 / 99.0% | `signoff --only coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | slice 28 / 19, top 26 / 16 | `signoff --only mutants` |
| references to the withdrawn fakeram_256x128 | none | none | `make check-withdrawn-all` |
| top cells | 26,000 planned | 25,731 synthesized, 27,874 placed | `make top-place` |
| top outline | 2:1, channels at most 12 um | die 570.780 x 285.390 um, core 568.620 x 283.230 um, channels 9.936 and 9.990 um, strips 19.98 um | `make top-place`, runs/08_top_route.rst |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open: slack, electrical, ir (`signoff/pending`) | top full run |
| top setup WNS, func, SS / TT / FF | no violation | -47.1 ps (3 endpoints, TNS -106 ps) / +297.9 / +383.6 ps | top full run |
| top hold WNS, func, SS / TT / FF | no violation | +19.6 / +13.8 / +4.3 ps, TNS 0 | top full run |
| top shift setup / hold WNS | no violation | +862.4 (SS) / +4.3 (FF) ps | top full run |
| top slew, capacitance | within Liberty | 42 pins over 0.32 ns at SS (worst 0.442 ns), 8 at TT, 20 at FF | top full run |
| top clock arrival at SS, skew, slew | | 504.5 ps mean, skew 105.7 ps, slew 57.0 ps at TT (at most 60) | top full run |
| top DRC, LVS, router, grid | clean | 0 beyond stock (337 of 1,682 windows; 130,027 markers in stock rules), LVS clean (traced), 0, pass | top full run |
| top IR drop | at most 2.0% (top's share of 3%) | sign-off 2.79% (VDD) / 3.72% (VSS) at the slices' pin middles ('tool:' row); own check 1.80% / 1.45% at the slices' landings, 1.22% / 1.09% at the top's cells | top full run, `make ir-landings` |
| top power, workload at TT | | 309.4 mW (302.6 mW in the eight slices) | top full run |
| top utilization | | 77.0% with slices | top full run |
| flat timing across both levels | no violation | setup SS -47.1 ps (func), +862.4 (shift); hold SS +2.3 ps, FF -7.8 ps (TNS -178 ps, slice AR outputs into the AR merges' receive queues) | `make own-checks` on the two full runs |

## Status

The RTL is frozen at commit d3ac61a (see the plan, RTL freeze).

Closed at this commit:

- specification, plan-review tables (both reviews), Murphi models
  (`make model`), Python reference model and its generated cases;
- full RTL of both levels at full size, all eight slices and 56 macros,
  with assertions on every queue and on miss-entry admission;
- self-checking top-level testbench, twelve runs, with the slice tested where
  it stands; coverage in CI at both levels;
- the slice, signed off in full in both modes (SIGNOFF PASS);
- the top, routed to GDS with its ECO and supply stages (`make top-eco`)
  and run through the full sign-off with a record: 26 checks pass,
  among them function, equivalence, crossings, gate-level simulation,
  power, DRC, LVS, routing, grid, clocks, sdc, levels and goals;
- the project's own checks: flat timing, clock report, Vt shares, scan
  shift, four-state simulation, withdrawn-macro and floorplan checks, and the
  top's drop at its cells and the slices' landings (`make ir-landings`),
  each shown to fail on a bad input (`make check-cases`).

Open (each stands in `signoff/pending`):

- setup at SS: -47.1 ps on 3 endpoints after one ECO round. Registers
  behind clock gates take the clock up to 150 ps before the ungated ones
  (the tree stage balances the gated branches coarsely), and a hold buffer
  of 127.7 ps from the tree stage sits on the worst path. A second ECO round
  on the first round's parasitics estimated +19.4 ps with 297 nets to route
  again; it was stopped before routing for time and is not in the flow;
- slew: 42 pins over 0.32 ns at SS, most at the first ECO round's own
  `max_cap` buffers, whose new nets were routed long;
- flat timing (`make flat-timing`, both netlists with each slice copy's
  SPEF): hold at FF -7.8 ps (TNS -178 ps) from the slices' AR outputs into
  the AR merges' receive queues, where the top's run on the slices' timing
  views reads +4.3 ps; the views read hold about 12 ps better than flat
  timing there, and the top's hold repair has no margin for it;
- IR drop, a 'tool:' row: sign-off draws each slice's power at the middle of
  its M5 supply pin shapes, so the drop along the slice's own 0.12 um strap
  counts as the top's (2.79% / 3.72%). `make ir-landings` takes that
  segment off and stands in: 1.80% / 1.45% against the top's 2.0%;
- the ECO's strap-end cut (`strap_ends.tcl`) destroys every supply via
  that overlaps a cut strap, a full-width rail's M1-M2 array among them;
  the supply stage puts it back. The cut itself, and the grid's via rows
  and M6 landings, belong in the floorplan stage's grid at the next run
  from placement.

The slice is signed off; the design as a whole is not.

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
| `make signoff` | both levels from RTL to GDS, `signoff run` on the slice and then the top, and `make own-checks` (several hours) |
| `make slice-final slice-views slice-reports` | slice synthesis to GDS, its abstract and timing views (one corner a session), timing reports per corner and mode |
| `make slice-eco` | the scripted ECO stage on the routed slice (not needed at this commit) |
| `make top-final top-eco top-timing` | top synthesis to GDS with the slices merged, the ECO and supply stages on the routed top (`7_eco`, `7_1_supply`, the database that sign-off reads), and the routed timing per corner and mode (needs the slice views) |
| `make ir-sources` | the top's supply feed points for the IR check, on the supply stage's M9 straps, `signoff/saury_top.sources.toml` (generated, committed) |
| `make own-checks` | flat timing, clock report, Vt shares, scan shift, four-state simulation, withdrawn-macro and layout checks on the final databases |
| `make check-cases` | each own check on its bad input from `tests/cases`; passes only if every one fails |
| `make model` | both Murphi models (outside CI) |
| `make pictures` | the layout pictures in `runs/images` |

`build/` holds every result and is never committed. Runs and their records
are in `runs/`.
