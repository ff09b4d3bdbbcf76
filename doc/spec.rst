.. ===========================================================================
.. spec.rst : Yucamane-IRC specification
.. ===========================================================================

=============================
Yucamane-IRC specification
=============================

1. Design
=========

Yucamane-IRC predicts the static IR drop on the supply columns of a
2560 x 960 OLED panel and pre-distorts each subpixel to cancel it. Video
enters as two pixels per clock on ``pix_clk`` and leaves with the same
framing after a fixed latency of 10 clocks. The block never stalls the
stream. The drop grid that compensates frame N is computed from frame N-1.

The block is one flat level, ``yucamane_irc``, built and signed off on
sky130hd. The same RTL is synthesized on IHP SG13G2 as a reference
netlist, with only the memory and clock-gate wrappers changed.

The ports, the register map and the register-port protocol are given in
the interface specification. This document gives the function, the
arithmetic, the memory schedule, the clocks and resets, and the floorplan.

1.1 Units
---------

The block contains the units below, one module each.

==================  ======================================================
Module              Function
==================  ======================================================
irc_timing          input registers, pixel, line and band counts, frame
                    boundary, geometry check
irc_mem_sched       slot counter, every macro port request, register-port
                    memory reads
irc_predictor       predictor tables, six table interpolations a clock,
                    row sum per ladder
irc_accumulator     S and D read-modify-write, node drop, park and fetch
irc_relaxation      one sweep per band over the parked drops and old grid
irc_compensator     gain tables, grid window, bilinear interpolation, gain
                    lookup, six gain multiplies, rounding, clamp, video
                    delay line
irc_regs            pixel-side registers, table write and read-back
irc_reg_port        reg_clk side of the register handshake
irc_sram_512x32     SRAM wrapper, one file per kit
irc_clock_gate      test-enabled clock gate, one file per kit
irc_sync            two-flop synchronizer
irc_reset_sync      asynchronous-assert, synchronous-release reset
==================  ======================================================

1.2 Size
--------

