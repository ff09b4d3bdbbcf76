.. ===========================================================================
.. release11.rst : first full layouts of release 1.1
.. ===========================================================================

===================
Release 1.1 layout
===================

1. Run
======

The layout of release 1.1 was first built by ``make next-layout THREADS=8``
on the scripts of commit 4c63341, and its ECO stage closed at commit
7e7a1ef, with the floorplan of "Release 1.1 floorplan"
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
Setup at ss after the route                 +0.587 ns           +0.781 ns
Hold at ff after the route                  +0.053 ns           +0.139 ns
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

The two slew misses were on long-net repeaters (1.31 and 1.22 ns against
1.00 ns), left when the third and last repair round ended. The antenna pin
was u_grid_0's din0[3]: the met4 of its net, four short stubs that reach
the four byte lanes of the replicated write data, stood at 413.6 times the
assumed gate area of 0.06 um2 against a limit of 400. The check credits no
diode to a macro's pin, so the nine diodes that the passes joined to the
net changed nothing, as in release 1.0.1's report, where the same pin read
118.4 against 400.

The stage now allows five repair rounds, and gives such a pin a buffer of
its own beside it, so that its net holds only its own stub. The abstract's
check, which asked for supply shapes below met5 and found none in the
inset core's abstract, now asks for supply pins on met5. The stage then
ended clean:

.. code-block:: text

   setup slack                         0.711
   hold slack                          0.076
   router violations                       0
   limit misses                            0
   antenna pins over limit                 0
   antenna pins within margin              4
   repair rounds                           4
   eco: buffer at u_grid_0.u_macro/din0[3] for its antenna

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
Release 1.1 with placement seed 2               8,855       10,761      6 violations left after two
                                                                        calls and the mending pass
==============================================  ==========  ==========  ===============================

The frozen netlist's run used ``RTL_SKY130`` set to the frozen sources and
its own build folder. The thread count changed neither the placement nor
the routes, so it is no perturbation but a repeat. A second placement draw
(seed 2) is the perturbation that a changed netlist brings, since the
placer then starts from other positions. It left 6 shorts, all at the
west corners of the crossing of the lower and east channels (x = 1,344 to
1,395 um, y = 417 to 474 um), the mirror of the corner that the east
corner's cap cleared. That corner has no cap yet, so the floorplan routes
its own draw and the frozen netlist, but not every draw.

4. Sign-off
===========

Whole run 1 of the sign-off command on this layout (``signoff run
next/signoff/yucamane_irc.toml --record``, at commit d608ba4, 1,417 s)
passed every check but the kit's DRC deck:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (1964.55, 1116.47)
           in yucamane_irc, (1964.55, 1116.31) in yucamane_irc, (1948.91, 1114.10) in yucamane_irc and 1 more
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL yucamane_irc (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The four markers lie at two places, each inside a scan flip-flop with a
set input (``u_compensator.gain_table[623]`` and ``[755]``,
sky130_fd_sc_hd__sdfstp_1), at the same point of the cell in both, 6.85 um
from its left edge. There the router's contact from li1 to met1 on net27468
lands on a pin of the cell, and the deck reads it together with a contact
of the cell's own, offset by less than a contact's width, as one cut
longer than its 0.17 um. The router's own check passed it; whether the
cell's LEF gives the router that contact was not read then (section 5). A first guess took two contacts of the net
itself for the cause, and the ECO stage routed the net again from nothing
at its end: whole run 2 (commit d6b775c), stopped once its DRC check had
run, found the same four markers at the same places, because the router chose the same access point on that
pin. That change was taken back. Section 5 gives the cause and the fix.

The run's figures against those of release 1.0.1's release run are in the
next table.

==================================  ==================  ==================
Figure                              Release 1.1         Release 1.0.1
==================================  ==================  ==================
Setup WNS at ss                     +0.711 ns           +0.529 ns
Hold WNS at ff                      +0.076 ns           +0.084 ns
Power in the workload               77.8 mW             76.4 mW
Static IR drop                      0.023%              0.023%
Wire length                         2.381 m             2.233 m
Cells placed                        35,594              35,432
Clock insertion at ss, pix_clk      3.46 ns             3.85 ns
Clock insertion at ss, reg_clk      3.52 ns             3.72 ns
Clock skew at ss                    0.525 ns            0.416 ns
==================================  ==================  ==================

A first version of this table gave 3.52 against 3.85 ns as the clock
insertion: the sign-off command's ``clock_latency_ns``, which names
reg_clk's arrival in release 1.1's report and pix_clk's in release
1.0.1's. The two rows above take each clock's arrival from both reports.

Setup gains 0.182 ns. Wire length grows by 6.6%, with 162 more cells
placed, and power by 1.4 mW, most of it in the wires' switching. The
registers now held at the ports and capture pins put their long wires on
their other side, and the pins are spread wider, which is the likely cause;
the two were not measured apart. Hold loses 8 ps and the skew at ss grows
by 0.109 ns while pix_clk's insertion shrinks by 0.39 ns; the clock tree
was not analysed for the cause at first. Section 5 reads both.

5. The contacts inside SET_B, and whole run 3
=============================================

The cause of the four ct.1_b markers was read in the cell's abstract and
layout. The platform's merged cell LEF gives sdfstp_1's SET_B pin its met1
strip with two pads, its li1 shape under the left pad (6.64 to 7.065 um by
1.445 to 1.765 um) and the contact of its right pad (8.94 to 9.11 um), but
not the contact of its left pad, which the cell's layout draws at 6.64 to
6.81 um by 1.445 to 1.615 um. In the routed database, net27468 reached
SET_B of both flip-flops with a met1 wire from 6.85 to 7.13 um and, at its
end, a li1-met1 contact of the router's own at 6.85 um, whose cut (6.765 to
6.935 um) overlaps the cell's unlisted one: together they read as one cut
0.295 um long. The route stage's own database held no such contact; the
ECO stage's incremental route made them.

