.. ===========================================================================
.. release.rst : release runs from a clean checkout
.. ===========================================================================

========
Releases
========

Release 1.1 is described first, then release 1.0.1 and release 1.0.

===========
Release 1.1
===========

1. Run
======

Release 1.1 was built by ``make signoff THREADS=8`` in a clean clone of
commit 01bfee6 (tree d47e12b), with its build folder a new, empty link under
``/var/cache``. The run took 48 minutes and 11 seconds and ended with exit status 0. It
built release 1.1 from the RTL to GDS with its views, ran the project's own
checks on them, the release run of the sign-off command and the IHP level's
checks. This layout has the west corner's density cap ("Release 1.1
layout", runs, section 6); a first release run without it (section 3)
passed too. The router's record:

.. code-block:: text

   route 1, call 1: 12 iterations in 2 starts, converged after 176 s of a 3600 s limit

Its stages took 4 s of synthesis, 7 s of placement, 43 s of clock tree,
187 s of routing and 750 s of ECO stage. The final DEF and netlist are
byte for byte those of the layout that whole run 4 signed off, and the
release run's figures equal whole run 4's but for the bench's run time and
the control mutants, which at a release count the design's own bench alone
(18 of 20 against 19 of 20).

2. Results
==========

The release run, ``signoff run signoff/yucamane_irc.toml --release``,
ended as follows, and its record check compared its figures with those
that whole run 4 of "Release 1.1 layout" wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 77 s
   PASS  routing      6 of 6 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 443 s
   PASS  gatesim      14 of 14 items passed, 774 s
   PASS  drc          3 of 3 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed, each bad case failing as it must:

.. code-block:: text

   port registers: 192 pins, farthest 42.6 um (u_timing.in_data[21]$_DFF_PP0_ at vin_data[21]), limit 100 um
   capture registers: 256 pins, farthest 14.7 um (u_grid_1.rdata[26]$_DFFE_PP0P_ at u_grid_1.u_macro/dout0[26]), limit 40 um
   SRAM input registers: 120 pins, farthest 1212.0 um (u_grid_3.pin_addr[7]$_DFF_PP0_ at u_grid_3.u_macro/addr0[7]), no limit (floorplan document, section 6)
   DEF: 0 shapes outside the die
   GDS: 0 shapes of the top cell outside the die, 0 instances drawing past it
   LEF: 0 rects outside SIZE 2235.6 x 1398.08, supply pins on ['met5']
   floorplan check: 0 failures in build/flow/final.def
   check-floorplan-final-bad: the cell on the edge and the far capture register are reported
   scan-sim: PASS, 8 chains, 5996 flip-flops, 2 lockup latches, 1516 shift clocks (2 s)
   xsim-final: PASS, no unknown control output at 11918 pix_clk and 6081 reg_clk edges, scan_out not checked (1 s)
   check_handoff_sdc: all 6 views mean the same as the project's constraints
   scan_views: 5996 flip-flops and 2 lockup latches in 8 chains (750 749 750 749 750 749 750 749), the same as the stitch record
   pin-contacts-bad: the stage stops on a contact that no met1 wire reaches
   slots: PASS, workload: passed in 9 s; resets: passed in 1 s; vblank_min: passed in 7 s; windows: passed in 4 s; geometry: passed in 5 s; tables: passed in 6 s; regs: passed in 1 s (33 s)

The IHP level ended ``SIGNOFF PARTIAL`` as before, with lock, design,
size and bench passing (40,267 cells) and only its gate-level item on a
final netlist open on its pending row.

3. The first release run
========================

Release 1.1 was first built by ``make signoff THREADS=8`` in a clean clone
of commit 8c2eecc (tree 50325fe), with its build folder a new, empty link under
``/var/cache``. The run took 58 minutes and 43 seconds and ended with exit status 0. It
built release 1.1 from the RTL to GDS with its views, ran the project's own
checks on them, the release run of the sign-off command and the IHP level's
checks. Its stages took 5 s of synthesis, 9 s of placement, 42 s of clock
tree, 685 s of routing and 1,045 s of ECO stage; the router's record:

.. code-block:: text

   route 1, call 1: 45 iterations in 3 starts, stopped with 9 violations after 630 s of a 3600 s limit
   route 1, call 2: 26 iterations in 1 starts, converged after 46 s of a 3600 s limit

The routed database, the final DEF and the final netlist are byte for byte
those of the layout that whole run 3 of "Release 1.1 layout" signed off.

