.. ===========================================================================
.. port_record.rst : memory and clock cells of both kits
.. ===========================================================================

===========
Port record
===========

1. Design
=========

One RTL serves both kits. Only the SRAM wrapper and the clock-gate wrapper
differ, one file of each for each kit (``rtl/sky130/`` and ``rtl/ihp/``).
The sky130hd build is the product and the IHP SG13G2 build is a synthesized
reference netlist.

2. Memory and clock cells
=========================

Every kit-specific cell of the design is listed below, with the wrapper
that holds it.

=====================  ===========  ==================================  ==================================
Wrapper                Instances    sky130hd                            IHP SG13G2
=====================  ===========  ==================================  ==================================
irc_sram_512x32        8            sky130_sram_2kbyte_1rw1r_32x512_8   RM_IHPSG13_2P_512x32_c2_bm_bist
irc_clock_gate         12           sky130_fd_sc_hd__sdlclkp_4          sg13g2_slgcp_1
=====================  ===========  ==================================  ==================================

Six of the clock gates drive the SRAM clocks and, from release 1.2, six
drive the gain and predictor tables, one for each color of each.

The clock tree, the scan flip-flops and the lockup latches are added by
the layout on sky130 only, since the IHP build stops at synthesis. The
cells that the routed sky130 block of release 1.2 uses for them are listed
below with the IHP cell that takes each place. The IHP library has no
clock buffer, so its plain buffers stand in.

=====================  ===================================  ======  ==================================
Use                    sky130hd                             Count   IHP SG13G2
=====================  ===================================  ======  ==================================
Clock-tree buffers     sky130_fd_sc_hd__clkbuf_4            205     sg13g2_buf_4
                       sky130_fd_sc_hd__clkbuf_8            824     sg13g2_buf_8
                       sky130_fd_sc_hd__clkbuf_16           117     sg13g2_buf_16
Clock delay cells      sky130_fd_sc_hd__clkdlybuf4s50_2     3       sg13g2_dlygate4sd3_1
Clock gates            sky130_fd_sc_hd__sdlclkp_4           12      sg13g2_slgcp_1
Scan flip-flops,       sky130_fd_sc_hd__sdfrtp_1, _2, _4    5,733   sg13g2_sdfrbpq_1, _2
reset
Scan flip-flops, set   sky130_fd_sc_hd__sdfstp_1, _2        198     sg13g2_sdfbbp_1
Scan flip-flops,       sky130_fd_sc_hd__sdfxtp_1            9       sg13g2_sdfrbpq_1, reset tied high
no reset
Scan flip-flops with   sky130_fd_sc_hd__sedfxtp_1           56      sg13g2_sdfrbpq_1 and a multiplexer,
enable, no reset                                                    reset tied high
Lockup latches         sky130_fd_sc_hd__dlxtn_2             2       sg13g2_dllrq_1, reset tied high
=====================  ===================================  ======  ==================================

The clock-tree rows count the cells on the trees of pix_clk and reg_clk,
also those behind the gates. The clock stage holds every gate at the size
that the RTL gives. The counts are those of the final netlist of release
1.2 ("Release 1.2 layout", runs).

The two SRAMs are used alike. Only port 0 (sky130) or port A (IHP) is used,
and the other port is tied off. The sky130 macro returns read data after
the falling edge of its clock and the IHP macro after the rising edge, and
both are captured by the wrapper's register on the next rising edge, so the
pipeline sees the same timing. The IHP macro's bit mask is the byte mask
widened to bits, and its BIST inputs are tied inactive with A_DLY and B_DLY
at 1.

3. Synthesis results
====================

Both kits were synthesized from the same RTL at PRED_POINTS 33 with the
same constraints, at each kit's slow corner. The areas include the eight
SRAMs. The slack is synthesis's own estimate with wires, and for sky130
also the placed figure and sign-off's figure on the routed layout.

