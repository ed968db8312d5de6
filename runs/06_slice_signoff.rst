Slice sign-off
==============

The slice was rebuilt from synthesis with ``make slice-final`` on the flow
of commit 72620f2 (8 threads, 33 minutes) and signed off in full with
``signoff run signoff/saury_slice.toml -j 6 --record`` (signoff 1.6d, 17
minutes). The verdict is::

    SIGNOFF PASS saury_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

What changed since the first routed run
---------------------------------------

The first routed slice (runs/05_slice_backend.rst) missed setup at SS by
14 ps and hold at FF by 2 ps and had two M4 spacing markers. Four changes
closed it:

* The two macros of each cache bank now stand 1.2 um apart. The router had
  left the wire to ``rdata[0]`` within M4 spacing of the upper macro's
  obstruction, and the gap clears it.
* SDFH flops may be sized by repair. The worst path launched from an SDFHx1
  with a 149 ps output slew, which repair could not touch.
* ``scan_en`` and ``test_mode`` are left free for ``repair_design`` from
  placement on, so the scan enable tree is buffered before the clock tree
  and the shift paths are repaired for hold with the functional ones.
* Global routing with its repair is a stage of its own, with setup margins
  of 40, 25 and 10 ps at the clock tree, global route and ECO and hold
  margins of 15, 12 and 10 ps, and every timing report and view is written
  in a session with one corner loaded.

The scripted ECO stage (``make slice-eco``) now runs without RSZ-0074. It
put in 9 hold buffers and routed clean, but the signed-off slice did not
need it, so the sign-off configuration names ``6_final``.

Results
-------

========================================  ==================  ==================  ==================
figure                                    SS                  TT                  FF
========================================  ==================  ==================  ==================
func setup WNS / TNS (ps)                 +30.5 / 0           +158.6 / 0          +216.7 / 0
func hold WNS / TNS (ps)                  +15.5 / 0           +12.0 / 0           +7.5 / 0
shift setup WNS (ps)                      +5,721              +5,794              +5,837
shift hold WNS (ps)                       +15.5               +12.0               +7.5
mean clock arrival at registers (ps)      224                 168                 139
port-register skew (ps, at most 58.8)     17.6                19.5                21.0
========================================  ==================  ==================  ==================

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
die, core (um)                              126.144 x 116.640, 121.824 x 112.320
placed cells, utilization                   27,237, 56.2%
clock skew, worst clock slew at TT          38.7 ps, 43.0 ps (at most 60)
router violations, DRC, LVS                 0, 0 (11,195 markers in rules that stock
                                            blocks break too, not judged), clean
wire length                                 183,682 um on M2 to M5, nothing above M5
IR drop (VDD, VSS)                          0.49%, 0.64% (at most 1%)
power on the workload at TT                 37.8 mW (32.8 mW in the seven macros)
worst slew, capacitance                     304 ps (at most 320), 12.8 fF (at most 23.0)
coverage, lines and branches                100%, 100%
mutants, all and control                    28 of 30, 19 of 20
gate-level runs                             24 of 24 from three random starts and all ones
equivalence, RTL                            4,432 and 4,468 registers proved
==========================================  ==========================================

The worst setup path runs from the request skid count
(``u_accept.skid_count[1]``) into the decoder's product register
(``u_decoder.decode_product_high[21]``). The worst hold path at every
corner is a shift path from ``cfg_data_q[5]`` into a descriptor flop's SI.

Not judged here
---------------

Antenna rules (the kit has none), the SRAM layouts (black boxes taken as
their LEF pins in DRC and LVS), devices (the kit has no LVS deck, so the
GDS was traced to the cells' pins), and glitch power. Paths through the
SRAMs use typical-only views. The FF hold margin of 7.5 ps is thin against
the 4 to 6 ps that flat timing can lose inside a block. The figures are in
``runs/signoff.csv``.
