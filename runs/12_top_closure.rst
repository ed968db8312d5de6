Top closure: slice margins at the top, flat timing joined, ECO in three rounds
==============================================================================

The last full run of the top (runs/11_top_rebuild.rst) missed setup at SS
by 51.5 ps, and flat timing read the same path at +15.8 ps. The gap was put
down to a double late derate on the slices' views. Reading the views and
the flat run again showed two other causes, and the ECO itself lost most of
the setup margin that it had repaired.

The views carry no derate
-------------------------

``write_timing_model`` ignores ``set_timing_derate``. A model written after
the derates were set to 1.0 came out identical, byte for byte, to the one
written with the slice's own derates. Each delay arc holds the latest path
as it is. At FF the slice's session reads::

    max  ar_valid (output)   212.0 derated    201.9 without derate
    min  ar_valid (output)   182.2 derated    191.8 without derate

and the view's arc gives 202.4 ps at its smallest load. The top's late
derate of 1.05 is therefore counted once, and the top's early derate of
0.905 on the slices stands for the earliest path's 0.95 and its shorter
length (0.95 x 192 / 202). The views' setup and hold arcs carry no derate
either, so the slice's own margins at its inputs were missing at the top.

Flat timing lost the top's wire on slice outputs
------------------------------------------------

The flat check read the slice's SPEF under each instance and the top's SPEF
once. OpenSTA keeps one parasitic network a driver, so each net that
crosses a slice pin kept only one side: 1,954 drivers were partially
annotated. A slice output lost the top's wire (``output7503/Y`` drove
0.5 fF, against 10.7 fF in the layout), and a top output lost the slice's
wire to its input buffer.

``scripts/spef_stitch.py`` now writes one SPEF for the flat top, each
boundary net a single network joined at the slice pin, and
``scripts/flat_timing.tcl`` fails when any driver is partially annotated
(``tests/cases/slice_port_cut.awk`` leaves one net out and fails it). The
stitch takes about 20 s a corner, and the whole check 590 s.

On the same ``7_eco`` and sign-off parasitics:

===============  ==============  ==============  =====================
corner, mode     flat, before    flat, joined    views (sign-off)
===============  ==============  ==============  =====================
SS func setup    +15.8 ps        -41.0 ps        -51.5 ps
FF func hold     -13.8 ps        -15.0 ps        -4.9 ps
FF shift hold    -26.0 ps        -21.5 ps        -35.7 ps
===============  ==============  ==============  =====================

Setup now agrees with the views within 10 ps. Hold at the slices' inputs
still read 10 to 11 ps worse flat, which is the slice's own 5% on its clock
tree and input paths that the views leave out.

Margins at the slices
---------------------

Both top SDCs now set a clock uncertainty on the slices' clock pins, 18 ps
for hold and 50 ps for setup in place of 8 and 35. OpenSTA applies a pin's
uncertainty to the checks of the view, and not inside a hierarchical slice,
so flat timing is unchanged by it. On ``7_eco`` the views then read hold at
FF -12.8 ps at ``g_slice[1].u_slice/req_data[57]``, against -12.4 ps flat
on the same path. Sign-off's sdc check passes with both constraints
(``signoff run --only sdc``, 23 of 23 items).

ECO in three rounds
-------------------

In the last run the ECO resized 103 clock drivers and repaired setup in the
same session, and reached +16.3 ps. Once routed and extracted, the
resized drivers had moved their branches: the capture clock of
``m0_araddr[34]`` came 24.5 ps earlier than in ``6_final`` (369.3 to
344.8 ps), which the repair had not seen, and the path ended at -51.5 ps.

The ECO (``flow/top/eco.tcl``) now runs in two rounds, the second on the
extraction of the first:

==========  ==============================================================
round       steps
==========  ==============================================================
7_eco       clock drivers over 70 ps at SS, slice balance
7_2_eco     slew, setup and hold repair; reset removal as the shift mode
            times it
==========  ==============================================================