===============  ===============  ========  ==============  ================================
Kit              Slow corner      Cells     Area            Worst setup slack
===============  ===============  ========  ==============  ================================
sky130hd         ss_100C_1v60     29,796    2,592,989 um2   +0.24 ns (estimate), +0.66 ns
                                                            placed, +0.84 ns routed
sky130hd, ECO 1  ss_100C_1v60     29,819    2,593,132 um2   +0.31 ns (estimate), +0.53 ns
                                                            routed
IHP SG13G2       slow_1p08V_125C  40,186    1,820,586 um2   +0.48 ns (estimate)
sky130hd, 1.1    ss_100C_1v60     29,819    2,593,132 um2   +0.31 ns (estimate), +0.66 ns
                                                            placed, +0.82 ns routed
IHP SG13G2, 1.1  slow_1p08V_125C  40,275    1,820,479 um2   +0.36 ns (estimate)
sky130hd, 1.2    ss_100C_1v60     30,949    2,589,776 um2   +0.29 ns (estimate), +0.48 ns
                                                            placed, +0.73 ns routed
IHP SG13G2, 1.2  slow_1p08V_125C  38,829    1,809,274 um2   +0.26 ns (estimate)
sky130hd, 1.2.2  ss_100C_1v60     31,019    2,592,730 um2   +0.12 ns (estimate), +0.79 ns
                                                            placed, +0.95 ns routed
IHP SG13G2,      slow_1p08V_125C  39,199    1,815,422 um2   +0.20 ns (estimate)
1.2.2
===============  ===============  ========  ==============  ================================

The SRAMs take 2,276,308 um2 on sky130 and 1,205,201 um2 on IHP. The IHP
netlist holds only sg13g2 cells and the eight macros, with no unmapped
cell. The figures come from the runs ``make synth``, ``make place`` and
``make synth-ihp`` at PRED_POINTS 33 of the run recorded in "Table
locality" (runs), the placed slack from "Consolidated east channel" and the
routed slack from run 6 of "Closure of the routed block". The ECO 1 row
comes from the synthesis of the patched RTL by ``make eco1`` at commit
b2d069f (release 1.0.1) and from
whole run 1 of "ECO 1: no accumulator access after the 960th line".

The rows of release 1.2.2 come from ``make synth``, ``make place`` and
``make synth-ihp`` on the RTL of release 1.2.2, whose compensator keeps
two bytes of each band's first grid word, and the routed slack from its
record run ("Release 1.2.2", runs, section 5). Against release 1.2 the
sky130 netlist has 70 more cells and 81 more flip-flops, and the IHP
netlist 370 more cells. The IHP netlist holds only sg13g2 cells and the
eight macros and passes every run of the bench at gate level,
``short_blank`` among them.

The rows of release 1.2 come from ``make synth``, ``make place`` and
``make synth-ihp`` on the RTL of release 1.2, in the release's
clean-checkout ``make signoff`` of commit 97e635b, and the routed slack from
its release run ("Release 1.2 layout", runs, section 6). Each kit's netlist
holds twelve clock gates, six for the SRAMs and six for the tables: sky130's
sky130_fd_sc_hd__sdlclkp_4, which the layout holds at that size, and IHP's
sg13g2_slgcp_1. Against release 1.1 the sky130 netlist has 1,130 more cells
and 3,356 um2 less area, and the IHP netlist 1,446 fewer cells. The
tables' entry multiplexers stay; where synthesis mapped the rest
differently was not traced. The IHP netlist holds only sg13g2 cells and the eight
macros and passes every run of the bench at gate level.

The rows of release 1.1 come from ``make synth``, ``make place``
and ``make synth-ihp`` on the RTL of release 1.1 (``rtl``), in the
release's clean-checkout ``make signoff`` of commit 01bfee6, and the
routed slack from its release run ("Release 1.1", runs). Its
IHP netlist also holds only sg13g2 cells and the eight macros, and passes
every run of the bench at gate level (``signoff run
signoff/yucamane_irc_ihp.toml --only lock,design,bench,gatesim,size``:
bench and gatesim from four start states, size 36,463 cells without buffers
and ties).