The plan put the block at about 36,000 sky130hd cells. The first synthesis
at PRED_POINTS 33, the largest table size, gave 28,197 cells ("First
synthesis", runs), and the RTL at freeze gives 29,796, so the planned size
is corrected to about 30,000 cells. The function is kept as specified and
nothing is added to reach the planned figure. The eight SRAM macros come on
top of the cell count.

2. Video
========

2.1 Format
----------

Each clock with ``vin_de`` high carries one pixel pair. Pixel p0 is the
left pixel of the pair. The subpixel codes are 10 bits, packed as follows.

=========  ===========  =========
Bits       Pixel        Color
=========  ===========  =========
59:50      p1           red
49:40      p1           green
39:30      p1           blue
29:20      p0           red
19:10      p0           green
9:0        p0           blue
=========  ===========  =========

The nominal timing and the minimums that the block relies on are given in
the next table.

=================================  ============================
Item                               Value
=================================  ============================
Active area                        1280 clocks x 960 lines
Nominal total                      1320 clocks x 990 lines
Pixel clock                        78.4 MHz (12.755 ns)
Minimum horizontal blanking        16 clocks
Minimum vertical blanking          4 lines of 1296 clocks
=================================  ============================

``vin_vs`` is active high. A VS event is a rising edge of ``vin_vs``, or
``vin_vs`` high at the first edge sampled after a pixel reset. HS is carried
through to the output and is not otherwise used.

2.2 Frame and line counting
---------------------------

A line starts at each rising edge of ``vin_de``. The clock in which DE is
first high is clock 0 of the line. The pair in clock c of a line holds the
pixels at columns x = 2c and x = 2c + 1.

The frame boundary is the first DE rise after a VS event, not the VS event
itself. A DE rise sampled in the clock of a VS event is a frame boundary.
The line that starts at the frame boundary is row 0, and each later
DE rise adds one row. Row and column indices saturate at 959 and 2559 for
all arithmetic of the compensator. The accumulator issues no memory access
for pairs beyond count 1279 of a line or for lines after the 960th of a
frame, so a long line or an extra line never aliases into another ladder
or band.

The image is divided into 320 ladders of 8 columns (ladder l holds columns
8l to 8l + 7, so one ladder is 4 clocks) and 24 bands of 40 rows. The grid
node of band b lies on node row 40b + 20, and the centre of ladder l lies at
column 8l + 3.5.

2.3 Frame geometry
------------------

A frame runs from one frame boundary to the next. It is good when all of
the following hold, and broken otherwise.

- It has exactly 960 lines.
- Every line has DE high for exactly 1280 consecutive clocks.
- DE is low for at least 16 clocks between lines.
- No VS event occurs before the 960th line has ended.
- The band-23 pass of section 5.6 has completed before the next boundary.

Each violation sets a sticky status bit (interface specification, STATUS).
A frame whose 961st line starts before the next VS event is broken as an
extra-line frame, and the band-23 pass of that frame is abandoned. From a
short line or a short blank on, the current bank and the grid entries that
its frame still writes are unspecified. After a broken frame, the contents
of both accumulator banks and of the grid are unspecified, and the next
frame treats them as invalid.

2.4 Output
----------

From a pixel reset until the first VS event, every output is 0, and the
inputs sampled before that event come out as 0. From that event on,
``vout_de``, ``vout_hs`` and ``vout_vs`` repeat ``vin_de``, ``vin_hs`` and
``vin_vs`` exactly 10 clocks later: a value that the block samples on
``vin_*`` at rising edge n is driven on ``vout_*`` after rising edge n + 9,
so a receiver samples it at edge n + 10. ``vout_data`` carries the
compensated pair of section 6 while ``vout_de`` is high and is 0 while it
is low.

The outputs are exact for every line of every frame, good or broken, with
one exception: the pixels of lines after the 960th line of a frame are
unspecified (framing and blanking zeros still hold).

3. Validity and banks
=====================

Two flags and a bank parity are updated at each frame boundary, together
with the scalar registers (SCALE, FEED, COUPLING and ENABLE), which take
their programmed values at that moment and hold them for the whole frame.

==========  ===========================  ==============================
State       After a good frame           After reset or a broken frame
==========  ===========================  ==============================
PREV_VALID  1                            0
GRID_VALID  1                            0
BANK        toggles (A and B)            A
==========  ===========================  ==============================

After a pixel reset, the first frame boundary behaves as after a broken
frame. The current bank receives the sums of the frame; the other bank
holds the previous frame's sums. When PREV_VALID is 0, the previous
frame's column total and moment are taken as T = M = 0. When GRID_VALID is
0, the frame is passed with unity gain, and its relaxation starts from the
parked drops instead of the old grid. No SRAM content that the block has
not written can reach an output.

Note that after a reset, the first good frame computes drops with T = M = 0,
which clamp to 0, so the second frame is compensated from an all-zero grid
(gain table entry 0) and the third frame is the first one compensated from
measured drops.

4. Current predictor
====================

The predictor maps each subpixel code to a current through a piecewise
linear table of PRED_POINTS points per color. PRED_POINTS is a parameter of
the top level, one of 9, 17 and 33. Each table entry t[i] is a 9-bit
unsigned current, and the tables need not be monotonic.

With N = PRED_POINTS - 1 segments of width 1024 / N = 2^k codes (k = 7, 6
and 5), a code x gives

.. code-block:: text

   i    = x >> k
   f    = x & (2^k - 1)
   I(x) = t[i] + floor((t[i+1] - t[i]) * f / 2^k)

with the difference taken as a signed value and the floor towards minus
infinity. I(x) lies between t[i] and t[i+1], so it is 9 bits.

The row sum R(l, r) of ladder l on row r is the sum of I over the 24
subpixels of its 8 columns, each through its color's table, at most
24 x 511 = 12,264 (14 bits). A table write takes effect as the interface
specification states.

5. Ladder accumulator and relaxation
====================================

5.1 Sums
--------

For each ladder the accumulator keeps a running current sum S (24 bits)
and a double prefix sum D (32 bits). On each row r = 0 to 959 it updates

.. code-block:: text

   S(l, r) = (r == 0 ? 0 : S(l, r-1)) + R(l, r)
   D(l, r) = (r == 0 ? 0 : D(l, r-1)) + (S(l, r) >> 2)

S is at most 960 x 12,264 = 11,773,440 < 2^24, and D at most
960 x S_max / 4 < 2^32, so neither wraps. Because D accumulates S >> 2,
the stored D is about a quarter of the true double sum.

At the end of a frame, the column total of ladder l is T = S(l, 959) and
its moment is M = D(l, 959). 4M approximates the sum over rows of each
row's current times its number of segments to the bottom feed (960 - k for
row k).

5.2 Node drop
-------------

On node row r = 40b + 20 the accumulator computes the drop of ladder l at
band b from the current frame's double sum up to the row above,
D(l, r-1), and the previous frame's T and M of the same ladder. With FEED
and SCALE the values loaded at the frame boundary, all in stored units,

