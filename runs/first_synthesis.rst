.. ===========================================================================
.. first_synthesis.rst : cell counts at PRED_POINTS 9, 17 and 33
.. ===========================================================================

=======================================
First synthesis at PRED_POINTS 9 to 33
=======================================

1. Run
======

The first complete RTL was synthesized for sky130hd at the ss corner
(ss_100C_1v60), with the block's constraints, once for each allowed value of
PRED_POINTS, by ``make synth PRED_POINTS=N BUILD=build/flow/sweep_pN``.
Registers were kept as written. The IHP reference was synthesized at 17
points by ``make synth-ihp``. Each run took 3 to 5 s on 8 threads.

2. Results
==========

The counts below are synthesis's own, before the scan swap, port buffers
and repair. The cell area leaves out the eight SRAMs (2,276,308 um2).

===========  ========  =========  ==============  ====================
PRED_POINTS  Cells     Registers  Cell area       Synthesis estimate
===========  ========  =========  ==============  ====================
9            24,379    5,236      276,394 um2     met, 0.25 ns to spare
17           25,839    5,440      290,205 um2     met, 0.34 ns to spare
33           28,197    5,860      315,169 um2     met, 0.30 ns to spare
17 (IHP)     36,520    5,440      1,762,506 um2   met, 0.30 ns to spare
===========  ========  =========  ==============  ====================

The IHP area includes its eight RM_IHPSG13_2P_512x32_c2_bm_bist macros. The
IHP netlist holds no cell other than sg13g2 cells and those macros.

3. Findings
===========

The block was planned at about 36,000 cells, with PRED_POINTS set to the
value that comes nearest. At 33 points the sky130 netlist has 28,197 cells,
22% short of it, so no value comes near, and the planned size is to be
corrected with the function kept as it is.

The cell area also lies below the floor of about 0.40 mm2 for which the
floorplan's channels were planned. With each flip-flop
counted as its scan twin, the cell areas are 0.311, 0.326 and 0.354 mm2, and
the horizontal channels come out at 52.66, 52.66 and 59.56 um. The first
placement at 17 points is recorded in "First placement".

At 9 and 33 points the flow was also taken through placement. At 33 points
the read-back multiplexer of the register file misses the clock (the worst
path runs from ``u_regs.command_address[6]`` to ``u_regs.hs_rdata[10]``,
-1.09 ns), beyond the -0.64 ns allowed at placement. At 9 points the worst
path is ``u_compensator.gain_index[10]`` at -0.40 ns.

4. Not checked
==============

The RTL was still being written, so these counts belong to the RTL of that
moment. No simulation of these netlists was run.
