.. ===========================================================================
.. table_locality.rst : tables moved into their units, then the layout
.. ===========================================================================

==============
Table locality
==============

1. Run
======

The register file held the predictor tables (891 bits) and the gain tables
(2,304 bits) as registers and gave them as full vectors to the predictor and
the compensator. In this change each table moved into the unit that reads
it. The register file keeps the decode and drives one registered write port
to both units (write, gain or predictor, color, entry and 12 data bits), and
each unit returns a registered read-back of the addressed entry, which the
register file selects in the second clock of its register read. The
memory-window read data, eight words gathered in one select, is now
selected into one register for the grid macros and one for the accumulator
macros, each placed beside its macros' capture registers.

Each version was taken from synthesis through placement and a global route
by ``make place route-global check-route check-floorplan placed-picture
THREADS=8`` at PRED_POINTS = 33, in about 35 s. The global route uses met1
to met4 with 20% of each layer kept back and routes the clock nets as plain
nets. Slack is setup at ss on estimated wires. The SRAMs have a typical view
only, so every figure through them is an estimate. The "before" figures come
from the same command on the RTL and floorplan as they stood.

2. Cause
========

The record "Floorplan redesign" had fenced the register file, the predictor
and the compensator's pixel side into the table area, so the table nets were
already short. Moving the tables into their units therefore changed little:
with the window select split as well and the table area holding the
predictor and the pixel side, the overflow was 24,756 tracks against
24,923. The congested gcells lay
elsewhere, in the two horizontal channels between the west and east
channels and over the centre column, where the router spills into gcells
without horizontal tracks. Before the change the congestion table read:

.. code-block:: text

   met1            169821         88512           52.12%             6 /  0 / 8343
   met2            161727         97324           60.18%             0 /  4 / 3328
   met3            121209         88151           72.73%             6 /  0 / 10683
   met4            111341         55719           50.04%             0 /  3 / 2569
   Total           564098        329706           58.45%            12 /  7 / 24923

Each congested gcell's overflow was shared among the nets that the
congestion report lists for it. With the register file out of the table
area and the memory-window select still in one place, the register file's
nets carried 29% of the overflow, most of them the select's inputs and the
read path behind it, because the eight capture registers stand round the
whole macro field. The accumulator came next. It has 35,000 um2 of cells,
which lie stretched along a 60 um channel, and its own nets and those to
its four macros, which stood in three different columns, carried another
fifth.

Across the centre column the two horizontal channels hold about 340
horizontal tracks after the reserve, and 220 to 440 nets cross a vertical
cut through its west half, depending on the cut and the macro slots.

3. Fix
======

The changes below were tried in this order. Overflow is in tracks, and
slack is the placed worst slack. The outline follows the cell area, and
until the window registers were added the core was one row lower, which took
one route-grid step of 6.9 um from the upper channel (73.36 um).

======================================================  ========  =========
Change                                                  Overflow  Slack
======================================================  ========  =========
Tables in the register file (before)                    24,923    +0.46 ns
Tables in their units, gain read-back left outside      141,756   +0.50 ns
the table area
Read-back fenced too, register file still fenced        29,490    +0.47 ns
Register file out of the table area                     40,776    +0.41 ns
Window data selected into one register per macro        24,756    +0.41 ns
group, upper channel back at 80.26 um
Lower channel 66.46 um, upper 73.36 um                  24,157    +0.38 ns
Accumulator macros round the crossing of the west and   17,956    +0.11 ns
lower channels (u_acc_b_hi and u_grid_2 swapped)
======================================================  ========  =========

A read-back register left outside the table area kept its multiplexer at
the edge of the area with 2,304 inputs, which gave 3,538% of the tracks in
one gcell of the east channel. The read-back registers therefore belong to
the fence with their tables. The register file was then left out, because
its window registers must stand beside the macros' capture registers. It
settles mostly in the east channel beside the register port. Until the
window select was split, the register file out of the fence drew the
eight-way select and the read path across the centre column.

