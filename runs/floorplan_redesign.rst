.. ===========================================================================
.. floorplan_redesign.rst : channels, margins and table area at 33 points
.. ===========================================================================

===================
Floorplan redesign
===================

1. Run
======

The RTL at PRED_POINTS = 33 (27,824 cells, 0.355 mm2 with each flip-flop
at its scan area) was taken from synthesis through placement and a global
route by ``make place route-global check-floorplan PRED_POINTS=33``, on 8
threads, once with the floorplan as it stood and once with the floorplan of
this record. The global route uses met1 to met4 with 20% of each layer kept
back, and routes the clock nets as plain nets, since no tree is built yet.
Slack is setup at ss on estimated wires, with the SDC as it is. The SRAMs
have a typical view only, so every figure through them is an estimate. The
whole run takes about 20 s.

Each idea of section 3 was judged at global route on one netlist of the
same size, by its overflow and by where the congested gcells and the
crossing nets lay, not by its slack alone.

2. Cause
========

At 0.355 mm2 of cells, 44% starting utilization and an aspect ratio of 1.6
give a core of 2,234.68 x 1,398.08 um, and the horizontal channels came out
at 66.46 um (lower) and 59.56 um (upper), below the 75 um that the plan
took as its floor. The first global route of that floorplan overflowed on
every layer:

.. code-block:: text

   met1            170121        113934           66.97%             7 /  0 / 16683
   met2            161311        119850           74.30%             0 /  5 / 13981
   met3            121399        101626           83.71%             6 /  0 / 17652
   met4            111400         68227           61.25%             0 /  5 / 11671
   Total           564231        403637           71.54%            13 / 10 / 59987

The congested gcells formed a ring round the centre macro, along both
horizontal channels and both vertical channels, and over the macros, where
the router had no tracks at all. Cuts across the channels were crossed by
100 to 350 nets each, mostly the inner nets of units laid out along a
channel. The predictor (48,800 um2 with its share of buffers) stood in five
places: 11,400 um2 in the lower channel, 9,300 in the upper, 15,300 in the
east channel and 11,700 in the free slot. The register file (168,800 um2)
had 120,100 um2 in the free slot and the rest spread over the channels.

The register file holds the predictor's 891 table bits and the
compensator's 2,304 gain bits as registers, and gives each table as a full
vector to the unit that reads it. Between the units, 2,437 nets join the
compensator and the register file and 934 the predictor and the register
file, against fewer than 100 for any other pair. Wherever these tables and
their readers were pulled apart, the channels between them filled. A wider
channel could not follow from the area alone, because the outline is fixed
by the utilization and the aspect ratio.

3. Fix
======

The ideas below were tried in this order. Overflow is in tracks, and slack
is the placed worst slack.

=====================================================  ========  =========
Change                                                 Overflow  Slack
=====================================================  ========  =========
Floorplan as it stood                                  59,987    -0.53 ns
Margins down to 3.4 um, channels shared evenly         63,171    +0.31 ns
Cells named by unit, no region                         71,578    -0.12 ns
Fence of the table and compensator registers alone     168,995   +0.26 ns
Free slot fenced for register file, predictor and      46,043    +0.43 ns
compensator
Upper channel widened to 87.16 um, lower 52.66 um      43,775    +0.62 ns
Register port moved to the east channel, one tie       38,936    -0.37 ns
cell a pin
East channel widened to 117.30 um, west to 60.72 um,   29,217    -0.33 ns
upper channel back at 80.26 um
Grid side of the compensator left out of the fence     24,587    +0.49 ns
Strip for the capture registers of u_grid_3            24,923    +0.46 ns
=====================================================  ========  =========

The margins took 7 um from each edge and gave it to the channels, which
changed little by itself. The free slot beside the keep-out is the one
place where a unit can spread in both directions, and the first placement
had used it at only 62%. Fencing the register file, the predictor and the
compensator into it put each table register beside the multiplexers that
read it and emptied the west half of the block. A fence needs every cell of
the unit, because a region is closed to all other cells: fencing the
registers alone pushed their logic out and doubled the wire. Synthesis
therefore keeps the unit's path in every cell name.

