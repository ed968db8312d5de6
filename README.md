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

![Routed top before its ECO stage (6_final), all metals](runs/images/saury_top_routed.png)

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
| top cells | 26,000 planned | 25,731 synthesized, 27,874 placed | `make top-place` |
| top outline | 2:1, channels at most 12 um | die 570.780 x 285.390 um, core 568.620 x 283.230 um, channels 9.936 and 9.990 um, strips 19.98 um | `make top-place`, runs/08_top_route.rst |
| top setup / hold WNS at SS, clock tree built | no violation | -20.9 / +1.5 ps (placement RC), FF hold -3.6 ps | runs/08_top_route.rst |
| top global route, repaired | no overflow, no violation | 99 overflows; setup -10.4 ps at SS, hold +12.1 (SS) / +5.0 (FF) ps | runs/08_top_route.rst |
| top detailed route | no marker | 5 M5 markers at slice pins under supply strap ends (64 passes, 2 h 4 min on 8 threads) | runs/08_top_route.rst |
| top routed timing (6_final, sign-off) | no violation | setup -64.3 ps at SS (62 endpoints); hold -50.3 (SS) / -50.0 (FF) ps | top run on 6_final (runs/08_top_route.rst) |
| top DRC, LVS, IR drop | clean, IR at most 2% | LVS clean (traced), grid and macros pass; 5 router markers; DRC had not finished at this commit; IR not measured (the power check stops on net names) | top run on 6_final |
| flat timing across both levels | no violation | not run (needs the top's full sign-off run on its final database) | `make flat-timing` |
| top sign-off | SIGNOFF PASS | not signed off: routed and checked on 6_final, the ECO stage has not finished a run (`signoff/pending`) | runs/08_top_route.rst |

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

Open (each miss of the top stands in `signoff/pending`):

- the top is routed and streamed to GDS (`make top-final`), but the
  router left 5 M5 markers at slice pins under supply strap ends, and
  routed timing misses: setup -64.3 ps at SS on request paths, hold
  -50.3 ps (SS) and -50.0 ps (FF) on the slices' AR outputs, because the
  slices' clock came out about 100 ps earlier and the top's registers about
  80 ps later than the tree stage estimated;
- the ECO stage (`make top-eco`) cuts the strap ends back, delays the
  slice tree's root until the slices' registers meet the top's mean again,
  repairs slew, setup and hold, and renames the nets that share a clock
  buffer's name (Yosys stops on them, and the SPEF loses their
  parasitics). Its one complete run reached 0 router markers, but its
  database was lost; read back from its DEF, the balance moved the misses
  (setup -112.6 ps at SS on the AR outputs, hold -64.3 ps at FF on the
  scan inputs), so the balance has to stop part of the way;
- the checks that read the top's final netlist with Yosys (gatesim, equiv,
  rtl, structure, crossings, power) error out on those names in the run on
  6_final, and `parasitics` misses the 15 renamed nets;
- routed slew: 570 pins over 0.32 ns at SS on the request queues'
  write-enable trees;
- flat timing across both levels waits for a top run on its final
  database.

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
| `make top-final top-eco top-timing` | top synthesis to GDS with the slices merged, the ECO stage on the routed top, and the routed timing per corner and mode (needs the slice views) |
| `make ir-sources` | the top's supply feed points for the IR check, `signoff/saury_top.sources.toml` (generated, committed) |
| `make own-checks` | flat timing, clock report, Vt shares, scan shift, four-state simulation, withdrawn-macro and layout checks on the final databases |
| `make check-cases` | each own check on its bad input from `tests/cases`; passes only if every one fails |
| `make model` | both Murphi models (outside CI) |
| `make pictures` | the layout pictures in `runs/images` |

`build/` holds every result and is never committed. Runs and their records
are in `runs/`.
