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
R6    medium    A line of 1,281 clocks addresses ladder 320, which  Ladder and row counts saturate; no memory access    bench ``geometry``; ``make
                aliases into band 6 of the grid.                    beyond ladder 319 or row 959 (ECO 1, section 4;     slots``
                                                                    in the RTL from release 1.1).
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

3. Review of the changed floorplan
==================================

The floorplan of row L3 moved away from the reviewed plan, so the
requirements, the floorplan document, the interface specification and the
specification were reviewed again against the routed layout of commit
a947df6, by counting wires at cuts across each channel in its final DEF and
by timing sign-off's database on its own parasitics. The table lists the
findings, most severe first, with what was done about each.

====  ========  ==================================================  ==================================================  =====================================
Row   Severity  Failing case                                        Fix, or reason for none                             Covered by
====  ========  ==================================================  ==================================================  =====================================
F1    high      Pairing by word half made 63 nets that join a din0  The ECO stage runs sign-off's antenna check on its  ``make eco`` (fails on a pin over a
                pin of one bank to the facing pin of the other,     DEF, gives a diode to each gate pin within 10% of   limit); sign-off ``antenna``; record
                52 of them with 40 um or more of met4 across the    its limit and fails on any pin left over one. The   "Closure of the routed block"
                lower channel. Sign-off fails ``_0867_`` at 773     assumed gate area of 0.06 um2 per SRAM input is
                against 400 on met4, which the flow's own check     stated in the floorplan document, section 3.
                passes.
F2    medium    The SRAM's Liberty gives its inputs a default       From the clock tree on, the layout reads a copy of  ``make eco`` (limit misses in
                max_transition of 0.5 ns, which neither timer       the SRAM's Liberty that names the 0.5 ns default    eco_timing.rpt); sign-off does not
                applied to them. At ss, 78 inputs were over it,     on din0, csb0 and web0, so that repair holds them.  check it; record "Closure of the
                the worst din0[22] of the accumulator low pair at   Figures through the SRAM's pins rest on its         routed block"
                0.80 ns.                                            typical view and are marked as estimates.
