.. ===========================================================================
.. first_placement.rst : floorplan to detailed placement at 17 points
.. ===========================================================================

================
First placement
================

1. Run
======

The first complete RTL at PRED_POINTS = 17 was taken from synthesis through
the floorplan, the power grid, the scan swap, global and detailed placement
by ``make place``, on 8 threads. Timing is at ss_100C_1v60 with ideal
clocks, 5% derates on cells and nets, 10% on the SRAMs, 0.38 ns of setup
uncertainty, scan flip-flops and the six clock gates, on wires estimated
from the placement. The SRAMs have a typical view only, so every figure
that passes through them is an estimate. The stages took the times below.

==========================  ========
Stage                       Time
==========================  ========
Synthesis                   4 s
Floorplan                   1 s
Power grid                  under 1 s
Scan swap                   1 s
Placement and timing        11 s
Floorplan check             1.5 s
Equivalence check           14 s
Early sign-off              27 s
Synthesis, IHP reference    6 s
==========================  ========

All of it took 63 s of wall time from an empty build folder.

2. Results
==========

The placed design is summarized in the next table.

================================  ========================
Figure                            Value
================================  ========================
Core                              2,212.60 x 1,381.76 um
Starting utilization              44.0%
Placed utilization, no taps       46.8%
Standard cells, no taps           29,443
Buffers added by placement        3,420
Taps                              8,515
Flip-flops swapped for scan       5,440
Global placement overflow         0.099
WNS, setup at ss                  +0.14 ns
TNS, setup at ss                  0.00 ns
Slew and load violations          0
Worst slew at SRAM addr0, wmask0  0.078 ns
================================  ========================

The nearest endpoints, from the placed timing report:

.. code-block:: text

   u_accumulator.row_total[33]$_DFFE_PP0P_/D        11.66   11.53    0.14 (MET)
   u_regs.hs_rdata[11]$_DFFE_PP_/D                  11.36   11.21    0.15 (MET)
   u_accumulator.bottom_product[25]$_DFFE_PP0P_/D   11.66   11.47    0.19 (MET)

The worst path starts at the schedule's position register
(``u_sched.position[0]``), and runs through two full adders and a carry
chain of the node-drop arithmetic into ``u_accumulator.row_total[33]``. The
second runs through the register file's read-back multiplexer.

The floorplan check passed, with the channels at 52.66, 52.66, 71.76 and
71.30 um. The orientation of every macro was checked against the pin shapes
of the SRAM's LEF: each macro's port-0 data pins face the horizontal channel
of its row in the slot table, and its control pins a vertical channel. The
equivalence check proved the placed netlist equal to the RTL with scan_en
held at 0. The early sign-off run passed lock, taps, exceptions, constraints
and the constraint limits in both modes.

3. Slew after legalization
==========================

The first version of the placement stage repaired slew, load and wire
length once, before legalization. Repair buffers that land over a macro
are moved out of it by legalization, here by up to 431 um, which left long
nets behind them:

.. code-block:: text

   load_slew26950/A                        1.00    2.46   -1.46 (VIOLATED)
   u_timing.s2_data[37]$_DFF_PP0_/Q        1.00    2.45   -1.45 (VIOLATED)
   u_timing.s2_data[37]$_DFF_PP0_/Q        0.12    0.19   -0.08 (VIOLATED)

The repair now runs a second time on the legal placement, followed by
legalization, which added 41 buffers and moved no cell. The figures before
and after are given in the next table.

==========================  ==================  ==================
Figure                      One repair          Repair, legalize,
                                                repair
==========================  ==================  ==================
Slew violations             6 pins, worst 2.46  0
Load violations             2 pins              0
WNS, setup at ss            +0.07 ns            +0.14 ns
Placement time              8 s                 11 s
==========================  ==================  ==================

On a trial top with the block's ports and macros, the placer's own
timing-driven repair had put buffers inside the macros, which legalization
then moved by up to 330 um. Global placement therefore weights nets by
timing but leaves all buffering to the repair steps.

4. Not checked
==============

No clock tree is built, so clocks are ideal and hold is not judged, nor is
the fast corner loaded. No global route was made, so routing overflow is not
known beyond the placer's estimate. The scan chains are not stitched: each
scan flip-flop takes its own output as scan data until they are. The power
grid is connected (both nets pass the grid check) but its drop is not
computed.
