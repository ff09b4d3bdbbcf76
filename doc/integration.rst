.. ===========================================================================
.. integration.rst : hard block data of release 1.2 for chip integration
.. ===========================================================================

==============================================
Yucamane-IRC integration notes, release 1.2
==============================================

1. Design
=========

Yucamane-IRC is a hard block on sky130hd with eight SRAM macros, one flat
level routed on met1 to met4 with its supply straps on met5. Release 1.2
is a full layout of the RTL in the outline and floorplan of release 1.1,
with clock gates on the gain and predictor tables that cut the block's
power in the workload from 77.8 to 60.5 mW ("Release 1.2 layout", runs).
Its views are written into ``build/flow/handoff`` by ``make layout`` and
are listed in section 10. Against release 1.1 the outline, the keep-out,
the pins, their positions and layers, and the met5 straps are unchanged,
and the netlist, the clock tree, the scan chains and the timing views are
new. The function, the ports, the register map and the latency are those
of release 1.1, given in the specification and the interface
specification.

2. Outline and keep-out
=======================

The block is a rectangle with its origin at the lower-left corner, placed
in orientation N. The core is inset from the die by 0.92 um at the west and
east and by 2.72 um at the south and north, and the block has no supply
ring.

==========================  =============================================
Item                        Value
==========================  =============================================
Size                        2,235.60 x 1,398.08 um
Keep-out                    (2,035.60, 1,198.08) to (2,235.60, 1,398.08)
Routing layers used         met1 to met4, and met5 for the supply
Macros inside               8 x sky130_sram_2kbyte_1rw1r_32x512_8
==========================  =============================================

The keep-out is the 200 um square in the north-east corner, left for the
chip's process monitor. It holds no cell, pin, signal route or supply
strap, and the LEF abstract leaves it open on every layer, so the chip can
place and route the monitor there.

