.. ===========================================================================
.. release12.rst : table clock gates and the tree of release 1.2
.. ===========================================================================

===================
Release 1.2 layout
===================

1. Gates to an entry
====================

The first version gave each of the 291 table entries a clock gate of its
own (specification, section 10.3), built by ``make next-layout THREADS=8``
into build/next. Synthesis removed the 3,195 hold multiplexers with them.

==========================================  ==================  ==================
Figure                                      Gates to an entry   Release 1.1
==========================================  ==================  ==================
Cells after synthesis                       23,812              29,819
Starting utilization                        41.7%               44.8%
Setup at placement                          +0.53 ns            +0.66 ns
Global route overflow, placement            7,229 tracks        8,302 tracks
Routability check, placement                2.7 a net           3.1 a net
==========================================  ==================  ==================

The floorplan check failed on the utilization, 2.3 points under its band.
The tree builder balanced the tree of pix_clk through the 291 gates. The
flip-flops of one entry stand in the twelve bit slices of the lookup
multiplexers, so each gate's net spans much of the table area, and the
builder gave each about five buffers behind it:

.. code-block:: text

   [INFO CTS-0018]     Created 2166 clock buffers.
   [INFO CTS-0102]  Path depth 9 - 11
   [INFO CTS-0901]  Latency 3417.5 - 3698.5 ps, skew 281.0 ps, largest slew at a register 196.2 ps, wire 182109 um

1,580 of the buffers stood behind the gates, against 678 buffers and 7 or 8
levels for the whole tree of release 1.1. With each gate's net given a
tree of its own (``-clk_nets``), so that nothing was balanced through the
gates, 451 buffers stood ahead of the gates and 1,629 behind them. That
layout was routed. The detailed route stopped at 33,437 violations after
five rounds, 27,000 of them in the table area between x = 1,600 and 2,000
um and y = 1,000 and 1,300 um:

.. code-block:: text

   [WARNING DRT-9910] 33437 violations are left after 5 rounds; this layout does not close.
   Violations left: 11489 Short on met2, 5445 Short on met3, 4960 Short on met1, 4076 Metal Spacing on met3, ...

The gates to an entry were dropped for gates to a color, which keep the
multiplexers and release 1.1's cells in the table area.

2. Gates to a color, tree balanced through them
===============================================

With six table gates the netlist has 30,949 cells, 1,130 more than release
1.1, and the starting utilization is 44.5%. The placement gave +0.64 ns of
setup, 9,073 tracks of overflow and 3.7 violations a net in the routability
check. Balanced through the gates, the tree was three to six levels deeper
than release 1.1's:

.. code-block:: text

   [INFO CTS-0018]     Created 1168 clock buffers.
   [INFO CTS-0102]  Path depth 10 - 14
   [INFO CTS-0901]  Latency 4404.4 - 4542.5 ps, skew 138.1 ps, largest slew at a register 171.5 ps, wire 110288 um

The gates stood 6 to 8 levels down, each with a tree of three or four levels
behind it, and the builder deepened the ungated registers' branches to
match. The layout went on to the end. The global route after the tree
overflowed by 12,887 tracks, the detailed route converged in one call (48
iterations in three starts, 558 s), and the ECO stage ended at +0.744 ns of
setup and +0.095 ns of hold with no limit miss. The power check alone on
that layout (``signoff run ... --only power``) gave 61.43 mW.

3. Gates to a color, lifted up the tree
=======================================

The tree is now built with a tree of its own for every gate's net and
without balancing through the gates, and each table gate is then lifted up
the tree, one level at a time, while the mean clock arrival of every eighth
of its flip-flops is later than that of the ungated registers that write and
read the tables (``u_regs`` command and write registers, the compensator's
gain and read-back registers, the predictor's segment and read-back
registers), and given a clock buffer ahead of it while it is early, as the
SRAM gates already were. The stage then holds each gate. Its balance
report, late arrivals at ss against the references' mean of 3.279 ns:

.. code-block:: text

   u_compensator.gain_color\[0\].u_gate.u_cell start     2.291
   u_compensator.gain_color\[0\].u_gate.u_cell up        2.012
   ...
   u_compensator.gain_color\[0\].u_gate.u_cell up       -0.150
   u_compensator.gain_color\[0\].u_gate.u_cell buffer    0.110
   u_predictor.point_color\[1\].u_gate.u_cell up        0.093

Each gate went up five or six levels and ended within 0.13 ns of the
references. The tree of pix_clk:

.. code-block:: text

   [INFO CTS-0018]     Created 454 clock buffers.
   [INFO CTS-0102]  Path depth 7 - 7
   [INFO CTS-0901]  Latency 3099.3 - 3152.4 ps, skew 53.1 ps, largest slew at a register 127.0 ps, wire 49573 um

462 buffers stand ahead of the gates and 637 behind them, and reg_clk needs
three delay cells to meet pix_clk's mean latency, against five on the
deeper tree. After the tree's repair the setup slack is +1.185 ns and the
hold slack +0.053 ns. The global route after the tree overflowed by 11,815
tracks, and the detailed route converged in one call (13 iterations in two
starts, 159 s).

The gate copies that the tree builder can make (``-clone_clock_gates``) were
tried on the same placement and not taken. They gave a tree of 7 or 8
levels, but also copied two SRAM gates, which the SRAM clock balance does
not follow, and with the SRAM gates held they gave 10 to 14 levels again.

The ECO stage first stopped in its pin-contact step on a clock net with a
non-default rule, whose wire the step could not rewrite. A lifted gate
hangs on an upper net of the tree, which carries the rule. The step now
keeps each path's rule.
