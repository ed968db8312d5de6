Slice IR drop at the top's landings
===================================

The slice's own IR check used to feed its 23 M5 straps of each net over
their whole length, and the top's stand-in (``make ir-landings``) took the
drop inside a slice off the top's figure. The drop along a slice strap
between two of the top's landings was therefore counted at neither level.
The top reaches the straps only where its M8 straps cross them, every 8 um
for each net.

``scripts/slice_ir_sources.py`` (``make slice-ir-sources``) now places the
slice's M5 supply pins as each instance sits in the top and turns every
overlap with an M8 strap of the same net into a feed point, after checking
that exactly one via stack of the top lands there. All eight slices are
placed R0 and the M8 straps run the full width of the die, so the eight
placements give two patterns, one for each row. Both were run through the
slice's ir check and the worse, the north row, is committed as
``signoff/saury_slice.sources.toml`` (345 VDD and 322 VSS points). We had
expected the south row to be worse, because the lowest VDD strap of the
top misses its straps and leaves their bottom 6.9 um unfed, but the worst
drop lies in the middle of the slice beside a macro and the clock cells.

=============================================  ==========  ==========
feed (``--only ir``)                           VDD drop    VSS drop
=============================================  ==========  ==========
straps over their whole length (before)        0.486%      0.642%
landings of the south row (slices 4 to 7)      0.561%      0.654%
landings of the north row (committed)          0.586%      0.684%
=============================================  ==========  ==========

The full run, ``signoff run signoff/saury_slice.toml --record -j 3`` at
commit 9464157 on the routed slice of commit 72620f2 (unchanged), gave::

    PASS  ir           2 of 2 items passed, 1471 s
    SIGNOFF PASS saury_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ir_drop_pct 0.684 (4.79 mV), die_area_um2 14,713.4 against the
outline goal of 14,714, power 37.78 mW at TT and the slack figures of the
earlier record unchanged (setup +30.5 ps, hold +7.5 ps at FF). The bench
took 3,739 cycles (3,448 before) with the new stimulus.

Not checked: the points were taken from the top's routed database of the
previous build (``7_1_supply``), whose M8 straps and stacks lie where the
floorplan stage now puts them; they are to be generated again from the new
top. A source is a point that the check widens to a short box across the
strap, where a real stack covers 0.12 x 0.6 um; the difference was not
measured.
