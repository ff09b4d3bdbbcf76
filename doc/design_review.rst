.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

=============
Design review
=============

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below was shown with a
failing case and fixed in the specification. The last column names the
test or run that covers it. Runs are the testbench's ``+test`` names, and
``model`` is the reference model's own test.

====  ========  ==================================================  ==================================================  =====================================
Row   Severity  Failing case                                        Fix                                                 Covered by
====  ========  ==================================================  ==================================================  =====================================
R1    high      Three macro rows and two 100 um channels need       Core height is three macro rows, two channels and   floorplan check in CI; first
                1,449.6 um of height, more than the outline gives   two 10 um margins; channel width from the measured  placement run record
                at 44% and a 1.6 aspect ratio. The west column      cell area; west column mirrored.
                faced its port-0 control pins to the block edge.
R2    high      The drop formula mixed quarter-scale D and M with   Formula in stored units with 4D and 4M and a        ``model`` (ladder solve at FEED 0,
                full-scale T: 1.72 times the true drop at row 940   35-bit signed bracket (specification, section       0.5 and 1; the quarter-scale form is
                with FEED = 0.                                      5.2).                                               seen to fail); bench ``workload``
R3    high      A register-port reset clears the held address       Holders not reset, each synchronizer reset by its   bench ``resets``
                while the request is in the pixel-side              own domain, outcomes per phase and minimum reset
                synchronizer, so address 0 is written.              lengths in the interface specification, section 3.
R4    high      VS 16 clocks after line 959 flips the bank while    Frame boundary at the first DE after VS; band-23    bench ``vblank_min``
                the band-23 pass still reads.                       pass latches its bank at the end of line 959.
R5    medium    A memory-window read with no video never finds a    Served in any clock in which the macro's port 0 is  bench ``windows``
                slot, so reg_ack never comes.                       free; worst-case latency stated.
R6    medium    A line of 1,281 clocks addresses ladder 320, which  Ladder and row counts saturate; no memory access    bench ``geometry``
                aliases into band 6 of the grid.                    beyond ladder 319 or row 959.
R7    medium    SRAM address and mask pins allow 40 ps of slew,     Per-macro address and mask registers with a         sign-off electrical check; first
                which no cell meets at ss over a shared net.        dedicated driver near each pin; pins listed with    placed timing run record
                                                                    their reason; SDC limit that the drivers meet.
R8    medium    met5 supply straps put pin shapes inside the        met5 straps and pins stop at the keep-out edge.     floorplan check in CI; sign-off grid
                north-east keep-out.                                                                                    and ir checks
R9    medium    A drop pipeline deeper than four windows puts the   Each park write lands three windows after its       bench ``vblank_min`` with the RTL
                park writes of ladders 316 to 319 into the next     read; each line's schedule runs on its own count.   assertion that no macro port is used
                line's slots.                                                                                           twice in one clock
====  ========  ==================================================  ==================================================  =====================================

2. Later changes
================

One change to the plan was made while writing the specification. With the
windows 12 clocks after the DE rise, a line's schedule ends at count 1303,
past the next DE rise at the minimum blanking (count 1296). The schedule
therefore runs on each line's own count instead of being restarted by the
next DE rise, and the first access of the next line still comes 4 clocks
after the last access of the previous one. It is covered by the bench run
``vblank_min``, which runs the minimum horizontal blanking across node rows,
and the RTL assertion of row R9.

The floorplan was changed after the first global route, the tables moved
from the register file into their units after the second, and the macro
slots changed again after the first detailed route, as the next table
shows.

====  ========  ==================================================  ==================================================  =====================================
Row   Severity  Failing case                                        Fix                                                 Covered by
====  ========  ==================================================  ==================================================  =====================================
L1    high      At 0.355 mm2 of cells the horizontal channels are   Margins cut to 3.4 um; channels shared by their     ``make check-floorplan`` (each channel
                66.46 and 59.56 um, below the 75 um floor, and the  traffic (59.56, 80.26, 60.72 and 117.30 um); the    at its derived width); ``make
                first global route overflows by 59,987 tracks,      register file, predictor and pixel side of the      route-global`` and ``make
                with the tables and their readers spread over       compensator fenced into the free slot; register     check-route``; record "Floorplan
                every channel.                                      port at the east channel. Overflow is 24,923, so    redesign"
                                                                    the case stays open.
L2    high      The register file sends its 3,195 table bits to     Tables moved into the predictor and the             bench ``tables`` and ``regs`` (write
                the predictor and the compensator as full vectors   compensator, written through one registered port    timing, read-back and latency at most
                (3,371 nets), its read-back selects a 33-entry      and read back through a registered entry of each,   8 cycles); bench ``windows`` and
                table with a 6-bit entry and color 3 of three       in the same two clocks; read-back indices clamped   ``vblank_min`` (window latency at most
                colors, so the equivalence check of its read data   into range. Window data selected into one register  12); ``make equivalence``; ``make
                ends without a verdict, and the eight-way window    per macro group, one clock later. Accumulator       route-global`` and ``make
                select gathers 256 nets across the macro field.     macros round one channel crossing. Overflow is      check-route``; record "Table
                                                                    17,956, so the routing case stays open.             locality"
L3    high      With the accumulator macros paired by bank, the     Pairs by word half, facing across the lower         ``make route`` (0 router violations,
                bank select and shared write data of each word      channel in the centre and east columns with one     route_check.rpt); ``make
                half join macros 670 um apart, about 190 nets run   mirror, so bit i of one bank lies opposite bit i    check-floorplan``; record
                along the lower channel, and after the clock tree   of the other; west channel cut to 24.84 um for the  "Consolidated east channel"
                the global route overflows by 21,197 tracks and a   control pins, east channel widened to 154.10 um,
                detailed route stalls at 20,930 violations.         where the accumulator sits between the pairs; grid
                                                                    macros in the west column and NC. The detailed
                                                                    route closes with no violation.
====  ========  ==================================================  ==================================================  =====================================
