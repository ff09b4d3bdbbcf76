.. ===========================================================================
.. closure.rst : antennas, slew and a repeatable route
.. ===========================================================================

=============================
Closure of the routed block
=============================

1. Starting point
=================

Run 4 of "First whole sign-off" (commit a947df6) ended with two classes
open. Sign-off's antenna check failed two nets, and its electrical check two
pins at ss, in both modes:

.. code-block:: text

   Net: _0867_   Pin: u_acc_b_lo.u_macro/din0[1]   met4  773.13  required 400.00 (Side area) (VIOLATED)
   Net: net23865 Pin: u_compensator.video_data\[22\]$_DFF_PP0_/D  met3  400.00  required 400.00 (VIOLATED)
   _1933_/A          1.000000  1.068691  -0.068691 (VIOLATED)
   load_slew29853/X  1.000000  1.065674  -0.065674 (VIOLATED)

The flow's own antenna check saw no violation on that layout, and its last
ECO round needed a slew margin of 15% because its extraction read the worst
net lighter than sign-off's.

2. Antennas
===========

2.1 Cause
---------

The router's antenna check and sign-off's differ in one case: a wire that
reaches its driver's diffusion only through a higher layer. The router
credits that diffusion, while sign-off counts only what is joined on the
layer being etched and below.

- On ``_0867_`` the met4 wire from the din0[1] pin of u_acc_b_lo crosses
  the lower channel and drops to a short met3 piece, which climbs back to a
  second met4 piece at the pin of u_acc_a_lo, and only that piece drops to
  the met3 route from the full adder that drives the net. Sign-off judges
  the first met4 wire with no diffusion (773 against 400), the router with
  the adder's (1,663 against 2,977).
- On ``net23865`` the met3 wire at the flip-flop's D pin reaches the
  driver only through met4, and sign-off reads it at 400.00 against 400.
- The same pattern comes from the router's own cure: a met4 bridge laid
  next to the driver leaves the long met3 wire on the gate's side, which
  sign-off fails and the router passes. An ECO trial that ran three repair
  rounds, each with the router's cure, left 24 gate pins over a limit in
  sign-off's check, from 3 at its start.

Sign-off also read 171 gate pins within 10% of a limit on the routed
database, most of them bridged by the router to just under it.

2.2 Fix
-------

The ECO stage now runs sign-off's own antenna check (the open router's
``check_antennas``) on a DEF of its database, and reads every gate pin's
ratios from its verbose report. Each gate pin within 10% of a limit gets a
diode beside it, or, where its limit already counts diffusion, one diode
for each tenth of the limit over the margin. While timing and limits are
met, these passes add only diodes, keep the wires that are there, and route
with the router's own cure left out, so that the router joins each diode
to the wire beside its gate and moves little else. The stage fails if any
pin is left over a limit.

A first trial that put the diodes into the repair rounds, whose routes
take the router's cure, did not converge: the pins over a limit went from
3 to 0, 3 and 24 in three rounds. It was the first input on which the
stage's check failed, as it must. The parser fails on a line that it can't
read, and was seen to fail on a report with an unknown line.

3. Slew
=======

3.1 Cause
---------

The worst pin's net (``net29660``, a buf_2 in the east channel driving a
nor2 218 um away in the centre column's lower channel) was extracted from
the same routed database by the router and by the open extractor that
sign-off runs, with the same rules and via resistances:

==============================  ==========  ==========
``net29660``, ss                Router      Sign-off
==============================  ==========  ==========
Ground capacitance              65.2 fF     61.9 fF
Coupling capacitance            55.0 fF     75.6 fF
Total capacitance               120.2 fF    137.5 fF
Resistance                      536.5 ohm   562.7 ohm
Resistors                       12          13
==============================  ==========  ==========

Over the 11,203 nets above 10 fF, sign-off's total capacitance is 0.94
times the router's at the median, 0.84 at the 10th percentile, 1.03 at the
90th and up to 1.37 on single nets, so no margin on the router's figures
covers every net. Its options for coupling reach and context depth did not
change the result. Timed by the flow's timer on sign-off's own parasitics,
the same database gave 1.07 ns at ``_1933_/A`` and a setup slack of 0.868
ns, against sign-off's 1.069 and 0.867 ns, so the timers agree.

3.2 Fix
-------

- The ECO stage and the hand-off views take their parasitics from the open
  extractor, one process a corner, on a DEF of the database, and the flow's
  timer reads them. Every turn of the stage is judged on a new extraction,
  so the 15% margin of the last round is gone. Repair keeps a guard band of
  2%, which only keeps repaired nets off the limit itself.
- A net that misses the slew limit with loads more than 100 um from its
  driver gets a buf_4 halfway between the driver and those loads, at the
  channel crossing, before repair resizes anything.
- The SRAM's inputs din0, csb0 and web0 fall under its Liberty's default
  slew limit of 0.5 ns, which neither timer applied. From the clock tree on
  the layout reads a copy of the Liberty that names it on these pins.
- Diodes load the nets that they protect. When an antenna pass brings a net
  over its slew limit, the next turn repairs it like any other miss.

4. A route that repeats
=======================

