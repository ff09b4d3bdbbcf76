.. ===========================================================================
.. floorplan.rst : outline, macros, channels, regions, pins and grid
.. ===========================================================================

=======================
Yucamane-IRC floorplan
=======================

1. Design
=========

Yucamane-IRC is one flat sky130hd block. Its eight SRAMs stand in a 3 x 3
grid of slots with the north-east slot left empty, and the standard cells
fill two horizontal and two vertical channels between them and the free
slot. A 200 um square keep-out in the north-east corner holds the chip's
process monitor. Video enters on the west edge into the upper channel and
leaves on the east edge below the keep-out. The register port lies on the
south edge at the foot of the east channel, and the test port at the foot of
the west channel.

The free slot beside the keep-out is the table area. It holds the current
predictor and the pixel side of the compensator, each with its own tables.
The four accumulator macros face the lower channel on both sides of the east
channel, and the accumulator is placed in the east channel between them.
The west channel is only wide enough for the control pins that face it, so
the east channel takes the rest of the width. The grid macros hold the west
column and the north-centre slot, and the grid side of the compensator and
the relaxation stand in the upper channel where the grid macros' data pins
meet. The register file and the register port stand in the east channel.

The floorplan is made by the layout's floorplan stage from the synthesized
netlist, so the outline follows the measured cell area. The figures below
are those of the run recorded in "Consolidated east channel" (runs), at
PRED_POINTS = 33.

The placed layout is shown below. The grey area is the table area, and the
dark square in its corner the keep-out. The picture is written by
``make placed-picture`` and copied here.

.. image:: floorplan_placed.png

2. Outline
==========

The core and the die coincide. The core area is derived from the area of the
standard cells at the first placement:

.. code-block:: text

   core area   = cell area / 0.44 + macro area + keep-out area
   core height = sqrt(core area / 1.6), rounded to whole rows of 2.72 um
   core width  = core area / core height, rounded to whole sites of 0.46 um

The cell area counts every cell of the netlist, with each flip-flop at the
area of the scan flip-flop that replaces it before placement, and the 104
SRAM pin drivers of section 9. Taps are not counted. The measured figures
are given in the next table.

=================================  ==================
Quantity                           Value
=================================  ==================
Cell area                          355,998 um2
Macro area (8 x 683.1 x 416.54)    2,276,308 um2
Keep-out area                      40,000 um2
Core                               2,235.60 x 1,398.08 um
Aspect ratio                       1.599
Starting utilization               44.0%
=================================  ==================

The starting utilization is the cell area over the core less the macros and
the keep-out. The floorplan check holds the placed design to it within one
point, counting the netlist's own cells and leaving out taps and the
buffers that placement adds.

3. Macros
=========

Port 0 of the SRAM has its data, write-mask and two lowest address pins on
the macro's south edge (met4), and its control pins (clk0, csb0, web0,
addr0[8:2]) on its west edge (met3), 40 to 185 um above the south-west
corner. Port 1 is tied off. Its inputs are clk1 and two addr1 pins on the
north edge, five addr1 pins and csb1 on the east edge, and two addr1 pins on
the south edge. Each macro is turned so that its port-0 data pins face a
horizontal channel and its control pins face a vertical channel. The slots
and orientations are listed in the next table.

=====  ==============  ===========  ===================  ===================
Slot   Instance        Orientation  Data pins face       Control pins face
=====  ==============  ===========  ===================  ===================
NW     u_grid_0        MY           upper channel        west channel
NC     u_grid_1        MY           upper channel        east channel
MW     u_grid_2        R180         upper channel        west channel
MC     u_acc_a_lo      MY           lower channel        east channel
ME     u_acc_a_hi      R0           lower channel        east channel
SW     u_grid_3        R180         lower channel        west channel
SC     u_acc_b_lo      R180         lower channel        east channel
SE     u_acc_b_hi      MX           lower channel        east channel
=====  ==============  ===========  ===================  ===================

The north-east slot holds no macro, but the keep-out and the table area of
section 5. No port-0 pin faces the block edge. The west column turns its
control pins to the west channel, and the other five macros to the east
channel.

