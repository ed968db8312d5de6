# Saury-MW

Saury-MW is the compressed-surface header walker and prefetcher of a mobile
GPU's memory interface. A request names a surface, a tile and a byte range;
the block finds the tile's 128-bit header, sums its sub-block lengths and
issues one AXI4 INCR burst for the compressed bytes. Headers are cached in
eight identical slices, hardened once as `saury_slice` and placed eight times
under the top level `saury_top`, with 56 SRAM macros in all. The target is
ASAP7 at 850 MHz (clk) with a 400 MHz AHB-Lite configuration port (hclk).

![Placed top level: eight slices in two rows of four, north and south strips](runs/images/saury_top_place.png)

![Routed slice, metals M2 to M5](runs/images/saury_slice_routed.png)

The specification is in `doc/`: the plan (floorplan, clocking, pipeline,
budgets), the interface (ports, registers, formats and the outcome wherever
requests meet), the integration notes and the plan-review table.

## Targets and results

Slice figures come from the full sign-off run at commit c40cd07 (flow of
commit 72620f2, `signoff run signoff/saury_slice.toml --record`,
runs/06_slice_signoff.rst). Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` at commit 8768c39 (top) and in the slice's full run.
Top figures are named with their run in the table.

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
| SLVT share | at most 35% | slice 12.3% | `make own-checks` |
| coverage, lines / branches | at least 90% | slice 100 / 100%, top 98.9 / 99.0% | `signoff --only coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | slice 28 / 19, top 26 / 16 | `signoff --only mutants` |
| references to the withdrawn fakeram_256x128 | none | none | `make check-withdrawn-all` |
| top cells | 26,000 planned | 25,731 synthesized, 27,928 placed | `make top-place` on the frozen RTL |
| top outline | 2:1, channels at most 12 um | 538.380 x 269.190 um, 10 um channels (9.936 um on the M5 track grid, not yet placed) | `make top-place` |
| top setup WNS at SS, clock tree built | no violation | -24.5 ps (placement RC), -213 ps on global routes | runs/07_top_backend.rst |
| top hold WNS at FF, clock tree built | no violation | -1.2 ps | runs/07_top_backend.rst |
| top clock arrival at SS | balanced with the slices | top registers 492 ps mean, slice clock pins 306 to 312 ps (+181 ps inside) | runs/07_top_backend.rst |
| top structure, crossings, equivalence, gate-level runs | pass | pass on the placed netlist | `signoff --only` on a copy of the configuration naming 3_place.odb |
| top routing, DRC, LVS, IR drop, power | clean, IR at most 2% | not reached: detailed routing stopped at DRT-0255 | runs/07_top_backend.rst |
| flat timing across both levels | no violation | not run (needs the top's full sign-off run) | `make flat-timing` |
| top sign-off | SIGNOFF PASS | OPEN: every layout check waits for a routed top (`signoff/pending`) | top full run at commit 238f237 (runs/07_top_backend.rst) |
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
- the project's own checks: flat timing, clock report, Vt shares, scan
  shift, four-state simulation, withdrawn-macro and floorplan checks, each
  shown to fail on a bad input (`make check-cases`).

Open (each layout check of the top stands in `signoff/pending`):

- the top is not routed. Its clock tree is built and balanced with the
  slices, but detailed routing stopped at DRT-0255 on slice pins that sat
  6 nm off the top's M5 tracks; the floorplan now puts the slices on the
  track grid, which has not been routed yet. Global routing left 1,333
  overflows and -213 ps of setup at SS, and the top's ECO stage has never
  run (runs/07_top_backend.rst);
- so the top has no GDS, no DRC, LVS, IR drop or power figures, no flat
  timing across both levels, and its full sign-off run is OPEN;
- the shift mode's `rst_n` removal check at the core reset synchronizer
  misses by 58.9 ps at FF at the top's clock-tree stage;
- the top's IR sources (bumps on a 50 um grid) are drafted but not in the
  configuration.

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
| `make top-final top-timing` | top synthesis to GDS with the slices merged, and its timing per corner and mode (needs the slice views) |
| `make own-checks` | flat timing, clock report, Vt shares, scan shift, four-state simulation, withdrawn-macro and layout checks on the final databases |
| `make check-cases` | each own check on its bad input from `tests/cases`; passes only if every one fails |
| `make model` | both Murphi models (outside CI) |
| `make pictures` | the layout pictures in `runs/images` |

`build/` holds every result and is never committed. Runs and their records
are in `runs/`.