4. Results of the first release run
===================================

The release run, ``signoff run signoff/yucamane_irc.toml --release``,
ended as follows, and its record check compared its figures with those
that whole run 3 wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 87 s
   PASS  routing      6 of 6 items passed, 359 s
   PASS  lvs          10 of 10 items passed, 514 s
   PASS  drc          3 of 3 items passed, 829 s
   PASS  gatesim      14 of 14 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1081 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed, each bad case failing as it must:

.. code-block:: text

   port registers: 192 pins, farthest 41.2 um (u_timing.in_data[16]$_DFF_PP0_ at vin_data[16]), limit 100 um
   capture registers: 256 pins, farthest 15.7 um (u_grid_1.rdata[25]$_DFFE_PP0P_ at u_grid_1.u_macro/dout0[25]), limit 40 um
   SRAM input registers: 120 pins, farthest 1241.4 um (u_grid_3.pin_addr[8]$_DFF_PP0_ at u_grid_3.u_macro/addr0[8]), no limit (floorplan document, section 6)
   DEF: 0 shapes outside the die
   GDS: 0 shapes of the top cell outside the die, 0 instances drawing past it
   LEF: 0 rects outside SIZE 2235.6 x 1398.08, supply pins on ['met5']
   floorplan check: 0 failures in build/flow/final.def
   check-floorplan-final-bad: the cell on the edge and the far capture register are reported
   scan-sim: PASS, 8 chains, 5996 flip-flops, 3 lockup latches, 1516 shift clocks (2 s)
   xsim-final: PASS, no unknown control output at 11918 pix_clk and 6081 reg_clk edges, scan_out not checked (1 s)
   check_handoff_sdc: all 6 views mean the same as the project's constraints
   scan_views: 5996 flip-flops and 3 lockup latches in 8 chains (750 749 750 749 750 749 750 749), the same as the stitch record
   pin-contacts-bad: the stage stops on a contact that no met1 wire reaches
   slots: PASS, workload: passed in 10 s; resets: passed in 1 s; vblank_min: passed in 7 s; windows: passed in 4 s; geometry: passed in 5 s; tables: passed in 7 s; regs: passed in 0 s (34 s)

The IHP level ended ``SIGNOFF PARTIAL`` as before, with lock, design,
size and bench passing (40,267 cells) and only its gate-level item on a
final netlist open on its pending row.

=============
Release 1.0.1
=============

1. Run
======

Release 1.0.1 was built by ``make signoff THREADS=8`` in a clean clone of
commit b2d069f (tree 8cc1c3d), with its build folder a new, empty link under
``/var/cache``. The run took 61 minutes and 24 seconds and ended with exit
status 0. It built the frozen block from the RTL, ECO 1 and ECO 2 with
their views, ran the project's own checks on them, the release run of the
sign-off command on ECO 2 and the IHP level's checks.

2. Results
==========

The release run, ``signoff run signoff/yucamane_irc_eco2.toml --release``,
passed every check, and its record check found all 20 figures equal to
those of whole run 1 of ECO 2 in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 201 s
   PASS  lvs          10 of 10 items passed, 584 s
   PASS  drc          3 of 3 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 31 passed; not applicable: rebuilt, levels, faults

The figures are release 1.0's but for the hold slack at ff in shift,
+0.084482 ns against +0.084494 ns ("ECO 2: supply shapes inside the die",
section 5). The final floorplan check passed on ECO 2 and failed on its bad
case, release 1.0's layout, in the DEF, the GDS and the abstract:

.. code-block:: text

   DEF: 0 shapes outside the die
   GDS: 0 shapes of the top cell outside the die
   LEF: 0 rects outside SIZE 2235.6 x 1398.08, supply pins on ['met5']
   floorplan check: 0 failures in build/flow/eco2/final.def
   check-floorplan-final-bad: the DEF, GDS and abstract of ECO 1 each fail the footprint check
   eco2-bad: a plan without one stack stops the stage

The IHP level ended ``SIGNOFF PARTIAL`` as before, with only its gate-level
item on a final netlist open on its pending row. Every other own check and
bad case of ``make signoff`` passed.

3. Repeatability
================

The clean clone's final DEF and netlist of the frozen block, of ECO 1 and
of ECO 2, and ECO 2's plan and abstract, are the same byte for byte as
those of the working build that whole run 1 of ECO 2 judged. ECO 2's GDS
files have the same 9,290,279 records and differ only in the date fields
of the library header (1) and the cell headers (419).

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