The accumulator macros stand in two pairs across the lower channel, the low
words of both banks in the centre column and the high words in the east
column. Within a pair the two macros have the same mirror, so bit i of bank
A's word lies opposite bit i of bank B's, and the bank select and the shared
write data run across the channel, not along it. Both pairs turn their data
pins towards the east channel, where the accumulator combines the two
halves. The grid macros take the west column and the north-centre slot, and
three of them face the upper channel.

Each macro row is placed with its top edge 0.8 um above a multiple of
6.9 um, the global-route grid of 15 met2 tracks, where SRAM columns have
routed clean.

The kit's LEF of the SRAM gives its inputs no antenna gate area. The layout
and sign-off read a run-time copy that gives each input 0.06 um2, an
assumed figure, so that long wires into the macro are judged at all. Each
din0 net of an accumulator pair joins the facing pins of both banks, so
its wire across the lower channel ends on two such gates.

4. Channels and margins
=======================

4.1 Margins
-----------

The macros stand at least 3.4 um from the core edge. A margin holds no rows.
It was sized for the tie routes of the port-1 pins that face the edge, at
most six nets along one side of a macro, for which 3.4 um gives seven met2
and five met3 tracks. The router also uses the margins for signal routes:
in the final layout the top margin over u_grid_1 carries 10 video nets to
the predictor, and the bottom margin under u_acc_b_lo six scan and test
nets. A chip-level routing halo along these edges therefore needs routing
blockages over the margins first. The supply needs no margin, because the met5 straps
reach the SRAM supply pins inside the macro outline and the block has no
ring. The bottom row is the lowest grid position with a margin of at least
3.4 um and the top row the highest, which leaves 5.16 um below and 3.48 um
above. The outer columns stand 3.68 um (8 sites) from the west and east
edges.

4.2 Channels
------------

Between the outer rows, 1,394.60 - 421.70 - 2 x 416.54 = 139.82 um of
height remain for the two horizontal channels, and between the outer
columns 1,548.82 - 3.68 - 2 x 683.10 = 178.94 um of width remain for the two
vertical channels. The middle row takes 0.36 of the height for the lower
channel, rounded to the route grid, and the centre column takes 0.14 of the
width for the west channel, rounded to a site:

.. code-block:: text

   middle row top = bottom row top + 6.9 x round((416.54 + 0.36 x 139.82) / 6.9)
   centre column  = west column + 683.1 + 0.14 x 178.94, rounded to a site

The resulting widths are given in the next table. The floorplan check
derives the same figures from the placed core and fails on any channel
below its own.

========================  ==========  ==========================================
Space                     Width       Holds
========================  ==========  ==========================================
Lower channel             52.66 um    capture and pin registers of the
                                      accumulator pairs and of u_grid_3, the
                                      low-word side of the accumulator
Upper channel             87.16 um    video input, grid capture registers, grid
                                      side of the compensator, relaxation
West channel              24.84 um    control pins of the west column, their
                                      drivers, capture registers of u_grid_3,
                                      part of the video input registers,
                                      pixel reset synchronizer, test port
East channel              154.10 um   accumulator, register file, register
                                      port, memory schedule
Bottom margin             5.16 um     tie routes
Top margin                3.48 um     tie routes
West and east margins     3.68 um     tie routes
========================  ==========  ==========================================

The shares follow the traffic that the global and detailed routes showed.
The west channel was given 24.84 um for the control pins of the west
column and the grid data of u_grid_3 on their way to the upper channel, the
least that leaves sites for the address drivers. The placer also puts the
32 capture registers of u_grid_3, 20 of the video input registers, 23 of
the second video stage's registers, the pixel reset synchronizer and seven
pin registers of u_grid_2 and u_grid_3 there, so the channel is full: 33
met4 wires cross it beside u_grid_2, on 27 tracks less two straps. The rest of the
width makes the east channel a region of 154 um, where the accumulator sits
between its two macro pairs instead of being spread along a channel. The
upper channel carries the video stream and the data of three grid macros,
and takes the larger share of the height. Every figure here comes from the
trials recorded in "Consolidated east channel" (runs).

