.. ===========================================================================
.. first_route.rst : routing on the floorplan and on a trial core
.. ===========================================================================

===========
First route
===========

1. Run
======

The stages after the clock tree were run by ``make layout PRED_POINTS=33``
on 8 threads: global routes with repair and antenna repair, detailed
routes, fill, the final DEF and netlist, the GDS, the picture and the
hand-off views. Signals use met1 to met4, with 20% of each layer kept back
in global routing. The SRAMs have a typical view only, so every figure
through them is an estimate.

The committed floorplan does not route, so the same stages were also run on
a trial core, which differs only in its starting utilization of 22% in
place of 44%. The trial is not the design's floorplan. It served to bring
the stages after placement and their sign-off to a clean result while the
floorplan's overflow stays open.

2. Floorplan of the design
==========================

After the clock tree and its repair, the global route of the committed
floorplan overflows by 21,197 tracks, against 17,956 before the tree, and
the stage stops there:

.. code-block:: text

   met1            170685         87786           51.43%             7 /  0 / 5584
   met2            162078        101737           62.77%             0 /  3 / 4448
   met3            122067         86839           71.14%             5 /  0 / 7714
   met4            111496         57074           51.19%             0 /  3 / 3451
   Total           566326        333436           58.88%            12 /  6 / 21197
   [INFO GRT-9011] Tightest area (883.2, 1062.6) (910.8, 1090.2) um: 228% of
   what detailed routing can fill; 16.1% of the die is above 100%.

To learn whether the router could close it all the same, one detailed route
was started from a global route with no capacity kept back (5,018 tracks of
overflow). Its violations fell from 36,460 to 20,930 in nine rounds, and the
router stopped on its own after 2.5 minutes. Its log reported 20,930
violations left after 9 rounds, with the count falling too slowly to reach
zero (from 29,144 to 27,416 in 16 passes).

The block therefore has no routed layout, GDS or views at 44%. The cause
and its remedy lie in the floorplan and the placement.

3. Trial core
=============

On the trial core every stage ran to its end. The stage times are given in
the next table.

=========================  ========
Stage                      Time
=========================  ========
Scan stitching             1 s
Clock tree and repair      51 s
Global routes and repair   34 s
Detailed routes and fill   46 s
GDS                        6 s
Picture                    5 s
Abstract                   1 s
Timing views, each corner  7 s
=========================  ========

The global route overflowed by 128 tracks, and the detailed routes closed
with no violation after six rounds. The sign-off groups timing, layout and
decks, with the crossings and structure checks, passed on this layout in
14 minutes. Its figures are given in the next table.

===================================  ==============
Figure                               Value
===================================  ==============
Setup slack, func, ss_100C_1v60      +0.917 ns
Setup slack, shift, ss_100C_1v60     +17.205 ns
Hold slack, worst of modes           +0.133 ns (ff_n40C_1v95)
Clock-pin slew at tt_025C_1v80       124 ps
Port register skew                   0.189 ns
Router violations, DRC markers       0, 0
Antenna violations                   0
Static IR drop                       0.02%
Power                                77.2 mW
Utilization                          69.1%
===================================  ==============

4. Findings on the trial core
=============================

Each finding below was seen on the trial core and mended in the stages or
constraints that all cores share.

========================================  ==================================  ==================================
Finding                                   Before                              After
========================================  ==================================  ==================================
Supply via stacks at the south edge pins  5 shorts, 3 spacing violations      0; 10 shapes removed at 44%
Scan ports unconstrained in func          16 ports                            1 ns budgets, 0
Slew after routing                        5 pins at 1.03 ns                   0, second repair round
Router's antenna diodes                   54 pins at up to 1.175 ns of slew   0, bridges only
Tied SRAM port-1 address pins             slew 0.097 ns against 0.04 ns       listed, constant pins
========================================  ==================================  ==================================

The pins are placed before the grid, so where a met4 strap meets the rail at
the south edge, its via stack lay under or beside a register or test pin.
The power-grid stage now removes each such stack with its patches, and the
strap keeps its vias to every other rail.

The scan ports carry no data outside shift, but once the chains are
stitched scan_in reaches the scan multiplexers and scan_out follows the last
flip-flop of its chain, so sign-off found them without delays in
functional mode. They now have a nominal budget of 1 ns in the modes other
than shift, and the sign-off configuration names it.

Design repair on global routes was followed by setup repair, which sized a
driver of a 130 um net down to buf_1. The nets that repair changes are also
routed anew at the end of its round, and some took detours. A second round
of design repair on the new routes left no slew violation on them. The
router then cured 684 antenna violations with diodes, which loaded nets
that had no slew to spare. With bridges alone the router cured them all
and added no cell.

5. Not checked
==============

Equivalence of the final netlist with the RTL was tried once on an early
trial and gave no answer in 5 minutes, since repair rebuilt 729 cones of
logic. It was not run again. Nothing of the trial core stands for the
design's timing, area or power.