Every shape of the block lies inside the die, in its DEF, in its GDS (the
top cell's own shapes and those that its cells draw) and in its LEF
abstract (``make check-floorplan-final``), so the chip needs no halo for
the block's own shapes. The abstract blocks every layer from nwell to met5
over the whole die up to its edges, the edge margins included, and leaves
open only the keep-out. The signal pins lie on the edges within those
blockages, and the supply pins are the met5 straps. The chip's router
cannot enter the edge margins, where the block's own signal routes may run
(design review, finding F6).

3. Pins
=======

Signal pins lie on three edges, each pin 0.30 um wide and at least one
track from the next. The ranges below are the pin shapes' extents in the
abstract.

======================================  ======  =====  =========================
Ports                                   Edge    Layer  Range (um)
======================================  ======  =====  =========================
pix_clk, pix_rst_n, vin_de, vin_hs,     west    met3   y = 893.71 to 975.61
vin_vs, vin_data[59:0]
vout_de, vout_hs, vout_vs,              east    met3   y = 907.31 to 1,192.53
vout_data[59:0]
test_mode, scan_en, scan_in[7:0],       south   met2   x = 689.24 to 709.16
scan_out[7:0]
reg_clk, reg_rst_n, reg_req, reg_we,    south   met2   x = 1,397.64 to 1,545.90
reg_addr, reg_wdata, reg_ack,
reg_rdata
======================================  ======  =====  =========================

The pins of each group are spread evenly over its range in the order of
their names, and the register of every data port stands within 100 um of
its pin (floorplan document, section 6).

No signal pin lies on the north edge or beside the keep-out.

4. Supply
=========

The block's supply pins are its met5 straps. They run east to west across
the core, from x = 0.92 um to x = 2,234.68 um, 0.92 um inside the die's
west and east edges, and stop at x = 2,034.00 um above y = 1,198.08 um,
below the keep-out. met5 is the top metal of sky130, so the chip's met5
straps must reach the block's over that 0.92 um at its west and east edges,
with the width and centre lines below, which are those of release 1.0.1.

=============  ===========  ============================  ========
Net            Width        Centre lines (um)             Straps
=============  ===========  ============================  ========
VSS            1.60 um      y = 13.60 + 27.20 k           51
VDD            1.60 um      y = 27.20 + 27.20 k           51
=============  ===========  ============================  ========

The straps of one net are 27.20 um apart and the two nets alternate
13.60 um apart. Below them the block has met4 straps in its channels and
met1 rails in its rows, and each SRAM's vccd1 and vssd1 are reached from
the met5 straps. The abstract's supply pins are the met5 straps only; the
lower supply shapes lie within its blockages. The block has one supply, 1.8 V nominal.

The static drop inside the block is given in section 12 with the run that
made it. The specification allows 3% on each rail from the supply to any
cell. The block takes its own share of that at the met5 pins, and the rest
is left to the chip's grid up to those pins.

5. Clocks
=========

===========  ===========  =============  =======================================
Clock        Functional   Scan shift     Tree
===========  ===========  =============  =======================================
pix_clk      78.4 MHz     20 MHz         inside the block, to the pixel side's
             (12.755 ns)  (50 ns)        registers, twelve clock gates and the
                                         eight SRAMs
reg_clk      40 MHz       20 MHz         inside the block, to the register port
             (25 ns)      (50 ns)
===========  ===========  =============  =======================================

The two functional clocks are asynchronous. They meet only in the register
handshake, whose request and acknowledge levels pass two-flop
synchronizers while the address and data are held (interface
specification, section 2). The chip need not relate them. Either clock may
run below its rated frequency, in any ratio to the other. The latencies of
the interface specification, section 2.2, hold at the nominal clocks. In
scan shift both clocks are pulsed in phase by the tester. The insertion
delay of pix_clk at ss is about 4.2 ns to the registers (section 12).
Twelve clock gates inside the block, six for the SRAMs and six for the
gain and predictor tables, open only in clocks that use them and are
enabled by ``scan_en`` in test; the chip sees none of them. The Liberty
views carry it in their arcs, so the chip balances its own registers
against the views, not against the clock port.

6. Resets
=========

``pix_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer of its own
clock. Each must stay low for at least the minimum length of the interface
specification, section 3.1, so that a register transfer in flight ends
cleanly. No release order is needed between the two. After a port rises,
its side runs from the third rising edge of its clock. With ``test_mode``
high the synchronizers are bypassed and the reset ports act on the
registers directly.

In a two-state simulation of the chip that starts every register at 0,
the first reset does not reach the gain and predictor tables when
``pix_rst_n`` is low before its synchronizer's output has risen: that
output then shows no falling edge, and the tables' gated clock does not
run during reset, so the table flip-flops keep their start value (0, not
the gain of 1.0). Release ``pix_rst_n`` and assert it again, or start the
registers at random, as the project's table reset bench does; the silicon
and a four-state simulation reset the tables by level ("Yucamane-IRC
top-level testbench", section 6).

7. Modes and scan
=================

==========  ===========  =========  ==========================================
Mode        test_mode    scan_en    Use
==========  ===========  =========  ==========================================
func        0            0          functional, both tied low on the chip
shift       1            1          scan shift, both driven by the tester
==========  ===========  =========  ==========================================

In the chip, ``test_mode`` and ``scan_en`` must come from the test
controller or be tied low, and must be static in functional mode. The
block has eight scan chains between ``scan_in[i]`` and ``scan_out[i]``, of
759 to 760 flip-flops, with three lockup latches where a chain passes from
reg_clk to pix_clk. The chains are stitched anew in each layout, so
release 1.2.2's differ from release 1.2's. They are described in the scan
views of section 10.

In a gate-level simulation of the chip in functional mode, hold
``scan_en`` at a constant 0 rather than setting it from a process. A
two-state simulator that sees it set from a timed process keeps the scan
multiplexer of each of the block's 6,077 scan flip-flops live, and the
block's final netlist then ran four to five times slower than with the
enable tied ("Yucamane-IRC top-level testbench", section 9).

8. Port budgets
===============

The chip must meet the budgets below. Each is given against the clock
edge at the block's registers: the hand-off SDC names one register clock
pin of each clock as the reference, so the clock tree's insertion delay is
already inside the block's share. Inputs are assumed driven by a
sky130_fd_sc_hd__buf_4 and outputs loaded with 20 fF.

==============================  =====  ==============  ===================================
Ports                           Mode   Clock           Budget for the chip
==============================  =====  ==============  ===================================
vin_*                           func   pix_clk         arrive at most 5.1 ns after the edge
vout_*                          func   pix_clk         5.7 ns of the period left outside
reg_req, reg_we, reg_addr,      func   reg_clk         arrive at most 12.5 ns after the edge
reg_wdata
reg_ack, reg_rdata              func   reg_clk         12.5 ns of the period left outside
scan_in, scan_out               shift  pix_clk         20.0 ns in, 20.0 ns out
vin_*, vout_*, reg_*            shift  each clock      20.0 ns in, 20.0 ns out
pix_rst_n, reg_rst_n            func   none            no cycle to meet, see section 6
==============================  =====  ==============  ===================================

Every input is held for 0 ns after the edge (minimum input delay 0), and
every output is captured with a hold of 0 ns.

9. Antenna data
===============

Every signal pin of the abstract carries the antenna figures of the wires
and gates behind it, as the next table counts them. The chip's antenna
check must read these figures for its own wires into the pins.

===========================================  ======  =========================
Pins                                         Count   Figures
===========================================  ======  =========================
inputs                                       85      ANTENNAGATEAREA
inputs with a diode behind them              26      ANTENNAGATEAREA and
                                                     ANTENNADIFFAREA
unread inputs (reg_wdata[31:16])             16      none
outputs                                      104     ANTENNADIFFAREA
===========================================  ======  =========================

Gate areas lie between 0.126 and 0.990 um2 and diffusion areas between
0.34 and 3.91 um2.

10. Views
=========

``make layout`` writes the views of release 1.2 into
``build/flow/handoff``. Every file is listed below with its corner, its
mode and the target that writes it. Views are built, never committed.

=======================================  =============  ======  ======================
File                                     Corner         Mode    Target
=======================================  =============  ======  ======================
``yucamane_irc.gds``                     --             --      ``make layout``
``yucamane_irc.lef``                     --             --      ``make layout``
``yucamane_irc.v``                       --             --      ``make layout``
``yucamane_irc_ss_100C_1v60.spef``       ss_100C_1v60   both    ``make layout``
``yucamane_irc_tt_025C_1v80.spef``       tt_025C_1v80   both    ``make layout``
``yucamane_irc_ff_n40C_1v95.spef``       ff_n40C_1v95   both    ``make layout``
``yucamane_irc_func_ss_100C_1v60.lib``   ss_100C_1v60   func    ``make layout``
``yucamane_irc_func_tt_025C_1v80.lib``   tt_025C_1v80   func    ``make layout``
``yucamane_irc_func_ff_n40C_1v95.lib``   ff_n40C_1v95   func    ``make layout``
``yucamane_irc_shift_ss_100C_1v60.lib``  ss_100C_1v60   shift   ``make layout``
``yucamane_irc_shift_tt_025C_1v80.lib``  tt_025C_1v80   shift   ``make layout``
``yucamane_irc_shift_ff_n40C_1v95.lib``  ff_n40C_1v95   shift   ``make layout``
``yucamane_irc_func_ss_100C_1v60.sdc``   ss_100C_1v60   func    ``make layout``
``yucamane_irc_func_tt_025C_1v80.sdc``   tt_025C_1v80   func    ``make layout``
``yucamane_irc_func_ff_n40C_1v95.sdc``   ff_n40C_1v95   func    ``make layout``
``yucamane_irc_shift_ss_100C_1v60.sdc``  ss_100C_1v60   shift   ``make layout``
``yucamane_irc_shift_tt_025C_1v80.sdc``  tt_025C_1v80   shift   ``make layout``
``yucamane_irc_shift_ff_n40C_1v95.sdc``  ff_n40C_1v95   shift   ``make layout``
``yucamane_irc_scan.stil``               --             shift   ``make layout``
``yucamane_irc_scan.tsv``                --             shift   ``make layout``
=======================================  =============  ======  ======================

10.1 Parasitics and timing models
---------------------------------

Each corner's parasitics are extracted once from the final DEF by the open
extractor that sign-off runs, with the kit's via resistance, and serve both
modes. Each Liberty view is written in a session of its own with only its
corner's cells loaded, because with several corners loaded the fast view
takes the slow corner's clock-to-output and hides hold. The views are
written from the hand-off SDC of the same mode and corner without its port
drivers, since the timing model would count the driver into every arc.
The timing model leaves out the exceptions that end at a clock, which in
the functional views are the bounds and hold exceptions between pix_clk
and reg_clk, so arcs through those paths may be tighter than sign-off's.

10.2 Constraints
----------------

Each hand-off SDC stands alone. It sources no other file and holds the
clocks, budgets, derates, case analysis and exceptions of the project's
constraints in its mode, with the reason of each exception. The clocks are
propagated, since the block is routed. The port budgets refer to one
register clock pin of each clock, the pin nearest the mean clock arrival
with only that corner loaded, as sign-off resolves it. The three SDC files
of one mode differ only in these reference pins. The port drivers stay in,
because timing the block alone at chip level needs them.

10.3 Scan chains
----------------

The scan chains are traced in the final netlist, from each ``scan_in``
port through buffers and delay cells to the scan input of the first
flip-flop, and on from each flip-flop's output to the next scan input or
lockup latch, up to the ``scan_out`` port of the chain. The STIL file
holds the signals, the signal groups and one scan chain for each chain,
with its cells in shift order. A chain whose flip-flops change clock lists
both clocks as master clocks, and its lockup latch is noted in the chain.
The TSV file lists every flip-flop and lockup latch with its chain,
position, clock and ports. In shift ``scan_en`` and ``test_mode`` are held
at 1 and both clocks are pulsed in phase.

11. Checks of the views
=======================

The checks below run in ``make signoff`` on the views of the release
layout. Each bad case must be reported, or its target fails.

===============================  ===========================================
Target                           Check
===============================  ===========================================
``check-handoff-sdc``            The constraints written by the timer after
                                 reading the project's SDC with the sign-off
                                 helper, and after reading each hand-off SDC
                                 alone in a fresh session, are the same for
                                 every mode and corner.
``check-handoff-sdc-bad``        The func view at ss with the video output
                                 budget raised and the video inputs timed
                                 from reg_clk
                                 (``tests/cases/handoff_sdc_bad.patch``) is
                                 reported.
``check-scan-views``             The chains traced in the final netlist are
                                 those of the stitch record, every chain
                                 ends on its own ``scan_out``, and every
                                 scan flip-flop has its scan enable on the
                                 ``scan_en`` tree.
``check-scan-views-bad``         A copy of the final netlist with two scan
                                 inputs of chain 4 swapped and one scan
                                 enable of chain 7 moved
                                 (``tests/cases/scan_netlist_bad.tsv``) is
                                 reported.
``check-floorplan-final``        No shape of the release layout's DEF, of
                                 its GDS (the top cell's own and its cells')
                                 or of its abstract lies outside the die,
                                 the abstract's supply pins are on met5
                                 only, and every data port's register and
                                 every capture register stands within its
                                 reach of its pin.
``check-floorplan-final-bad``    A copy of the release layout with one cell
                                 moved onto the die's edge and one capture
                                 register moved away from its macro
                                 (``tests/cases/floorplan_final_bad.txt``)
                                 fails it.
===============================  ===========================================

12. Figures and estimates
=========================

The figures below are sign-off's, from whole run 4 of release 1.2.2
("Release 1.2.2", runs, section 5), whose layout the release run rebuilt.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup WNS, func at ss              +0.953 ns
Hold WNS, func and shift at ff     +0.093 ns
pix_clk mean arrival at registers  4.21 ns at ss, 2.31 at tt, 1.49 at ff
reg_clk mean arrival at registers  3.54 ns at ss, 1.96 at tt, 1.31 at ff
Power in the bench's workload      60.4 mW, of it 34.5 mW in the SRAMs
Static IR drop                     0.023% (0.42 mV) on each rail, fed at
                                   every met5 supply pin
=================================  ==========================================

The power is that of the bench's workload run (``+test=workload``, about
50.6 ms of video at 78.4 MHz, with the tables written once at its start),
with the activity of a simulation of the final netlist, at the typical
corner (tt, 25 C, 1.80 V) in functional mode, on the extracted wires. The
SRAMs count with the specification's allowance of 4.0 mW each (32.0 mW)
and their Liberty power on top. A workload that writes the tables more
often opens the table gates more often and takes more.

The specification allows 3% of drop on each rail, so 2.977% is left to
the chip's grid up to the block's met5 pins.

The SRAM has a typical view only. Every figure through its pins is
therefore an estimate: setup and hold at the SRAM pins and on its read
paths (taken with its delays 10% late or early), its slew limits, its share
of the power (4.0 mW a macro assumed) and the static drop, which takes
that power in.

13. Not checked
===============

- The Liberty views and the hand-off SDC were not read in a chip-level
  timing session. The timing model drops exceptions that end at a clock.
- The STIL file was written to IEEE 1450 by the project's own script and
  was not read by a test tool. No test patterns were generated.
- The chip-level antenna check of wires into the block's pins was not run.
- No signal-integrity or electromigration check was run on the block.

14. Open items
==============

- The global route of the block overflows (11,870 tracks at placement
  and 15,413 after the clock tree at the reserves that the floorplan
  document derives), which is kept as a departure because the detailed
  route closes with no violation (floorplan document, section 10).
- The channels carry what they were measured to route. An ECO that
  reroutes many nets may be hard to close.
- The pin registers of the SRAM inputs stand beside their address logic,
  up to 1,008.0 um from their pins (floorplan document, section 6.2).