.. code-block:: text

   Q       = floor(M * 69833 / 2^24)                 (4M / 961, 17-bit reciprocal)
   BOT     = T - Q                                   (ideal bottom current, >= 0)
   F       = min(FEED, 256)
   BRACKET = (r + 1) * T - 4 * D(l, r-1) - floor(F * (r + 1) * BOT / 256)
   DROP    = clamp(floor(BRACKET * SCALE / 2^32), 0, 255)

BRACKET is a 35-bit signed value. A negative BRACKET gives DROP = 0, and a
product of 256 x 2^32 or more gives 255. The terms that depend only on r
(r + 1 = 40b + 21) are constants of each band.

The form follows from a uniform ladder of 960 nodes with one segment from
the top supply to row 0 and, for a bottom feed, one segment from row 959 to
the bottom supply. With both ends fed, a current drawn on row k returns
(k + 1) / 961 of itself through the bottom, so the ideal bottom current is
T - 4M / 961. FEED = 0 is a top feed only, FEED = 256 is an ideal feed at
both ends, and a value between scales the bottom current linearly, so the
drop is the same fraction of the way between the two profiles. SCALE
converts current times segment resistance into drop codes.

5.3 Park and fetch
------------------

The drop of band b is parked in bits 31:24 of the current bank's high word
of ladder l on node row 40b + 20. It is fetched by the read of node row
40b + 60, which is also the node row of band b + 1, and the relaxation of
band b runs during that row. The drops of band 23 are fetched by the
band-23 pass in vertical blanking (section 5.6).

5.4 Relaxation
--------------

The relaxation of band b makes one Gauss-Seidel sweep over ladders 0 to
319. With x(l) the parked drop, g(l) the grid entry of band b before the
sweep (x(l) itself when GRID_VALID is 0), G(l) the new entry, and C the
coupling weight loaded at the frame boundary,

.. code-block:: text

   c     = min(COUPLING, 256)
   left  = (l == 0)   ? g(0)   : G(l-1)
   right = (l == 319) ? g(319) : g(l+1)
   G(l)  = floor(((256 - c) * 2 * x(l) + c * (left + right) + 256) / 512)

G(l) is written back to the grid in place of g(l). c = 0 copies the parked
drops, and c = 256 replaces each node by the mean of its neighbours.

5.5 Memory slots
----------------

Every macro port access happens in a slot of a four-clock window. The
schedule of a line is counted from its own DE rise, whose clock is count
0, and the slot of an access is its count modulo 4. Window l of a line,
which serves ladder l, is counts 12 + 4l to 15 + 4l. The offset of 12
clocks lets the predictor finish the row sum of ladder l before its window
starts.

The windows on the current accumulator bank are used as follows. The high
word holds {parked drop, S} and the low word holds D.

====  =====================================================================
Slot  Access
====  =====================================================================
0     read of ladder l, both words; on node rows also the previous bank
1     capture of the read data, and the one-cycle update of section 5.1
2     write of S (bytes 2:0 of the high word) and D (the low word)
3     on node rows, write of the drop parked three windows earlier (byte 3
      of the high word of ladder l - 3)
====  =====================================================================

Windows 320 to 322 carry only the park writes of ladders 317 to 319, so a
line's schedule ends at count 1303. The next line starts its own count at
its DE rise, and its window 0 starts at its count 12. At the minimum
horizontal blanking, where the next DE rise comes at count 1296, the last
access of one line therefore falls 4 clocks before the first access of the
next. A line that starts so early that its window 0 would meet the
previous schedule (a blanking error) cuts that schedule short.

The grid macros are used by the compensator and the relaxation in slots 0,
2 and 3 of their line's count, never in slot 1. No macro port is used twice
in one clock, and every client of a macro is served by port 0. A register
read of a memory window takes the first clock in which its macro has no
pipeline access, which comes within 4 clocks.

5.6 Band-23 pass
----------------

When the 960th line's schedule ends at its count 1303, a read pass of the
same accumulator bank fetches the parked drops of band 23, one ladder per
window, and the relaxation of band 23 runs with them. The pass runs on the
same count for 323 windows (1,292 clocks). It takes counts 1304 to 2595 of
the 960th line and so ends within the minimum vertical blanking of 5,184
clocks. A frame boundary at count 2595 or earlier comes before the pass has
ended. The bank parity flips only at the next frame boundary.

5.7 Grid layout
---------------

Band b is held in macro ``u_grid_<b mod 4>``, in word (b div 4) x 80 + l div
4, byte l mod 4 (byte k is bits 8k + 7 to 8k). Bands b, b + 1 and b + 2
lie in different macros, so in the row where band b is relaxed the
compensator reads the other two. Band b is last read by the compensator on
row 40b + 59 and first written by the relaxation on row 40b + 60, so every
pixel of frame N sees the grid made in frame N-1.

