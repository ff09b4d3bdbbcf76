.. ===========================================================================
.. scan_and_clock_tree.rst : scan chains, clock trees and repair at 33 points
.. ===========================================================================

==========================
Scan chains and clock tree
==========================

1. Run
======

The committed RTL at PRED_POINTS = 33 was taken from synthesis through
placement, scan stitching and the clock-tree stage by ``make cts
PRED_POINTS=33 BUILD=build/route``, on 8 threads, with the committed
floorplan. The clock-tree stage loads ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, each with the SRAM's typical view, and times two modes: the
layout mode, with scan_en free, and scan shift. Slack is on wires estimated
from the placement. The SRAMs have a typical view only, so every figure
through them is an estimate. Stitching took 1 s and the clock-tree stage
34 s. The findings of section 3 came from earlier runs of the same stages,
on the floorplans that the design had then, and their figures are those
runs'.

2. Results
==========

The scan chains are given in the next table. Each chain takes the flip-flops
of one vertical strip of the core, up one half of the strip and down the
other, and starts with the smaller of its clock domains.

==============================  ===============
Figure                          Value
==============================  ===============
Scan flip-flops                 5,995
Chains                          8, of 749 or 750
Lockup latches                  2
Synchronizer first stages       4, each followed by its second stage
scan_en loads                   6,001, in a tree of 2 levels
==============================  ===============

The clock trees and the timing after repair are given in the next table.

==========================================  ====================
Figure                                      Value
==========================================  ====================
pix_clk sinks, clock buffers                5,930, 649
pix_clk latency at ss                       3.18 to 3.43 ns
reg_clk sinks, clock buffers                75, 15
Worst register clock-pin slew at ss         0.202 ns
Mean reg_clk latency less pix_clk's at ss   0.008 ns
Largest SRAM clock offset at ss             0.179 ns (u_acc_b_hi)
WNS, setup at ss                            +0.765 ns
TNS, setup                                  0.00 ns
Worst hold, both modes                      +0.069 ns
Hold buffers                                15
==========================================  ====================

3. Findings
===========

3.1 SRAM clocks
---------------

The capture registers of each SRAM wrapper take the read data one period
after the SRAM's edge, half a period after the data leave the macro, so the
SRAM clock pins are balanced against those registers. The tree builder
reached the clock gates early enough for the single macros, but the gate
of u_acc_b drives two macros 750 um apart, and their clock pins came
0.41 to 0.47 ns after their capture registers. The stage now moves a gate
whose macros are late to the level of the tree above, and gives one whose
macros are early a clock buffer ahead of it, while the offset shrinks. The
offsets of the run that decided it are given in the next table.

============  ===================  ==========
Gate          First tree           Balanced
============  ===================  ==========
u_cg_acc_b    +0.408 ns            -0.025 ns
u_cg_grid_2   +0.154 ns            -0.046 ns
other four    +0.090 to +0.149 ns  unchanged
============  ===================  ==========

Repair after the tree moves the offsets again by up to 0.04 ns, which the
last report of the stage shows.

3.2 Fences
----------

With the table area fenced, the tree builder kept its buffers out of the
region, whose group they were not in, and the leaf buffer of
``u_regs.gain_table[870]`` stood 335 um below its flip-flops. The region is
now lifted while the trees are built and put back after, and the buffers
inside it join its group.

============================  ==========  ==========
Figure                        Fenced      Lifted
============================  ==========  ==========
Worst register slew at ss     0.397 ns    0.195 ns
pix_clk skew (tree builder)   450 ps      336 ps
pix_clk clock wire            149 mm      72 mm
Clock buffers in the region   0           380
============================  ==========  ==========

3.3 Scan shift
--------------

In scan shift both clocks are pulsed in phase, and the paths between them
are timed. A trial sign-off on a routed core showed the two trees 2.3 ns
apart and these misses:

.. code-block:: text

   fail hold/shift/ss_100C_1v60: -1.6041 ns, u_reg_port.hs_req$_DFF_PP0_/Q to
        u_regs.u_request_sync.stage1$_DFF_PP0_/D; 34 of 12374 endpoints miss
   fail removal/shift/ss_100C_1v60: -0.56989 ns, reg_rst_n to
        u_reg_reset_sync.stage2$_DFF_PN0_/RESET_B; 40 of 5908 endpoints miss

The stage now puts delay cells at the root of reg_clk until its mean
latency is within 0.15 ns of pix_clk's (here 2.134 ns down to 0.008 ns with
two clkdlybuf4s50_2 and one clkbuf_4), and every later stage repairs the
shift mode too, with the constraints read a second time in that mode. The
routed trial core of "First route" (runs) then met hold in both modes with
0.133 ns to spare.

3.4 Repair order
----------------

Setup repair takes out buffers and sizes cells up, which left 92 wires
longer than 800 um and broke the SRAMs' 0.03 pF output limit on dout0. A
design repair after it mended both but took setup from +0.34 to
-0.13 ns, so setup repair now runs a second time after it.

==========================  ===============  ===============
Figure                      One round        Two rounds
==========================  ===============  ===============
WNS, setup at ss            -0.130 ns        +0.794 ns
Load violations on dout0    8                0
==========================  ===============  ===============

3.5 Clock slew
--------------

The first trial sign-off read 148 ps of clock-pin slew at tt_025C_1v80
against the limit of 150 ps, with the tree built for 0.25 ns at its
registers. The tree is now built for 0.20 ns, and the routed trial read
124 ps.

3.6 Test-port trees
-------------------

Sign-off holds scan_en and test_mode constant in both of its modes, so it
never times their trees. On sign-off's database of commit a947df6 and its
ss parasitics, timed in the flow's layout mode, scan_en reached its 6,001
SCE pins through up to 11 buffers, at worst 6.42 ns after the port with
0.732 ns of slew, which leaves 4.93 ns of a pixel period and far more of
the 50 ns shift period. Its branch up the west channel is one 727 um net
into a buffer that repair shrank to clkbuf_1. test_mode reached the pixel
reset multiplexer through 9 buffers, 2.02 ns after the port. These figures
are recorded only, with no limit of their own.

4. Not checked
==============

Hold and slack are on estimated wires here. The scan chains were checked by
tracing each from scan_out back to scan_in in the database. The scan shift
simulation was not run on this database. The clock gates' own clock pins reach 0.36 ns of
slew at ss, which no limit covers.