With the tables inside, about 500 nets still enter the free slot, all
through its two mouths: the upper channel at its west edge and the east
channel at its foot. The remaining changes serve those mouths. The register
port moved to the foot of the east channel, under the register file. The
east channel was widened to every micron that the west channel could give,
leaving the west channel 60 um for the control pins that face it from both
sides. The lower channel went back to 59.56 um, since keeping the upper
channel at 87.16 um as well gave 28,747, no better. The compensator's grid side, which reads all four grid macros, was
left outside, so that only the gain index enters the fence from it. The last
change gives up 9,600 um2 of the fence so that u_grid_3's capture registers
stand at its pins, where the first version had left seven dout0 pins over
their load limit:

.. code-block:: text

   u_grid_3.u_macro/dout0[26]              0.03    0.15   -0.12 (VIOLATED)

Other ideas were judged and dropped. A second fence that held the
accumulator in the lower channel gave 53,557 and one that held it with the
scheduler near the east channel 37,148, since the accumulator then lay
stretched along its channel. Seed positions by unit without a fence
(71,810) were lost in the placer's spreading. A density of 0.75 (72,257),
or of 0.45 outside the fence (29,197), the channels shared evenly with the
fence (29,229) and a top margin of 10.38 um (28,076) were no better. A
placement without timing weights gave 22,096 but a placed slack of
-0.83 ns. The placer's seeds 2 and 3 gave 26,237 and 25,275 on the final
floorplan.

4. Results
==========

The figures before and after are given in the next table.

=================================  ===================  ===================
Figure                             Before               After
=================================  ===================  ===================
Core                               2,234.68 x 1,398.08  2,234.68 x 1,398.08
Starting utilization               44.0%                44.0%
Lower, upper channel               66.46, 59.56 um      59.56, 80.26 um
West, east channel                 82.34, 82.80 um      60.72, 117.30 um
Bottom, top, side margins          12.06, 10.38, 10.12  5.16, 3.48, 3.68 um
Buffers added by placement         3,633                2,555
Placed WNS, TNS at ss              -0.53, -2.69 ns      +0.46, 0.00 ns
Global route wire length           3.83 m               3.19 m
Overflow met1, met2                16,683, 13,981       8,343, 3,328
Overflow met3, met4                17,652, 11,671       10,683, 2,569
Overflow, total                    59,987               24,923
WNS, TNS on global routes          -1.86, -130.68 ns    -1.35, -28.05 ns
=================================  ===================  ===================

After the redesign no overflow lies in a margin. Of the rest, 8,500 tracks
lie over the centre column's macros, 5,100 in the upper channel west of the
free slot, 4,000 in the lower channel and 3,500 inside the fence, which
holds 264,720 um2 of cells on 75% of its area.

The nearest endpoints at placement and on the global routes:

.. code-block:: text

   u_accumulator.scaled[21]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   11.70   11.24    0.46 (MET)
   u_grid_3.pin_addr[8]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.68   13.03   -1.35 (VIOLATED)
   u_regs.gain_table[453]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   12.07   13.13   -1.06 (VIOLATED)

The placed worst path is the accumulator's node-drop arithmetic, which is
logic, not wire. On the global routes the worst paths are detours through
congestion: the address of u_grid_3, whose control pins face the east
channel, and the write enables of the gain table.

5. Open and not checked
=======================

The global route still overflows by 24,923 tracks, so the aim of a route
without overflow is missed and ``make check-route`` fails. About 500 nets
must pass two mouths of 80 and 117 um into the free slot, which is more
than their tracks hold once the local wiring is counted. What remains lies
outside the floorplan: the register file's tables as registers read as full
vectors, and the read-back multiplexer of the memory windows, which
gathers 32 bits from each of the eight macros. The specification's rule of
10 um edge margins (section 8) no longer holds and is to be changed with
it.

No clock tree was built, so the clock nets were routed as plain nets and
hold was not judged. No detailed route was run, so the tie routes in the
3.4 um margins and the pin access at the fence edge are not known to be
clean. The equivalence check of the placed netlist ended without a verdict
at ``u_regs.hs_rdata`` with the synthesis script before this change and
with the one after it alike.