Every macro has a halo of 2 um. Soft blockages cover the four crossings of
the channels, so that the placer leaves their mouths to the global routes.

5. Table area
=============

The table area is a placement region of two boxes, given in the next table.
It is the free slot beside the keep-out with the end of the upper channel
below it, less a strip of 14 um along the top edge of u_acc_a_hi, which is
left for the tie cells of that macro's second port.

===============================  =========================================
Box                              Corners (um)
===============================  =========================================
East channel, north part         (1,394.72, 890.90) to (1,548.82, 1,398.08)
Free slot and upper channel      (1,548.82, 904.90) to (2,235.60, 1,398.08)
===============================  =========================================

The placement stage fences into it these cells, found by name: every cell of
``u_predictor``, and the compensator's output-side registers (``gain*``,
which takes in the gain tables, ``readback*``, ``scaled*``,
``compensated*``, ``video_*``, ``vout_*`` and ``unity*``) with the cells of
their input cones inside ``u_compensator``. Synthesis keeps the path of its
unit in the name of every cell for this purpose. The fence holds 21,167
cells of 252,406 um2, 67.0% of the area less the keep-out. Cells that
placement adds inside the area (port buffers, repair buffers and tie cells)
join the fence before each legalization, because a region is closed to all
other cells.

The predictor holds its 891 table bits and the compensator its 2,304 gain
bits beside the multiplexers that read them. The area is entered by the
video stream, the gain index, the row sums, the frame registers and the
table port of the register file, which carries one write and two read-backs
of at most 12 bits. The register file stays outside, because its two
memory-window registers belong beside the capture registers of the grid and
accumulator macros. The read-back register of the gain tables must be
fenced with them, or its multiplexer is held at the edge of the area with
2,304 inputs.

6. Pins
=======

Signal pins lie on met3 on the west and east edges and on met2 on the south
edge, one track apart at least. Their ranges are given in the next table.

==============================  ======  ==========================================
Ports                           Edge    Range
==============================  ======  ==========================================
pix_clk, pix_rst_n, vin_*       west    upper channel, reaching down beside
                                        u_grid_2 where the channel is shorter
                                        than the pins need (889.66 to 978.06 um)
vout_*                          east    upper channel to 3.4 um below the
                                        keep-out (890.90 to 1,194.68 um)
reg_*                           south   east channel (1,394.72 to 1,548.82 um)
test_mode, scan_en, scan_*      south   west channel (686.78 to 711.62 um)
==============================  ======  ==========================================

The register port stands at the foot of the east channel, where the
register file is placed. No pin lies on the north edge or beside the
keep-out.

7. Keep-out
===========

The keep-out is the square of 200 um in the north-east corner of the core.
It is a placement blockage and a routing blockage of met1 to met4. The rows
end two sites short of it, so that it holds no tap and no rail, and the met5
straps and supply pins stop at its edge. No signal pin lies on its edges.

8. Power grid
=============

The grid is made of the layers in the next table. The supply nets are VDD
and VSS, and the met5 straps are the block's supply pins, where the chip's
straps join it.

=======  ==========================  =======  ========  =================
Layer    Use                         Width    Pitch     Where
=======  ==========================  =======  ========  =================
met1     rails                       0.48 um  2.72 um   rows
met4     straps                      1.6 um   27.14 um  channels and the
                                                        free slot
met5     straps and pins             1.6 um   27.2 um   whole block but
                                                        the keep-out
=======  ==========================  =======  ========  =================

The met4 straps stop at the macros' halos. Each SRAM has its vccd1 and vssd1
pins on met4 along its east and west edges, which the met5 straps cross and
reach through vias.

8.1 The grid at the die's edge
------------------------------