The accumulator words of ladder l lie at address l of its bank's macros.

=================  ==========================================
Instance           Content
=================  ==========================================
u_acc_a_lo         bank A, D[31:0]
u_acc_a_hi         bank A, {parked drop[7:0], S[23:0]}
u_acc_b_lo         bank B, D[31:0]
u_acc_b_hi         bank B, {parked drop[7:0], S[23:0]}
u_grid_0..3        drop grid, as above
=================  ==========================================

6. Compensator
==============

6.1 Interpolation
-----------------

For a pixel at column x and row y, with both saturated as in section 2.2,
the interpolated drop is formed from the grid of the four nearest nodes.
All weights are exact.

.. code-block:: text

   p  = 2x - 7                             (column offset in sixteenths of a ladder)
   l0 = p < 0 ? 0 : min(p >> 4, 319)
   wh = (p < 0 or p >> 4 >= 319) ? 0 : p & 15
   q  = y - 20
   b0 = q < 0 ? 0 : min(q div 40, 23)
   wv = (q < 0 or q div 40 >= 23) ? 0 : q mod 40
   V(l) = g(b0, l) * (40 - wv) + g(b0 + 1, l) * wv
   H    = V(l0) * (16 - wh) + V(l0 + 1) * wh
   IDX  = floor(H / 2560)

A grid entry with a weight of 0 does not contribute, so the clamped edges
never read beyond band 23 or ladder 319. H is at most 255 x 640 and IDX,
the upper six bits of the 8-bit interpolated drop H / 640, lies in 0 to 63.

6.2 Gain
--------

Each color has a gain table of 64 entries of 12 bits, unsigned with 11
fraction bits (2048 is unity). For each subpixel of code x and color c,

.. code-block:: text

   gain = (ENABLE and GRID_VALID) ? GAIN_c[IDX] : 2048
   out  = min((x * gain + 1024) >> 11, 1023)

The two pixels of a pair have their own IDX. A table write takes effect as
the interface specification states.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has two clocks. They are asynchronous in functional mode.

=========  ==============  ==========================================
Clock      Period          Domain
=========  ==============  ==========================================
pix_clk    12.755 ns       video, every unit, register file, SRAMs
reg_clk    25.0 ns         register port only
both       50.0 ns         scan shift, pulsed in phase
=========  ==============  ==========================================

Six clock gates drive the SRAM clocks, one for each accumulator bank (both
words) and one for each grid macro. Each opens only in a cycle with an
access on its macros, and each is enabled by ``scan_en`` in test. From
release 1.2, six more gates drive the tables, one for each color of the
gain table and of the predictor table (section 10.3). Each opens only in
the clock of a table write to its color, and is enabled by ``scan_en`` in
test.

The crossings between the domains are the register handshake of the
interface specification: one request level and one acknowledge level, each
through a two-flop synchronizer, and the address, write data and read data
held stable while they are sampled.

7.2 Resets
----------

``pix_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through a two-flop reset synchronizer of their own domain. Each
synchronizer is reset only by its own domain.

A pixel reset clears the video path, the counters, the scheduler, the
flags, the registers and the tables, drives every output of the video port
to 0 and waits for a VS event. A register-port reset clears only the
reg_clk side. The holders of the handshake's address, write data and read
data are not reset. The outcome of a transfer in flight at either reset,
and each reset's minimum length, are given in the interface specification.

7.3 Modes
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift mode
both are 1, both clocks are pulsed in phase at 20 MHz, and the reset
synchronizers are bypassed so that the reset ports control the flops
directly. Scan has eight chains of balanced length, stitched by placement.
A chain changes clock domain only through a lockup latch, and no chain ends
on the first stage of a synchronizer. Until the chains are stitched,
``scan_out`` is 0.

8. Floorplan
============

The floorplan derivation, with the measured cell area, is given in the
floorplan document. Its rules are these.

- The outline is a rectangle 1.6 times as wide as tall. The starting
  utilization, standard-cell area over the core less the macros and the
  keep-out, is 44%.
- The core height holds three macro rows (3 x 416.54 um), two horizontal
  channels and two edge margins, each as wide as the tie routes of the
  SRAM pins that face the block edge need (at least 3.4 um).
- The eight macros fill a 3 x 3 grid with the north-east slot empty. Port
  0's control pins face the channels.
- A 200 um square keep-out at the north-east corner holds no cell, pin or
  signal route.
- Video enters on the west edge and leaves on the east edge below the
  keep-out. The register and test ports lie on the south edge.
