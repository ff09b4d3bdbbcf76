.. ===========================================================================
.. release11.rst : first full layouts of release 1.1
.. ===========================================================================

===================
Release 1.1 layout
===================

1. Run
======

The layout of release 1.1 was built by ``make next-layout THREADS=8`` on the
scripts of commit 4c63341, with the floorplan of "Release 1.1 floorplan"
(runs): the core inset by two sites and a row, the pins spread over their
ranges, the port and capture registers at their pins, and density caps of
25% in the west channel, 70% in the lower channel across the centre column
and 40% where the lower channel meets the east column.

==========================================  ==================  ==================
Figure                                      Release 1.1         Release 1.0.1
==========================================  ==================  ==================
Cells after synthesis                       29,819              29,796 (frozen)
Starting utilization                        44.8%               44.0%
Global route overflow, placement            8,174 tracks        8,713 tracks
Global route overflow, after clock tree     10,936 tracks       9,983 tracks
Routability check, placement                3.5 a net           3.5 a net
Detailed route                              0 violations,       0 violations,
                                            two calls           one call
Setup at ss after the route                 +0.587 ns           +0.80 ns
Hold at ff after the route                  +0.053 ns           +0.08 ns
Farthest port register (axes)               37.8 um             1,142.9 um
Farthest capture register (axes)            14.0 um             727.9 um
Farthest SRAM input register (axes)         1,276.9 um          1,210.5 um
==========================================  ==================  ==================

The overflows are at the reserves of the floorplan document, section
10.1, for both releases. The register distances are the floorplan check's,
along the axes from the register's centre to its pin, on the placed design
of release 1.1 and on the final layout of release 1.0.1.

The router's record:

.. code-block:: text

   route 1, call 1: 45 iterations in 3 starts, stopped with 9 violations after 551 s of a 3600 s limit
   route 1, call 2: 26 iterations in 1 starts, converged after 47 s of a 3600 s limit

2. ECO stage
============

The ECO stage repairs the routed block on the open extractor's parasitics
and sign-off's antenna check. Its first run stopped when the repair of a
slew miss tried to put a repeater on the enable net of u_cg_grid_0, which
the clock tree keeps untouched. The stage now lifts the hold for the
insertion and sets it again, and the next run ended as follows:

.. code-block:: text

   setup slack                         0.725
   hold slack                          0.079
   router violations                       0
   limit misses                            2
   antenna pins over limit                 1
     check 52 158 0.723 0.051
     repair 1 371 16 158
     check 20 69 0.725 0.080
     repair 2 117 6 69
     check 4 22 0.724 0.079
     repair 3 24 2 22
     check 2 3 0.725 0.079
     antenna 1 .. 6, 2 diodes each
   Error: eco.tcl, 335 eco: 1 gate pins over an antenna limit in sign-off's check

The two slew misses are on long-net repeaters (1.31 and 1.22 ns against
1.00 ns), left when the third and last repair round ended. The antenna pin
is u_grid_0's din0[3]: the met4 of its net, four short stubs that reach
the four byte lanes of the replicated write data, stands at 413.6 times
the assumed gate area of 0.06 um2 against a limit of 400, and the nine
diodes that the passes joined to the net did not lift that limit in the
check. The stage fails on it, so release 1.1 has no final DEF and no
sign-off run yet. A run with five repair rounds was started to see the
slew misses close; its result is in section 4.

3. Robustness
=============

The scripts of release 1.1, unchanged, were run on two other inputs.

==============================================  ==========  ==========  ===============================
Run                                             Placement   Clock tree  Detailed route
                                                overflow    overflow
==============================================  ==========  ==========  ===============================
Frozen RTL's netlist (29,796 cells)             8,802       11,143      0 violations, one call, 25
                                                                        iterations, setup +0.347 ns
Release 1.1 at 4 threads instead of 8           8,174       10,936      0 violations, the same routed
                                                                        database byte for byte
Release 1.1 with placement seed 2               see section 4
==============================================  ==========  ==========  ===============================

The frozen netlist's run used ``RTL_SKY130`` set to the frozen sources and
its own build folder. The thread count changed neither the placement nor
the routes, so it is no perturbation but a repeat. A second placement draw
(seed 2) is the perturbation that a changed netlist brings, since the
placer then starts from other positions.

4. Later runs
=============

Filled in by the runs that were still going when this record was written.