F3    medium    The channels are at track capacity: the west        None in this revision, since the outline and slots  record "Closure of the routed block"
                channel carries 33 met4 wires across y = 861 um on  are frozen. The ECO stage changes as few wires as   (cells changed and router calls of
                27 tracks less two straps, and the centre column's  it can: it keeps the wires of nets that only gain   each round); record "ECO 1", where
                lower channel 76 met3 wires on 77 tracks.           a diode. Changes after freeze go in as ECOs on the  a new layout of the changed RTL
                                                                    routed block.                                       left 4,734 router violations
F4    medium    The west channel holds the 32 capture registers of  Floorplan document, section 4.2, corrected to the   ``make check-floorplan-final``;
                u_grid_3, 20 video input registers, the pixel       cells that the channel holds and section 10 to the  floorplan document, sections 4.2
                reset synchronizer and seven pin registers, and     share of the overflow there. Fences were tried for  and 10
                399 of the 4,451 overflowing tracks of the global   the east channel and broke the detailed route
                route lie there.                                    (record "Consolidated east channel").
F5    medium    Pin registers stand far from their macros:          None in this revision. Repair holds each such net   ``make eco`` and sign-off
                u_grid_3.pin_addr[8] is 1,396 um of wire from its   within the slew limits, and setup at ss keeps 0.8   ``electrical`` and ``slack``
                driver, and the csb0 nets of three grid macros are  ns. Listed as a weakness in the README.
                1,230 to 1,328 um long.
F6    medium    The 3.48 um top margin carries 10 video nets and    Floorplan document, section 4.1, corrected: the     floorplan document, section 4.1
                the 5.16 um bottom margin 6 scan and test nets,     margins carry signal routes, so a chip-level halo
                where the documents allow only tie routes.          needs routing blockages there first.
F7    medium    The VSS rails and straps reach 0.24 um past the     ECO 2, metal only (record "ECO 2: supply shapes     ``make check-floorplan-final`` and
                die, and the abstract has obstructions outside its  inside the die"), moves the 29 edge via stacks      ``make check-floorplan-final-bad``;
                SIZE and 89 met1 supply pin shapes for each net.    inside the die and cuts the straps and rails at     sign-off ``frozen``, ``drc``,
                The rails' via stacks at the north and south edges  its edge; the abstract keeps only the met5 straps   ``lvs``, ``grid`` and ``ir`` on ECO 2
                straddle the edge too, and the cells of the outer   as supply pins, and its blockages end at SIZE. The
                rows and columns draw their own shapes past it.     cells' own shapes past the die (461 cells, up to
                                                                    0.24 um) stay: a new layout must inset the core
                                                                    (floorplan document, section 8.1).
F8    low       The west channel holds one strap of each supply     None: the grid is fixed with the outline. A wider   sign-off ``grid`` and ``ir``
                only because of where its centre falls; 58% of      west channel would have to move the strap offset
                the possible positions give one strap alone.        with it.
F9    low       u_grid_1's control pins face the table-area fence,  None, since its paths meet setup at ss in every     sign-off ``slack``
                whose box starts at their x, so its pin registers   mode.
                stand 274 to 295 um from their drivers.
F10   low       scan_en and test_mode are held constant in both     The flow's figures are recorded: scan_en reaches    ``make scan-sim``; record "Scan chains
                sign-off modes, so their trees are never timed      its 6,001 SCE pins 6.42 ns after the port with      and clock tree"
                there.                                              0.732 ns of slew, within a 50 ns shift period.
====  ========  ==================================================  ==================================================  =====================================

4. Fix after RTL freeze
=======================

The slot-schedule check (``make slots``) fails in the bench runs
``geometry`` and ``regs`` on the frozen RTL: on lines after the 960th of a
frame the accumulator still reads and writes its current bank in slots 0
and 2 of every window, against the fix of row R6. The frame is broken then
and its banks unspecified, so no port shows it. ECO 1 fixes it. The
scheduler takes each line's accumulator requests only when the line is not
an extra line (``eco/eco1/rtl.patch`` at commit b2d069f), and ``make
eco1-slots`` passed in
every run on the patched copy of the RTL. The frozen RTL keeps the miss,
and its routed block takes the fix as a gate-level patch ("ECO 1: no
accumulator access after the 960th line", runs). Release 1.1 holds the fix
in its RTL (``rtl/irc_mem_sched.sv``), where ``make slots`` passes every
run.

5. Footprint after release 1.0
==============================

Finding F7 left the block's supply shapes past the die. On a closer look,
not only the met4 straps but also the met1 rails of the outer rows and
their via stacks to the straps straddle the north and south edges, since
the core is the die, and the cells of the outer rows and columns draw
their own rails and wells past it. ECO 2, a metal-only change on the
layout of ECO 1, moves the 29 via stacks inside the die and cuts the
straps and rails at its edge; the abstract keeps only the met5 straps as
supply pins. ``make check-floorplan-final`` now fails on any shape of the
final DEF, of the GDS's top cell or of the abstract outside the die, and
fails on release 1.0's layout ("ECO 2: supply shapes inside the die",
runs). The cells' own shapes stay past the die until a new layout insets
the core (floorplan document, section 8.1).

6. Review of the release 1.1 floorplan
======================================

Release 1.1 lays the block out anew in the frozen outline (floorplan
document, release 1.1). Before its first full layout the floorplan was
reviewed on a placed trial (E3 of "Release 1.1 floorplan", runs) by
counting nets and cells in its placed DEF, reading its global routes and
clock tree, and running the floorplan check on it. The table lists the
findings, most severe first.

====  ========  ==================================================  ==================================================  =====================================
Row   Severity  Failing case                                        Fix, or reason for none                             Covered by
====  ========  ==================================================  ==================================================  =====================================
G1    high      The 15% density cap across both of the centre       Cap dropped. The west channel beside u_grid_2 is    record "Release 1.1 floorplan",
                column's channels moved 2,048 cells out of them,    capped at 25% and only the lower channel across     section 3 (routability 3.5 a net,
                most to the west end of the upper channel, whose    the centre column at 30%; each trial judged by the  as release 1.0.1's placement)
                density rose from 0.21 to 0.51 near the west        router's routability check against release
                channel's mouth, where overflow after the clock     1.0.1's placement.
                tree reached 2,547 tracks (221 in release 1.0.1).
G2    high      The capacity model calls release 1.0.1 overloaded   The floorplan document says so (section 10.1) and   floorplan document, sections 4.2 and
                though it routed: it overflows by 8,713 tracks at   judges floorplans by the routability check. The     10; pending row ``route_overflow``
                the derived reserves, and 208 nets crossed the      count from terminals is marked as 14% to 18% over
                lower channel's east end against 180 tracks. So     the routed crossings. The overflow target stays
                zero overflow is not what makes a layout route.     open with its best figure.
G3    medium    The settings named a 60 um port-register limit and  Settings and document agree (100 um; caps of        ``make check-floorplan`` on the
                no cap where the document gave 100 um and a 15%     section 4.3), and the check passes on the           release's placement
                cap, and the check failed 12 registers on E3.       release's placement.
G4    medium    place_pins packed each group at the low end of its  Pins spread evenly over their ranges, 2 um from     floorplan document, section 6.1;
                range: vin_vs and vin_hs beside u_grid_2's corner,  the macros; the video output range starts at the    ``make check-floorplan``
                21 vout pins beside the tie strip, and 30 vout      table area's lower edge.
                registers over 40 um from their pins.
G5    medium    The edge-register search missed 17 ports and 18     The search passes buffers before and after one      ``make check-floorplan`` (fails on a
                capture registers behind repair buffers, and the    gate, the check fails on any data port or SRAM pin  pin without its register);
                check passed a register it could not find.          without its register, and reg_req and               ``make check-floorplan-final-bad``
                                                                    reg_wdata[31:16] are exempt in writing.
G6    medium    No row fits between an outer macro and the core's   None in the floorplan: as in release 1.0.1, the     sign-off ``antenna``; ``make eco``
                edge, so the tie nets of port-1 pins that face the  ECO stage gives every gate pin within 10% of a
                edge run about 410 um and broke antenna rules on    limit a diode and fails on any pin over one.
                the global routes.
G7    low       The floorplan stage bounded utilization on the die  The stage bounds it on the core. The 0.8 point      floorplan document, section 2;
                less macros and keep-out, 44.0%, while the core     over the requirements' 44% is stated.               ``make check-floorplan``
                less them gives 44.8%, so a netlist could pass the
                stage and fail the check.
G8    low       The clock-tree report mixes corners (2.157 ns of    None in the floorplan. Sign-off times one corner a  sign-off ``slack`` and ``clock``
                skew, 0.47 ns at ss alone), and u_cg_grid_1's       session, and the clock pins' slew is held by the
                clock pin sees 0.276 ns of slew after the tree.     ECO stage's repair and sign-off's limits.
====  ========  ==================================================  ==================================================  =====================================

Rows F3, F5, F6 and F7 of section 3 stand as follows in release 1.1.

====  ==========================================================================================================
Row   Release 1.1
====  ==========================================================================================================
F3    The channels keep their widths. The global route still overflows (8,302 tracks after placement), and the
      routability check finds release 1.1's placement where it found release 1.0.1's. Release 1.1's floorplan
      routes its own netlist, another placer draw (seed 2) and the frozen netlist to no violation (record
      "Release 1.1 layout", sections 3 and 6).
F5    The capture registers stand within 15 um of their pins. The pin registers of the SRAM inputs are left to
      the placer, because their inputs carry the address arithmetic in the same clock, and stand up to 1,212 um
      from their pins along the axes (floorplan document, section 6.2).
F6    The margins keep their widths and may still carry signal routes. The core's inset adds 0.92 um at the
      west and east and 2.72 um at the south and north with no cells.
F7    The core is inset from the die. On release 1.1's final layout ``make check-floorplan-final``, which
      now judges the GDS's cells too, finds no shape of the DEF, the GDS or the abstract past the die, and its
      bad case fails.
====  ==========================================================================================================

7. First sign-off of release 1.1
================================

Release 1.1's first whole sign-off run passed every check but the kit's DRC
deck, which found the finding below. It came from the layout, not from a
review.

====  ========  ==================================================  ==================================================  =====================================
Row   Severity  Failing case                                        Fix                                                 Covered by
====  ========  ==================================================  ==================================================  =====================================
D1    high      4 markers of ct.1_b in two sdfstp_1 flip-flops:     The ECO stage takes a router contact out of a met1  sign-off ``drc`` (release run);
                the platform's cell abstract lists SET_B's li1      pin where a met1 wire of the net already reaches    ``make pin-contacts-bad``
                shape and the contact of its right pad, not that    its point, and keeps the contact's met1 as a patch
                of its left pad, so the router reached the pin on   (``flow/pin_contacts.tcl``; record "Release 1.1
                li1 with a contact of its own 0.125 um beside the   layout"). It found the two contacts, and the DEF
                cell's, and the two cuts merged.                    changed in them alone.
====  ========  ==================================================  ==================================================  =====================================

8. Review of the table clock gates
==================================

Release 1.2 gates the clocks of the gain and predictor tables (specification,
section 10.3). Before the first full layout of each version, the gates were
reviewed on their own build to the clock tree by trying to break them: gate
timing in both modes at each corner, each in a session of its own, scan
shift, resets, four-state simulation, equivalence, crossings, the tree, and
the enables held at 0 or 1. The gates to an entry were reviewed first, and
the gates to a color again once they replaced them. The table gives the
color gates' findings, most severe first; the figures are from their clock
tree database with estimated wires.

====  ========  ==================================================  ==================================================  =====================================
Row   Severity  Failing case                                        Fix                                                 Covered by
====  ========  ==================================================  ==================================================  =====================================
K1    medium    Scan capture through a gated flip-flop is not       A capture bench shifts a gain write command into    ``make scan-capture``,
                simulated: no bench shifts a table write command    the chains, pulses one capture clock with scan_en   ``make scan-capture-bad``
                in and captures it into the tables with scan_en     low and checks that the addressed entry takes the
                low.                                                data while every other entry of both tables
                                                                    holds. Tying that color's gate enable low fails
                                                                    it.
K2    low       The table gates were not held after the clock       The clock tree stage sets each table gate           ``cts_clock_balance.rpt``;
                tree: the stage left them free to be sized or       don't-touch once it is balanced, as it does the     sign-off ``clocks``
                buffered by later repair.                           SRAM gates.
K3    low       The early sign-off on the placed design lists the   The crossings are judged by the whole sign-off run  sign-off ``crossings`` (release run)
                crossings check as not run, so it does not cover    on the final layout. A stand-in DEF of the clock
                the write path.                                     tree database passed 8 of 8, and failed when one
                                                                    enable was moved onto ``u_reg_port.hs_addr[6]``.
K4    low       The four-state bench never reads the tables, so an  The table reset bench reads every entry back after  ``make table-reset``
                entry left without reset passes ``make xsim``.      each reset, on the RTL and the netlist.
K5    none      Gate enable timing: the enables come only from      None needed.                                        sign-off ``slack`` (gating checks)
                ``u_regs.table_write`` and ``command_address``
                bits 6, 7 and 9. Worst slack at the GATE pins:
                setup 6.855 ns at ss and hold 0.972 ns at ff in
                func, and over 44 ns of setup in shift. 4.5 ns of
                extra uncertainty made the check fail.
K6    none      Reset of either domain alone, then a table write    None needed.                                        ``make table-reset``,
                as early as the register port allows: the first                                                         ``make table-reset-bad``
                write is acknowledged 150 to 187 ns after a pixel
                release, and every entry reads back right on the
                RTL and the netlist. A color's enable held at 0
                fails the bench.
K7    none      Scan shift: all 3,195 gated flip-flops stand on     None needed.                                        ``make scan-sim``
                the eight chains (749 to 751 long), and shift
                through them passes. One gate's test enable tied
                to 0 gives 25 errors.
K8    none      Equivalence with the gates, scan_en held at 0: two  None needed. Shift is covered by K7.                ``make equivalence``; sign-off
                gates' enables swapped in the placed netlist make                                                       ``equiv``
                it fail and name the gate.
K9    none      Gate enables held at 0 or 1: the design's own       None needed. Held at 1, a color loads the           ``make gate-stuck``
                bench fails all four in its tables run.             addressed entry in every clock.
K10   none      Gated against ungated sinks: with the tree          The tree is no longer balanced through the gates,   ``cts_clock_balance.rpt``;
                balanced through the gates, their mean arrivals     which deepened it from 7 or 8 levels to 10 to 14;   sign-off ``slack``
                differ by under 0.05 ns at ss and ff, and every     the gates are lifted up the tree instead (runs,
                path between the register file, the tables and      "Release 1.2").
                their readers has at least 0.148 ns of hold and
                3.7 ns of setup.
====  ========  ==================================================  ==================================================  =====================================

The gates to an entry passed the same items. Their one finding of weight,
besides the route that they broke (specification, section 10.3), was that
the tree stage shrank 281 of the 291 gates to smaller cells, which K2 now
prevents.
