.. ===========================================================================
.. east_channel.rst : accumulator pairs by word half, wide east channel
.. ===========================================================================

=========================
Consolidated east channel
=========================

1. Run
======

After the clock tree the committed 3 x 3 floorplan overflowed by 21,197
tracks in global routing, and one detailed route stalled at 20,930
violations ("First route"). The congestion map showed the worst gcells where
the lower channel meets the west channel. The accumulator macros were paired
by bank, bank A in the west column and bank B in the centre column, so the
bank select and the shared write data of each word half joined macros
670 um apart, and about 190 nets ran along the lower channel to an
accumulator that the placer had put in the upper channel.

The trials below were made in scratch copies of the flow at commit 2caaab3,
with the same netlist (29,796 cells, PRED_POINTS 33) and outline
(2,235.60 x 1,398.08 um, 44.0%), by ``make place route-global`` on 5 to 8
threads. Each changed one thing named in the table. The overflow is that of
the global route at placement with the floorplan's reserve of 20% on every
layer.

2. Results
==========

The global-route trials are given in the next table.

==============================================================  ===========
Trial                                                           Overflow
==============================================================  ===========
Committed floorplan                                             17,956
Pairs by word half, in the same slots                           24,350
Accumulator pairs across the upper channel, grid in the south   23,632
Accumulator in the west column and MC, west channel 60 um       21,375
Pairs by word half in the centre and east columns, grid in the  13,435
west column and NC, west channel 24.84 um, lower share 0.43
Same, lower share 0.30                                          11,660
Same, west channel 34.96 um, lower share 0.36                   12,690
Same, west channel 24.84 um, lower share 0.36 (kept)            10,313
Committed slots with a west channel of 24.84 um                 24,011
Kept, routability-driven placement                              18,303
Kept, placement density 0.75                                    12,415
Kept, accumulator and grid readers fenced                       15,602
Kept, centre column's channels without rows                     10,175
==============================================================  ===========

The kept floorplan overflows by 4,971 tracks at a reserve of 10% and by 988
at none, in the lower channel of the centre column. Detailed routes were
then run from the clock tree with guides at a reserve of 5% (4,451 tracks
over), as given in the next table.

==============================================  ==================  =========
Floorplan                                       Router              Left
==============================================  ==================  =========
Kept                                            one call, 164 s     841
Kept, accumulator fenced in the east channel    one call            16,631
Kept, lower share 0.43                          one call            7,115
Kept                                            limit 1,500 s       0
==============================================  ==================  =========

The router's log of the single call reported 841 violations left after 9
rounds, with the count falling too slowly to reach zero (from 1,147 to 1,206
in 16 passes). Given the limit of 1,500 s, the route ended after 546 s, and
its own check found no violation.

749 of the 841 violations of the single call lay in the lower channel of the
centre column. With a time limit the router starts again from its own wires
while they gain, and the route closed.

3. Findings
===========

Pairing the accumulator macros by word half puts the two banks of a word
opposite each other, and the bank select and write data then cross the
channel instead of running along it. Both pairs face the east channel, so
the accumulator is placed there, in a region 154 um wide, instead of being
spread along a channel of 60 um. The west channel then carries only the
control pins of the west column, and 24.84 um is enough for their drivers.

Every fence tried made the route worse, because it moved logic away from
the macro pins that it reads. Removing the rows from the centre column's
channels cleared those channels, but moved the overflow to the west channel
and over the macros, so it was not kept.

The global route does not reach zero overflow at any reserve with this
floorplan, while the detailed router closes it. The flow therefore routes
globally at a reserve of 5%, keeps the overflowing route as guides, and
judges the result by the detailed route, whose violations are counted in its
report and checked again by sign-off. This departs from the rule of starting detailed
routing only from a global route without overflow.

4. Not checked
==============

Trials that did not route were not taken past global routing or a single
detailed route. The floorplan check passed on the kept floorplan only.