Both rounds read the functional SDC. The reset step takes off the hold
exception on ``rst_n`` and ``hresetn``, gives them the shift mode's input
delays (0 ps after each clock's mean arrival), repairs hold and puts the
exception back. On the last run's ``7_eco`` it read the core synchronizer's
removal at -34.9 ps at FF, as sign-off's shift mode did (-35.7 ps), and
repaired it to +42.3 ps. A third round with the shift SDC of its own was
written first and dropped for time: each round that reroutes can cost a
full detailed route (below).

When the router stops on DRT-1231, every signal wire is now destroyed and
routed again from the global routes: the earlier retry, which destroyed
only the nets within 3 um, kept 1,452 markers through 64 passes.

Branch balance on nested tree buffers
-------------------------------------

On the new placement the tree stage's branch balance did not converge: the
22 branches went from 322-445 ps to 428-545 ps and on to 608-728 ps, with
the latest branch growing as much as the early ones. One of the tree
builder's repeaters (``wire10263``) drove a leaf and other tree buffers, and
the delay buffers ahead of it delayed every branch below. Such a parent now
gets its delay buffers between itself and its own leaves::

    cts: clk, 22 branches from 322.4 to 444.8 ps
    cts: wire10263 drives other tree buffers, delayed at its 1 leaves
    cts: clk, 85 delay buffers ahead of 20 branches
    cts: clk, 22 branches from 427.9 to 442.9 ps
    ...
    cts: clk, 22 branches from 442.3 to 454.8 ps

Rebuild from placement
----------------------

The top was placed again (the SDC is an input of placement) and built
through ``6_final`` on the flow of this record, with ``TOP_THREADS=12``
(placement on 4 threads):

==============================================  ==============  ==============
stage, own timing                               setup SS        hold FF
==============================================  ==============  ==============
tree stage, repaired (placement parasitics)     +16.9 ps        +6.3 ps
global route, repaired                          +6.2 ps         +3.7 ps
detailed route, final (own extraction)          -31.3 ps        -20.7 ps
==============================================  ==============  ==============

The routed top's worst setup path is no longer a slice output. It starts at
the core reset synchronizer's second stage, clocked at 499.5 ps at SS
against a register mean near 390 ps, and crosses the die through eleven
buffers to the event counters (``u_counters.strip_events[96]``). The same
late clock makes the synchronizer's ``rst_n`` removal hard in shift mode.

ECO rounds stopped by the router
--------------------------------

The clock round resized 99 clock drivers (22 still over 70 ps at SS) and
rewired 148 nets. Its detailed route stopped on DRT-1231 at a pin of a net
that it had not touched. The in-session full reroute that followed ended
with 953 markers after 64 passes, and the round failed. With the stuck
pins' nets rewired from the start, three further attempts each stopped at
a new pin:

=======  ==================================================================
attempt  pin without access point
=======  ==================================================================
1        ``u_xbar.g_slice[3].u_column.g_port[1].u_queue.tail[73]/D``
2        ``u_fill_return1.u_skid.arrive_data[66]/SE``
3        ``u_fill_return1.u_skid.u_queue.tail[64]/SE``
=======  ==================================================================

All three flops sit in dense logic with hold cells and buffers around them,
and no resized or new cell within 1.5 um. The ECO now gives up on the
incremental route after the first such stop and routes every signal net
again in a fresh session. The functional repair and the reset step were
not run on this build, and sign-off judged ``6_final``.

After sign-off, ``make build/saury_top/7_eco.odb`` ran the clock round on
this flow. Its first attempt stopped at ``tail[73]/D`` again, and the second
routed every signal net afresh to 0 markers, as the route stage had
(14,518, 2,331 and down to 0 in the same passes):

.. code-block:: text

    eco: the last attempt stopped at ...u_queue.tail\[73\]$_DFF_P_/D, every signal net rewired
    eco: 33544 nets rewired
    [INFO DRT-0199]   Number of violations = 0.
    eco: 24 clock drivers over 70 ps at SS, extracted
    eco, extracted: ss setup WNS -13.3 TNS -52.2, hold WNS 4.2 TNS 0.0 ps
    eco, extracted: ff setup WNS 340.2 TNS 0.0, hold WNS -29.5 TNS -536.9 ps

The resized clock drivers took setup at SS from -31.3 to -13.3 ps and hold
at FF from -20.7 to -29.5 ps, on the round's own extraction. The second
round (functional repair and reset removal) has not run.

Sign-off on 6_final
-------------------

``signoff run signoff/saury_top.toml -D top_final=6_final --record -j 14``
(signoff 1.6d, 53 minutes) gave SIGNOFF FAIL with 25 checks passing:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 81 pins over; worst ...g_port[0].u_queue.tail[67]/SE 0.427 ns (at most 0.32)
    OPEN  slack        36 of 39 items passed
          fail setup/func/SS: -0.031338 ns, u_core_reset_sync.stage2/QN to u_counters.strip_events[96]/D;
               23 of 19159 endpoints miss, by 0.3492 ns in all
          fail hold/func/FF: -0.006309 ns, scan_in[1] to g_slice[0].u_slice/scan_in[1]; 20 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 64.512 ps (at most 60); 61 of 8166 pins over
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.9019 % (at most 2);  fail drop/VSS: 3.7874 % (at most 2)
    PASS  drc          0 beyond stock, 123338 markers in 16 stock rules, 337 of 1682 windows
    PASS  routing, lvs, grid, power (307.7 mW), sdc, levels, goals, crossings, gatesim, equiv

Electrical, clocks and hold are the misses that the ECO repairs, and the
ECO did not run. The clock slew row went into ``signoff/pending`` after the
run. The IR figures are those of the last build to the hundredth: the check
still draws each slice's power at its pin middles, so the 'tool:' row
stands, with ``make ir-landings`` at 1.92% and 1.52%.

=====================================  ===============  ===============
top, full sign-off                     last build       this build
                                       (7_eco)          (6_final)
=====================================  ===============  ===============
setup WNS at SS, func                  -51.5 ps         -31.3 ps
setup TNS at SS                        -2.105 ns        -0.349 ns
hold WNS at FF, func                   -4.9 ps          -6.3 ps
reset removal at FF, shift             -35.7 ps         +17.9 ps
register skew at SS                    98.6 ps          77.9 ps
register clock mean at SS              385.6 ps         436.9 ps
slew over 0.32 ns at SS                4 pins           81 pins
clock-pin slew at TT                   53.7 ps          64.5 ps
flat timing, setup SS / hold FF        +15.8 / -13.8    -31.3 / -10.7
=====================================  ===============  ===============

The last build's flat setup (+15.8 ps) was read before the join at the
slice pins. On this build flat timing and sign-off agree on setup to the
tenth of a picosecond. Flat hold at FF is 5.7 ps worse than the views on
the slices' ``ar_user`` and ``ar_addr`` outputs into the AR merges, so the
slices' early derate of 0.905 is a few picoseconds short there.

Not run on this build: the ECO's second round (functional repair and reset
removal), sign-off on an ECO database, the hand-off views, and ``signoff run
--release``.