The last change moves the accumulator's traffic off the centre column.
Before it, bank A stood in the west column and bank B in the centre and east
columns, so the accumulator's 128 read and 64 write nets ran the length of
the lower channel. With u_acc_b_hi in the centre slot of the middle row and
u_grid_2 in the south-east slot, the four accumulator macros face one
another across the lower channel on either side of the west channel. The
register file's nets then carried 17% of the overflow.

Other ideas were judged and dropped. Pairing the banks by word (the low
words in the west column, the high words in the centre column) gave 22,480.
The accumulator macros round the crossing of the east and lower channels,
with the grid macros in the west, gave 20,374 and a placed slack of
-0.50 ns, at the window request of u_grid_1. Routability-driven global
placement gave 31,763 and -5.26 ns. The placer's seeds 2 and 3 gave 22,826
and 23,589 with the last change and 24,607 and 27,060 without it.

4. Results
==========

The figures before and after are given in the next table.

=================================  ===================  ===================
Figure                             Before               After
=================================  ===================  ===================
Cells after synthesis              27,824               29,796
Registers                          5,973                5,995
Cell area (scan flip-flops)        355,467 um2          355,998 um2
Core                               2,234.68 x 1,398.08  2,235.60 x 1,398.08
Table area cells, density          20,241, 75.1%        21,167, 71.5%
Buffers added by placement         2,555                2,579
Placed WNS, TNS at ss              +0.46, 0.00 ns       +0.11, 0.00 ns
Global route wire length           3.19 m               3.10 m
Overflow met1, met2                8,343, 3,328         5,120, 3,306
Overflow met3, met4                10,683, 2,569        6,815, 2,715
Overflow, total                    24,923               17,956
WNS, TNS on global routes          -1.35, -28.05 ns     -1.66, -75.11 ns
Equivalence of the placed netlist  no verdict           proved
=================================  ===================  ===================

The congestion table after the change:

.. code-block:: text

   met1            170799         83877           49.11%             6 /  0 / 5120
   met2            162078         97530           60.17%             0 /  4 / 3306
   met3            122067         83917           68.75%             6 /  0 / 6815
   met4            111496         54021           48.45%             0 /  3 / 2715
   Total           566440        319345           56.38%            12 /  7 / 17956

Of the overflow in the congestion report, about 7,100 tracks lie in the
lower channel between the west and east channels and over the macros
beside it, 3,300 in the upper channel there, 2,400 in the east channel,
1,100 in the west channel and 1,000 in the table area. The accumulator's own nets carry 17% of it. Its
35,000 um2 of cells now lie stretched along the west channel and the upper
channel.

The nearest endpoints at placement and on the global routes:

.. code-block:: text

   u_accumulator.scaled[37]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   11.70   11.59    0.11 (MET)
   u_grid_0.pin_addr[8]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.76   13.41   -1.66 (VIOLATED)
   u_predictor.readback[7]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.31   12.90   -1.58 (VIOLATED)

The placed worst path is still the accumulator's node-drop arithmetic. On
the global routes the scheduler's address of u_grid_0 and the read-back of
the tables, which runs from the register file's command registers to the
multiplexers in the table area, are late by up to 1.66 ns through the
congestion.

The testbench passes every run on this RTL, in the sign-off bench stage
(12 of 12), at 156.8 Mpixel/s and a latency of 10 clocks. The worst
acknowledge is 7 ``reg_clk`` cycles for a register and 11 for a memory
window, one more than before, against limits of 8 and 12.

5. Open and not checked
=======================

The global route still overflows by 17,956 tracks, so ``make check-route``
fails. What remains is the horizontal capacity across the centre column,
which no table area can change: the accumulator stretched along narrow
channels, the video stream, and the grid data to the relaxation and the
compensator's grid side. The read-back paths of the tables and the macro
address paths miss on the global routes and are to be judged again once
the congestion is gone.

The scheduler still has its eight-way window select, whose output is now
left open, so synthesis removes it. The runs ``windows`` and ``geometry``
fail by hand in four states, before this change as after it, because the
simulator's SRAM model starts unwritten words as X and the testbench keeps
its first read in a two-state snapshot. They pass with the memories started
from a random state, as in sign-off. No clock tree, detailed route or hold
was judged.
