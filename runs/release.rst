.. ===========================================================================
.. release.rst : release 1.0 run from a clean checkout
.. ===========================================================================

===========
Release 1.0
===========

1. Run
======

Release 1.0 was built by ``make signoff THREADS=8`` in a clean clone of
commit 87da178 (tree 4b239b1), with its build folder a new, empty link under
``/var/cache``. The run took 54 minutes and 39 seconds. It built the
frozen block from the RTL, its views and its own checks, ECO 1 with its
views and its own checks, the IHP reference netlist, and ran the release
run of the sign-off command on ECO 1 and the IHP level's checks.

2. Results
==========

The release run, ``signoff run signoff/yucamane_irc_eco1.toml --release``,
passed every check, and its record check found all 20 figures equal to
those of whole run 1 of ECO 1 in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 161 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  rtl          7 of 7 items passed, 668 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 31 passed; not applicable: rebuilt, levels, faults

Nothing is open in it. The main figures are given in the next table.

==========================  ==============================
Figure                      Release run
==========================  ==============================
Setup WNS, func at ss       +0.529 ns
Hold WNS, shift at ff       +0.084 ns
Synthesized cells           29,811
Cell area                   413,897 um2
Wire length                 2,233,097 um
Power in the workload       76.36 mW
Static IR drop              0.023%
Throughput, latency         156.8 Mpixel/s, 10 clocks
Control mutants             18 of 20 by the design's bench
==========================  ==============================

At a release the design's own bench alone binds, so the mutant check
counted ``u_acc_a_lo.pin_en`` stuck at 1 as a survivor with
``u_relaxation.relax_active`` (90%, against 70%). The schedule check,
which catches the first, runs as an extra bench outside the release and
in ``make eco1-slots``.

The IHP level's run of lock, design, bench, gate-level simulation and
size ended ``SIGNOFF PARTIAL``, with its gate-level item on a final
netlist open on its pending row, since the IHP build has no layout.

The project's own checks passed on both layouts: the floorplan on the
final DEFs, scan shift through every chain, the four-state simulation of
the RTL, the synthesized and both final netlists, the hand-off SDC and scan
views, the slot-schedule check on the RTL with ECO 1, and the bad case of
each.

3. Repeatability
================

The clean clone's frozen block has the same final DEF and netlist as the
working build of run 6, and ECO 1 the same final DEF and netlist as the
layout of whole run 1 of ECO 1, byte for byte. The GDS files of ECO 1 have
the same size and differ in 2,472 bytes, all in the date fields of the
library and cell headers.

4. Not checked
==============

The views were not read by a chip-level session or a test tool
(integration notes, section 13). The frozen block was not signed off
again in this run, since its layout is that of run 6 of "Closure of the
routed block".
