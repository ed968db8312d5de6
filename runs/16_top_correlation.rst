Top: estimate against extraction, hold before routing, the tree's transitions and the ECO's routing
===================================================================================================

In the build of record "Top: slew at the slices' pins, ECO drift and the
threshold swap", the global route repair read +4.8 ps of setup at SS and
-0.2 ps of hold at FF, and the extraction of the same netlist after
detailed routing read -52.1 and -35.9 ps. The ECO then inserted 2,483 hold
buffers and routed every signal net again. This record covers the causes,
the flow changes of commits 9b4e8ff to d422373, and the top rebuilt twice
on them from placement in the working build (12 threads from the tree stage
on, placement on 4): first with the tree of release 1.0, then with the
smaller clusters and feed buffers of commit d422373.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-rc-correlation`` compares the estimate on the repaired global
routes with the extraction after detailed routing, net by net and on the
20 worst endpoints. On that build the signal nets summed within 2% in
capacitance, and the gap was in the clock. The tree's upper nets run in the
channels with few neighbours and extract at about half of the 0.189 fF/um
that the estimate used on M4, so the register branches came out 45 to 55 ps
earlier than estimated, and the slice branch, over the slices among dense
M6 wires, nearly as estimated::

    hold at FF: WNS estimate -0.2 ps, extraction -35.9 ps; 0 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch -44.2 ps, data -2.9 ps, capture -5.6 ps, slack -42.0 ps
    setup at SS: WNS estimate 4.8 ps, extraction -52.1 ps; 2 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch -8.8 ps, data +40.2 ps, capture -52.7 ps, slack -79.9 ps

The layers' values were fitted by least squares against the estimator's
own share of each net, for signal nets, clock tree nets and clock leaf
nets apart, and the global route stages now estimate the three classes
separately and read the joined SPEF back (the plan, "Wire RC on the global
routes", holds the table). Three fits were tried on that build's global
routes:

==============================================  ============  ============  ============
estimate on the same global routes              setup WNS,    hold WNS,     hold, mean
                                                SS            FF            on the 20
==============================================  ============  ============  ============
platform values                                 +4.8 ps       -0.2 ps       -42.0 ps
one clock class and the signal nets, fitted     +26.9 ps      -17.6 ps      -12.2 ps
on the global route's reported lengths
tree and leaf classes fitted on the             -9.2 ps       -17.8 ps      -12.4 ps
estimator's lengths, platform signal values
tree, leaf and signal fitted on the             +9.0 ps       -28.5 ps      -1.6 ps
estimator's lengths
extraction                                      -52.1 ps      -35.9 ps
==============================================  ============  ============  ============

The last is the flow's. The global route's reported lengths are not what
the estimator uses: a leaf net reported at 28.5 um came out at 2.48 fF where
a fit on those lengths predicted 3.35 fF, so the fits are made on the
estimator's own lengths. Setup
stays optimistic on a few long nets in the crowded south strip, whose
neighbours raise their capacitance by a third over any layer value, and on
one sink of a 51-pin net that the router reaches by a longer branch.

Slew limit from placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Placement, the tree stage, the shift hold repair and the global route stage
now read ``constraints/saury_top_limits.sdc``. Placement found 473 slew
violations and inserted 1,138 buffers (790 before), and the global route
repair found 94 (658 before) and inserted 128 buffers (1,386).

The tree's transitions
~~~~~~~~~~~~~~~~~~~~~~

The clock report now reads every pin of the clock network: tree buffers,
clock gates, the slices' clock pins and the registers' clock pins. On the
build of release 1.0's top figures, 319 of its 8,907 pins were over 60 ps at
TT, the worst 206.5 ps at ``clock_pair_2/A``, the input of a pair buffer
whose row hub drives a 414 um net, 238 um of it on M6. The register clock pins passed
at 46 ps.

Three changes were tried. The first split a driver at the largest size on
the global routes, with a second driver at the middle of the farther half
of its loads, and had no branch balance after it: 36 splits took the top
from -36.5 to -90.9 ps of setup at SS and from -48.0 to -151.5 ps of hold at
FF, and it was dropped. The second is the sizing loop read again on each
round's wires, since a swap dropped the estimated parasitics of the cell's
nets and the rounds after the first had read slews without wires. The third
adds to it sink clusters of at most 16 leaves within 40 um (30 within 60
before) and a feed buffer halfway between each row hub and its pair
buffers. With clusters of 30 the tree builder's branches reached the
leaves from 321 to 547 ps and the branch balance put 248 delay buffers
ahead of them; with clusters of 16 from 339 to 479 ps. Both were read by
the clock report at SS on the class estimate of the repaired global routes:

=======================================  =============  ===========  ========  =========  ========
tree                                     pins over      worst        register  mean       clock
                                         60 ps at SS    transition   skew      insertion  power
=======================================  =============  ===========  ========  =========  ========
sized each round, clusters of 30         492 of 9,061   224.9 ps     81.8 ps   498.7 ps   3.29 mW
sized each round, clusters of 16 and     28 of 9,090    95.6 ps      53.2 ps   439.5 ps   3.32 mW
feed buffers
=======================================  =============  ===========  ========  =========  ========

The third is the flow's.

The ECO's routing
~~~~~~~~~~~~~~~~~

A trial on the 6_final of the build of release 1.0's top figures repaired
hold for 223 buffers (capped at 0.5% of the cells) and removed the wires of
the 1,088 nets of new or moved cells only. The router gave access points to
the 2,455 pins of those nets, and 13.6 minutes into its first iteration
stopped::

    [ERROR DRT-1231] Pin half_fill_data\[244\]$_DFF_P_/SE does not have access point

That pin's net, the scan enable of the south strip's fill-data registers,
had kept its wire, and no new or moved cell lay within 2 um of the register.
By our reading the router ripped up the kept net beside a rerouted one to
clear a violation, and had no access point for its pin because it had given
access points only to the pins of the nets it was asked to route. With that
net's wire removed as well, the same database routed to 0 violations (49
minutes on 6 threads beside other runs)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The ECO now writes its database just before detailed routing
(``7_eco_unrouted.odb``). A stop on DRT-1231 adds the pins to the stage's
``.stuck`` file and exits with status 3; make's next attempt reads that
database, removes the stuck pins' nets' wires as well and routes again,
without repairing again. After three attempts the fourth routes every
signal net, and its log says so in capitals.