- Signals route on met1 to met4. The grid uses met1 rails, met4 straps in
  the channels and met5 straps outside the keep-out, and the supply pins
  lie on met5.

9. Verification figures
=======================

The bench reports throughput as pixels delivered per second over the
active lines at the run's clock period (``FIGURE mpixels_per_s``) and the
latency from an input pair to its output pair in clocks (``FIGURE
latency_clocks``). The targets are 156.8 Mpixel/s at 78.4 MHz and a latency
of at most 10 clocks.

10. Power
=========

10.1 Budget of release 1.1
--------------------------

The power check of release 1.1's sign-off gives 77.82 mW in the workload
run at the typical corner in functional mode, of which 32.0 mW is the
limits' fixed allowance of 4 mW for each SRAM. The split below is taken
from the check's instance table by ``power_split.py`` (the flow folder),
which classes cells by their Liberty cell and unit by the first level of
the instance name. Clock cells are the clock buffers, inverters and gates,
also those that repair placed in data paths (0.65 mW). Table flip-flops
are those of the gain and predictor tables (2,304 and 891).

============================  ======  ========
Class                         Cells   mW
============================  ======  ========
SRAM allowance of the limits  8       32.00
SRAM Liberty power            8       2.47
Clock cells                   2,103   14.13
Table flip-flops              3,195   11.73
Other flip-flops and latches  2,803   11.79
Other logic                   90,916  5.70
Total                                 77.82
============================  ======  ========

Of the clock cells, the 626 leaf buffers of pix_clk take 10.14 mW and the
62 buffers above them 3.26 mW. Each table flip-flop takes 3.67 uW, almost
all of it internal power at its clock pin, although the workload writes the
tables only once at its start. By unit, with the allowance aside, the
compensator takes 13.11 mW, the predictor 7.16 mW, the SRAM wrappers
4.09 mW, the accumulator 2.49 mW and the cells at the top level (the trees,
repair and port buffers) 16.53 mW.

10.2 Levers
-----------

Each lever below was weighed against the release 1.1 split. The savings
are estimates before layout, and the figures that release 1.2 reached are
given in its run record.

==========================================  =========  ====================================
Lever                                       Estimate   Cost, and whether it is taken
==========================================  =========  ====================================
Clock gates on the tables (section 10.3)    11.6 mW    six gates, no area; taken
The leaf level of the pix_clk tree, once    about      none; follows from the gates
the tables' 3,195 sinks stand behind gates  5 mW
Gates on rarely loaded groups: register     at most    gates beside small groups, skew
file (command, scalars, windows), relax-    0.9 mW     against their readers; not taken
ation state, band and frame registers
Gates on the SRAM capture registers         0.9 mW     a gate in each wrapper, behind the
(256 flip-flops, loaded on reads)                      SRAM clock balance; not taken
Smaller clock buffers                       under      longer tree, more skew; not taken
                                            1 mW
reg_clk delay cells (three)                 0.01 mW    none to gain
SRAM input registers at their pins          under      setup at the pins missed by 1.0 ns
(wires up to 1,212 um on every address)     0.5 mW     in release 1.1's floorplan; not
                                                       taken
==========================================  =========  ====================================

The table gates and the leaf level they unload give about 16.6 mW, which
meets the target of section 10.4 with margin, so the smaller levers are
left for a later release.

10.3 Gating granularity
-----------------------

A write loads one entry of one color, so the finest gate is one to an
entry (192 gain entries and 99 predictor points, 291 gates). It removes
the 3,195 hold multiplexers with about 6,000 cells, and its gates' own
clock pins cost about 0.7 mW. A gate to a color keeps the multiplexers,
which select the entry, and costs six gate clock pins.

Both were laid out. The gates to an entry took the starting utilization
to 41.7%, below the floorplan's band of 43% to 45%. The flip-flops of one
entry stand in twelve different bit slices of the lookup multiplexers, so
each gate's clock net spans much of the table area. The tree builder put
1,580 buffers behind the 291 gates when it balanced through them, which
deepened the ungated tree from 7 or 8 levels to 9 to 11, and 1,629 when
the gates' nets got trees of their own. The detailed route of the second
ended with 33,437 violations, most of them in the table area. The gates to
a color keep release 1.1's cells and placement in the table area and were
taken.

10.4 Target
-----------

Release 1.2 must give at most 66.0 mW in the workload, by the sign-off
power check, at the same function, ports, register map, latency, outline
and targets as release 1.1. That is about 15% below release 1.1, and takes
the cells' share, the allowance aside, from 45.8 to at most 34.0 mW. The
target is a goal of the project's sign-off configuration.
