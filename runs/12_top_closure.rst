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

The ECO (``flow/top/eco.tcl``) now runs in three rounds, each on the
extraction of the one before:

==========  ============================================  ===========
round       steps                                         SDC
==========  ============================================  ===========
7_eco       clock drivers over 70 ps, slice balance        func
7_2_eco     slew, setup and hold repair                    func
7_3_eco     hold repair                                    shift
==========  ============================================  ===========

The shift round covers the ``rst_n`` removal at the reset synchronizers,
which the functional mode leaves untimed. When the router stops on
DRT-1231, every signal wire is now destroyed and routed again from the
global routes: the earlier retry, which destroyed only the nets within
3 um, kept 1,452 markers through 64 passes.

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