Hold before routing
~~~~~~~~~~~~~~~~~~~

The global route repair now repairs hold to a margin of 15 ps at FF, the
remaining gap plus the extraction's few picoseconds, and setup to 20 ps at
SS. With the
tree of release 1.0 the gap then came out at 11.3 ps of hold and 46.5 ps
of setup. With the smaller clusters and feed buffers it came out at 33.2
and 102.9 ps, because the slice branch came out 28 ps later at the slices'
clock pins than the estimate put it, and the slices' AR outputs 36 ps
later::

    hold at FF: WNS estimate 12.9 ps, extraction -20.3 ps; 0 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch +1.9 ps, data -6.7 ps, capture +26.8 ps, slack -31.8 ps
    setup at SS: WNS estimate 18.8 ps, extraction -84.0 ps; 12 of the 20 worst endpoints in both
      mean change, extraction less estimate: launch +26.4 ps, data +77.6 ps, capture +2.2 ps, slack -103.2 ps

The feed buffers and the hub nets run over the slices among dense M6 wires,
and the tree class takes the channels' values on M4 and M5. The ECO's
slice balance found the slices' registers 56.2 ps after the mean of the
top's registers, and it can only delay the slices, so it added nothing.
The setup gap is the AR path family again, from the slices' AR outputs
through the AR merge to the ``m0`` registers, with one OA211x2 at 204 ps
behind a crowded net. Neither gap is within the 10 ps aimed at.

The rebuilds
~~~~~~~~~~~~

Both rebuilds start from the same placement. WNS is setup at SS and hold at
FF in the functional mode, as each stage's own log gives it:

=====================================  ======================  ======================
stage                                  tree of release 1.0     clusters of 16, feeds
=====================================  ======================  ======================
tree stage, after its repair           +16.0 / +4.6 ps         +11.6 / +5.1 ps
global route, clock drivers sized      -43.3 / -53.4 ps        -21.4 / -7.8 ps
global route repaired                  +20.3 / +0.2 ps         +18.8 / +12.9 ps
detailed route, final extraction       -26.2 / -11.1 ps        -84.1 / -20.3 ps
ECO, extracted                         not run                 +13.7 / +6.5 ps
threshold swap, extracted              not run                 +13.7 / +11.6 ps
=====================================  ======================  ======================

The threshold swap reads the constraints after the parasitics, as sign-off
does, and its hold at FF differs from the ECO's own reading for that
reason. The ECO sized 3 clock drivers, inserted 54 slew buffers, resized
107 cells for setup (103 of them to a faster threshold flavour) and
inserted 109 hold buffers (2,483 before). It routed again the 597 nets of
new, resized or moved cells and kept every other wire. Its router stopped
once on DRT-1231, again at the scan enable pin of a register whose net had
kept its wire::

    eco: detailed_route stopped at {u_xbar.g_slice\[3\].u_column.g_port\[0\].u_queue.tail\[49\]$_DFF_P_/SE}, written to build/saury_top/7_eco.stuck
    eco: attempt 2, 1 more nets routed again (1 of stuck pins)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The two attempts took 1,035 s (the repairs, and the router up to its stop)
and 1,865 s (routing only), against 3,919 s for the ECO of release 1.0's
top figures, which routed every signal net. No full reroute was needed.
The threshold swap took one driver from R to SL for slew, and one net is
still over its limit at SS::

    vt swap: wire11842 (BUFx12f_ASAP7_75t_SL) drives net11837 at 322.8 ps, no faster flavour
    vt swap: 1 cells swapped, 1 nets still over their slew limit at SS