A contact inside a met1 pin joins two shapes of the pin that the cell
joins itself, so ``flow/pin_contacts.tcl`` takes each such contact out of
the wire where a met1 wire of the net reaches its point, and keeps the
contact's met1 shape as a patch. A first version dropped the met1 shape
too, and the router's check then found two met1 spacing markers at the
same places, the notches that the contact's met1 had filled. With the
patch, the ECO stage (commit 1453370) found exactly the two contacts in
the whole design, the final DEF changed in those two lines alone, and the
stage ended with 0 router violations, setup +0.711 ns and hold +0.076 ns as
before. ``tests/pin_contacts_bad.tcl`` adds a contact where no met1 wire
ends, and the step stops on it.

Whole run 3 (``signoff run signoff/yucamane_irc.toml --record``, on the
layout of commit 1453370, from the tree of the switch to release 1.1)
ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 460 s
   PASS  lvs          10 of 10 items passed, 525 s
   PASS  drc          3 of 3 items passed, 746 s
   PASS  ir           2 of 2 items passed, 993 s
   PASS  gatesim      14 of 14 items passed, 1102 s
   SIGNOFF PASS yucamane_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its 18 figures to ``runs/signoff.csv``. Every figure of the table
in section 4 is the same as in whole run 1.

The figures that got worse were then read further:

- Hold: the worst hold path at ff is ``u_regs.u_request_sync.stage1`` to
  ``stage2`` (+0.076 ns in both modes), a synchronizer whose stages stand
  side by side on a net that the repairs may not buffer, so that the first
  stage has the whole period to settle. In release 1.0.1 the worst was in
  shift mode, +0.084 ns, and func mode held +0.145 ns.
- Power: the sign-off command's split gives 0.76 mW more in the clock
  tree (13.41 against 12.65 mW), 0.63 mW more in combinational logic (6.43
  against 5.80 mW) and 0.07 mW more in registers; the macros' share is the
  same. Wire capacitance at ss is 540 pF against 499 pF (+8%), and vias
  452,081 against 403,151.
- Clock tree: OpenSTA's ``report_clock_latency`` on the hand-off views at
  ss in func mode (netlist, SPEF and the mode's SDC, with the SRAM's
  run-time Liberty copy) gives pix_clk's leaves between 3.108 and 3.986 ns
  in release 1.1 and between 3.559 and 4.370 ns in release 1.0.1: a tree
  0.4 ns shorter with a spread 67 ps wider. Release 1.1's earliest leaf is
  a capture register at an SRAM's pins (``u_grid_2.rdata[27]``) and its
  latest is in the relaxation unit (``u_relaxation.next_drop[1]``).
  reg_clk's spread is 0.428 ns against 0.488 ns. The sign-off command's
  skew figure is its own measure, and the tree builder's 0.15 ns bound
  held in neither release.