The core area is the die, so the rows fill the die wherever no macro stands
and the outer rails of the bottom and top rows are centred on the south and
north edges, half their width outside. The grid joins every met4 strap to
every rail it crosses, so in the frozen layout a via stack stood on each of
those edge rails, centred on the edge, and the straps ran to the outer side
of those rails, 0.24 um past the die. ECO 2 moved the 29 stacks inside the
die and cut the straps and rails at the edge (runs, "ECO 2: supply shapes
inside the die"); the frozen block's scripts are unchanged, so a rebuild of
the frozen layout has the old edge.

The cells of those rows and of the outer columns still draw past the die,
as at every row edge: rails up to 0.24 um at the north and south edges and
n-wells 0.19 um at the west and east. A metal-only change cannot move them.

The next full layout must build the grid inside the die. It must inset the
core from the die at every edge, by at least 0.48 um (one rail width: the
outer rails, their via stacks, the straps' ends and the cells' rails,
wells and implants then end at least 0.24 um inside), for example with
``initialize_floorplan -die_area {0 0 W H} -core_area {0.92 2.72 W-0.92
H-2.72}`` (two sites and one row, which keep the rows on the site and row
grid), with the pins still on the die's edges. The grid generator then
ends the straps at the core's outer rails, inside the die, and ``make
check-floorplan-final`` must pass on that layout with no cell drawing past
the die. The macros' edge margin is then counted from the core's edge.

9. SRAM pin drivers
===================

The SRAM's Liberty limits the slew at addr0 and wmask0 to 0.04 ns, which
no sky130hd cell meets at ss. Each of these 13 pins of each macro therefore
has a buffer of its own (sky130_fd_sc_hd__buf_8), which the floorplan stage
puts on the nearest free site outside the macro's halo, at most 10 um from
the pin, and fixes. Its input comes from the wrapper's own address or mask
register. Sign-off holds these pins to the constraints' limit of 1.0 ns in
place of the Liberty's.

The other inputs of port 0 fall under the Liberty's default limit of
0.5 ns, which neither timer applies to an input. From the clock tree on,
the layout reads a copy of the Liberty that names this limit on din0, csb0
and web0, so that repair holds them to it. Sign-off does not check it.

10. Global route
================

The placed design is routed globally on met1 to met4, with 20% of every
layer's capacity kept back for detailed routing, before the clock tree is
built. The clock nets are routed as plain nets. The router's summary with
the overflow of each layer, its list of congested gcells and the timing on
the routes are kept in the reports. The route overflows by 10,313 tracks,
against 17,956 with the accumulator macros paired by bank, as recorded in
"Consolidated east channel" (runs). Most of the overflow lies in the two
channels of the centre column. After the clock tree the routing stages keep
back 5%, and of the 4,451 tracks that then overflow, 399 lie in the west
channel beside u_grid_2. The detailed router closes the rest, as section 3
of that record shows.

The overflow is kept as a departure from the method of judging a floorplan
at global route. No reserve or floorplan trial of that record reached zero,
the outline and the slots are frozen at RTL freeze, and the detailed route
converges to no violation from this global route, with sign-off's DRC and
LVS clean. ``make check-route`` stays open for it.

The route converges from this placement only. A netlist one register
larger placed 188 cells where the west channel meets the upper channel,
against 33 here, overflowed by 7,472 tracks after the clock tree and left
4,734 router violations beside u_grid_2 ("ECO 1: no accumulator access
after the 960th line", runs). Changes after RTL freeze therefore go into
the routed block as ECOs.

11. Build
=========

``make floorplan`` makes the outline, the macros, the keep-out, the table
area, the taps, the pins and the drivers, ``make place`` goes on through
the power grid, the scan swap and placement, and ``make check-floorplan``
holds the placed design to sections 2 to 7, and ``make
check-floorplan-final`` the final layout (ECO 2), with the starting
utilization of its placed cells, and its footprint: no shape of its DEF,
of its GDS's top cell or of its LEF abstract outside the die, and supply
pins on met5 only. ``make check-floorplan-final-bad`` runs that check on
release 1.0's layout, which must fail it. ``make route-global`` routes the
placement globally, and ``make check-route`` fails while any layer
overflows or the router's summary can't be read. ``make placed-picture``
draws the placement. Each stage runs again only when the contents of its
inputs change.