The clock report on the routed top (the flow's own extraction of
``7_1_vt``; release 1.0's figures are on sign-off's):

================================  ========================  ========================
figure                            release 1.0 (sign-off     rebuild, flow's tree
                                  SPEF of 7_1_vt)           (7_1_vt's own SPEF)
================================  ========================  ========================
register clock at SS, mean        394.0 ps                  451.1 ps
register skew at SS               73.5 ps                   57.7 ps
clock-network pins over 60 ps     319 of 8,907              34 of 9,090
at TT
worst clock-network transition    206.5 ps                  123.4 ps
at TT                             (``clock_pair_2/A``)      (``clock_delay_4312389/A``)
clock network power at TT         3.63 mW                   3.87 mW
================================  ========================  ========================

The 34 pins are inputs of the branch balance's delay buffers (BUFx2) and
of the clock gates behind the largest tree buffers. The register skew aim
of 50 ps and the 60 ps at every clock-network pin are both missed on this
build.

Cells by stage
~~~~~~~~~~~~~~

``make top-cells-by-stage`` counts every standard cell but taps, end caps
and fill, by the name its tool gave it. Before, on the build of release
1.0's top figures:

::

    stage          cells  area um2     synthesis   slew and setup   hold      clock
    2_floorplan    25705    3962.6     25586       0                0         119
    3_place        27940    4987.1     23702       4119             0         119
    4_cts          31909    5461.6     23702       4148             3335      724
    4_1_shift      31914    5462.1     23702       4148             3340      724
    5_1_grt        31914    5467.3     23702       4148             3340      724
    5_2_repair     33424    5893.4     23702       5538             3460      724
    6_final        33424    5893.4     23702       5538             3460      724
    7_eco          36003    6155.7     23702       5634             5943      724
    7_1_vt         36003    6155.7     23702       5634             5943      724

After, on the rebuild with the flow's tree:

::

    stage          cells  area um2     synthesis   slew and setup   hold      clock
    2_floorplan    25705    3962.6     25586       0                0         119
    3_place        29373    5158.2     23702       5552             0         119
    4_cts          33070    5604.1     23702       5573             2889      906
    4_1_shift      33119    5609.1     23702       5573             2938      906
    5_1_grt        33119    5612.9     23702       5573             2938      906
    5_2_repair     36737    5991.1     23702       5701             6428      906
    6_final        36737    5991.1     23702       5701             6428      906
    7_eco          36901    6011.1     23703       5755             6537      906
    7_1_vt         36901    6011.1     23703       5755             6537      906

The cells that the top adds beyond synthesis are mostly hold buffers and
the placement's buffers. Placement now takes the slices' slew limit
(1,433 more buffers there, 1,262 fewer on the global routes). The hold
buffers moved from the ECO to the global route repair: 3,490 there and
109 in the ECO, against 104 and 2,483 before, at 6,537 in all
(5,943 before), since the repair's 15 ps margin lifts every endpoint near
it. The smaller clusters, the feed buffers and the branch balance cost 182 clock cells. In all the
top has 898 cells more than release 1.0 and 144.6 um2 less cell area.
Synthesis's own cells fall from 25,586 to 23,702 in placement in both, as
the repair removes synthesis's buffers.

Stage times
~~~~~~~~~~~

=========================  =======  ======================  ======================
stage                      threads  tree of release 1.0     clusters of 16, feeds
=========================  =======  ======================  ======================
placement (shared)         4        249 s                   249 s
tree                       12       428 s                   492 s
shift hold                 12       30 s                    31 s
global route               12       577 s                   404 s
global route repair        12       884 s                   765 s
detailed route             12       3,108 s                 2,975 s
final                      12       133 s                   125 s
ECO, two attempts          12       not run                 1,035 s and 1,865 s
threshold swap             12       not run                 152 s
=========================  =======  ======================  ======================

Other runs shared the machine during each stage, so the times are rough.

Not run, and open
~~~~~~~~~~~~~~~~~

- No sign-off run was made on either rebuild, and no flat timing, scan
  shift or hand-off. Release 1.1 (``make signoff`` from a clean checkout)
  was not run.
- The correlation aim of 10 ps is missed on setup in both rebuilds and on
  hold with the flow's tree. A class for the slice branch, whose nets run
  over the slices, and a look at the AR path family's nets are the next
  steps.
- Item by item, on the flow's tree: 34 clock-network pins over 60 ps at TT
  (319 before), register skew 57.7 ps at SS (73.5), and one net over its
  slew limit at SS after the threshold swap (322.8 ps, none before).
- No layout pictures were drawn of the rebuild.
- The ECO's slice balance can delay the slices but not the top's
  registers, so slices that come out late stay late.
- The first trial of the splitting at global route was stopped once its
  timing was read, so its clock figures were not measured.