6. The west corner's cap
========================

Seed 2's six shorts lay at the west corners of the crossing of the lower
and east channels, the mirror of the east corners that the 40% cap had
cleared. That corner was then held to 40% as well (the last 100 um of the
lower channel in the centre column, ending the lower channel's 70% cap
there; ``flow/floorplan.tcl``, commit f8d50df). It was judged by detailed
routes of two placer draws, each in its own build folder at 4 threads:

==============================  ==========  ==========  =============================================
Draw                            Placement   Clock tree  Detailed route
                                overflow    overflow
==============================  ==========  ==========  =============================================
Seed 1 (the release's)          8,302       9,948       0 violations, one call, 12 iterations, 211 s
Seed 2                          8,900       11,488      0 violations, one call, 16 iterations, 327 s
==============================  ==========  ==========  =============================================

Both routes closed in one call, where the release's floorplan had needed
two (9 left after the first) and seed 2 had left 6. Setup on the extracted
routes was +0.634 ns for seed 1 and +0.205 ns for seed 2. The cap costs
128 tracks of overflow after placement and saves 988 after the clock tree.

The frozen RTL's netlist, with the same scripts (``RTL_SKY130`` set to the
sources of commit b2d069f, its own build folder, 4 threads):

.. code-block:: text

   route 1, call 1: 35 iterations in 3 starts, stopped with 26 violations after 591 s of a 3600 s limit
   route 1, call 2: 23 iterations in 1 starts, stopped with 8 violations after 223 s of a 3600 s limit
   route 1: 0 violations left after the mending pass

It routes to no violation, but now through the router's mending pass,
where before the cap it closed in one call; its overflow is 9,753 tracks
after placement and 11,982 after the clock tree (8,802 and 11,143 before),
setup +0.832 ns on the extracted routes.

The layout of release 1.1 with the cap, ``make layout THREADS=8`` into its
own build folder, routed as the seed-1 trial did, byte for byte the same
router record at 8 threads (154 s). The ECO stage ended with setup
+0.817 ns and hold +0.115 ns in two repair rounds, no limit miss, no
antenna pin over its limit, no router violation, and one contact taken out
of a SET_B pin (``u_compensator.gain_table[2279]``). The scan views' trace
then stopped in chain 0 after 361 flip-flops: setup repair had put a pair
of inverters (``rebuffer28442``, ``rebuffer28443``) on a flip-flop output
that also feeds the next scan input. The trace now passes inverters and
fails a chain that reaches a scan input through an odd number of them;
a copy of the netlist with that scan input moved to the first inverter's
output failed it (``FAIL inverted: chain 0 after 361 flip-flops reaches
u_timing.s2_data[31]$_DFF_PP0_/SCD through an odd number of inverters``).
Scan shift passed all eight chains (750 and 749 flip-flops, 2 lockup
latches). The final floorplan check: port registers within 42.6 um,
capture registers within 14.7 um, SRAM input registers up to 1,212.0 um,
no shape past the die; every other own check and bad case passed.

Whole run 4 (``signoff run signoff/yucamane_irc.toml -D build=build/rel
--record``, on the layout of commit 2fb7fa7 in its own build folder)
ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 290 s
   PASS  lvs          10 of 10 items passed, 604 s
   PASS  drc          3 of 3 items passed, 717 s
   PASS  ir           2 of 2 items passed, 951 s
   PASS  gatesim      14 of 14 items passed, 1095 s
   SIGNOFF PASS yucamane_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its 18 figures to ``runs/signoff.csv``: setup +0.819 ns, hold
+0.112 ns (func and shift at ff), power 77.8 mW, wire 2.363 m, 35,614
cells placed, clock skew 0.352 ns, pix_clk's mean arrival at ss 4.08 ns
(3.46 ns on the first layout). On the hand-off views at ss in func mode
(OpenSTA, as in section 5), pix_clk's leaves span 3.636 to 4.431 ns.
Before the clock stage balanced the two clocks, the gap that reg_clk's
delay cells close was 2.62 ns against 2.25 ns on the first layout, so the
tree builder's own pix_clk tree is the longer one; why was not read.
Release 1.1 was then built again from a clean checkout of commit 01bfee6
("Release 1.1", runs).
