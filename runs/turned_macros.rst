.. ===========================================================================
.. turned_macros.rst : macros turned R90 in two rows of four
.. ===========================================================================

======================
Turned-macro floorplan
======================

1. Run
======

The global route of the 3 x 3 floorplan overflows because only two
horizontal channels of 60 and 80 um cross the centre macro column. This
run tried the opposite arrangement: the eight SRAMs turned by 90 degrees
(416.54 x 683.1 um) in two rows of four columns, with wide vertical
channels and the keep-out at the top of a 279 um east channel. It was made
in a scratch copy of the flow at commit d35c18e, with the same netlist
(29,796 cells, PRED_POINTS 33) and outline, by ``make place route-global``
on 8 threads. Variant (a) keeps 3.4 um edge margins, which leaves a 25 um
middle channel. Variant (b) puts the rows on the die edge, for a 32 um
middle channel.

2. Results
==========

The overflow per layer, in tracks, is given in the next table against the
committed floorplan under the same settings.

=========  ======  ======  ======  ======  ======  ==========  ===============
Floorplan  met1    met2    met3    met4    Total   Placed WNS  WNS on routes
=========  ======  ======  ======  ======  ======  ==========  ===============
3 x 3      5,120   3,306   6,815   2,715   17,956  +0.11 ns    -1.66 ns
(a)        18,638  6,840   17,849  4,917   48,244  +0.37 ns    -3.21 ns
(b)        18,947  12,144  20,168  10,030  61,289  -1.01 ns    -8.90 ns
=========  ======  ======  ======  ======  ======  ==========  ===============

.. code-block:: text

   (a) 31% of the die over capacity, worst 312% at (1918, 718) um
   (b) 33% of the die over capacity, worst 380% at (566, 718) um

3. Findings
===========

Turned in two rows, the macros leave about 32 um of height for all
east-west traffic, and the wide vertical channels do not make up for it:
the overflow grows 2.7 times, mostly on met1 and met3 in and around the
middle channel. The direction is dropped. Horizontal capacity across the
centre column is what the next floorplan must add.

4. Not checked
==============

The turned SRAMs' met4 supply pins run parallel to the met5 straps, so the
power grid could not reach them in this arrangement, and the SRAM part of
the grid was left out for the run. Detailed routing and the floorplan
check were not run.