The detailed router restarts from its own wires while they gain, and in the
last quarter of its time limit it skips late nets by the clock, so a route
that ends there depends on the machine's speed. The limit was raised from
1,500 to 3,600 s. Every call of the router in the routing and ECO stages is
now recorded by ``make`` (``route_record.rpt`` and ``eco_route_record.rpt``
in the reports), which fails on a route whose last call leaves violations
and on a call that ends in the last quarter of its limit. It was seen to
fail on a log whose route stopped with violations and on one whose call
ended at 80 s of a 100 s limit.

The layout of commit 07d97f3 was built three times to the routed database
at 8 threads: once in a scratch folder, once in the working build, and once
from a clean clone, with other runs beside each. The router's record and
its database were the same in all three:

=================  ==========  ===============================  ==================
Build              Route wall  Router                           ``8_route.odb``
=================  ==========  ===============================  ==================
Scratch folder     431 s       24 iterations, 1 start, none     MD5 3e6ac575...bf0
                               left
Working build      550 s       the same                         the same
Clean clone        555 s       the same                         the same
=================  ==========  ===============================  ==================

The synthesized netlist and the placed database were also byte for byte the
same as those of commit a947df6, since neither stage's inputs changed in
content.

The global route still overflows (10,313 tracks at placement with a 20%
reserve, 4,451 after the clock tree with 5%). It is kept as a departure:
the outline and slots are frozen, no trial of "Consolidated east channel"
reached zero, and the detailed route converges from it in one start, the
same on every build, with sign-off's DRC and LVS clean. ``make
check-route`` stays open for it in ``signoff/pending``.

5. Results
==========

The layout of commit 0a0836f was signed off whole three times, on 7 to 10
jobs: run 5 with ``--record``, run 6 after the rows of the closed classes
left ``signoff/pending``, and a run on the clean clone's own build. The ECO
stage ran in five turns, as its record shows:

.. code-block:: text

   check 0 181 0.843 0.141        (limit misses, antenna pins, setup, hold)
   antenna 1 181 0 181            (cells changed, repeaters, diodes)
   check 1 45 0.843 0.142
   repair 1 203 1 50
   check 6 27 0.844 0.142
   repair 2 36 2 27
   check 3 13 0.844 0.142
   repair 3 15 1 13
   check 0 1 0.844 0.142
   antenna 2 1 0 1
   check 0 0 0.844 0.142

The next table compares run 4 of "First whole sign-off" with run 5.
Figures are sign-off's own but for the pins within the antenna margin,
which come from the same check in the ECO stage's record, and the worst
slews, which the flow's timer read on sign-off's parasitics.

======================================  =================  =================
Figure                                  Run 4 (a947df6)    Run 5 (0a0836f)
======================================  =================  =================
Antenna nets over a limit               2                  0
Gate pins within 10% of a limit         180                0
Slew pins over 1 ns at ss               2, worst 1.069 ns  0, worst 0.97 ns
SRAM din0, csb0, web0 slew at ss        up to 0.80 ns      up to 0.37 ns
Setup WNS at ss                         +0.867 ns          +0.844 ns
Hold WNS at ff                          +0.079 ns          +0.084 ns
Last ECO round's slew margin            15%                2% guard band
Antenna diodes added by the ECO stage   0                  272
Repeaters on long nets                  0                  4
Cell area                               0.4097 mm2         0.4130 mm2
Wire length                             2.242 m            2.213 m
Power in the workload                   76.04 mW           76.20 mW
Detailed route                          4 starts, 500 s    1 start, 550 s
======================================  =================  =================

Setup at ss is 23 ps below run 4. The worst path runs inside the
compensator (``u_compensator.ladder_value[13]``) and passes no SRAM pin.
The route is new, because repair after the clock tree now holds the SRAM
inputs to 0.5 ns, and the ECO stage left setup as it found it (+0.843 ns
before, +0.844 ns after). The slack still covers the 0.38 ns of setup
uncertainty twice, so the trade was kept.

Run 5 failed only on the pending rows of antenna and electrical, under
which nothing failed any more:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 99 s
           fail pending/*: nothing fails under the pending row yucamane_irc:antenna: remove the row
   FAIL  electrical   19 of 21 items passed, 270 s
   SIGNOFF FAIL yucamane_irc (not signed off): 27 passed; failed: antenna, electrical; ...

Run 6, on the same layout with those rows gone, passed every check, its
record check among them, which found all 20 figures equal to run 5's:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 719 s
   PASS  slack        48 of 48 items passed, 720 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  lvs          10 of 10 items passed, 419 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clean clone's build gave the same final DEF and netlist, byte for byte,
and its own whole run ended the same way, with its record check equal to
run 5's figures. It had no locked copy of the limits beside it, so its lock
check did not apply:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

6. Not checked
==============

The SRAM's 0.5 ns default limit on din0, csb0 and web0 is held by the
flow's repair alone, since sign-off's timer does not apply it. No antenna
check of the GDS itself was run beyond sign-off's check of the layout
database. The ECO stage's diodes were placed by the legalizer beside their
gates, and their distance from the gate was not measured.
