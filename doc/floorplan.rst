.. ===========================================================================
.. floorplan.rst : release 1.1 outline, channels, regions, pins and grid
.. ===========================================================================

===================================
Yucamane-IRC floorplan, release 1.1
===================================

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

Release 1.1 keeps the outline, the slots, the channel widths and the pin
sides of release 1.0.1 and changes five things, each derived below. The
core is inset from the die, so that no cell, rail, via or strap reaches past
it (section 2). The placer is held to a lower density in the west channel
beside u_grid_2 and in the lower channel across the centre column, which
carry traffic between the macro groups (section 4.3). The pins are spread
over their ranges (section 6). Every register at a port of the block, and
every capture register at an SRAM's data output, is placed at its pin
(section 6). The global route keeps back a share of each layer that the
detailed router of release 1.0.1 was measured not to fill (section 10).

The figures below come from the trials recorded in "Release 1.1 floorplan"
(runs), at PRED_POINTS = 33, and from the release's own build.

2. Outline
==========

The die is the frozen outline of 2,235.60 x 1,398.08 um. The core is inset
from it by two sites (0.92 um) at the west and east and by one row
(2.72 um) at the south and north. One rail width (0.48 um) would be enough,
because the outer rails, their via stacks, the straps' ends and the cells'
wells and implants then end at least 0.24 um inside the die. Whole sites and
rows keep the rows on the same site and row grid as the die's origin.

The starting utilization is the cell area over the core less the macros and
the keep-out, as the next table gives it.

=================================  ==================
Quantity                           Value
=================================  ==================
Cell area (scan flip-flops)        356,249 um2
Macro area (8 x 683.1 x 416.54)    2,276,308 um2
Keep-out area                      40,000 um2
Die                                2,235.60 x 1,398.08 um
Core                               (0.92, 2.72) to (2,234.68, 1,395.36) um
Starting utilization               44.8%
=================================  ==================

The cell area counts every cell of the netlist, with each flip-flop at the
area of the scan flip-flop that replaces it, and the 104 SRAM pin drivers.
The floorplan stage stops if the cells would fill more than 45% of the
core. The floorplan check holds the placed design to 44% within one point,
and the placed design of release 1.2.2 gives 44.95%. The inset costs 0.8
point against release 1.0.1's core of the whole die, so the block starts
0.8 point over the requirements' 44%, within the check's tolerance, and
leaves under 0.1 point of it. The figures are those of release 1.2.2's
netlist, whose compensator keeps two bytes of each band's first grid word
(runs, "Release 1.2.2", section 2).

3. Macros
=========

The slots and orientations are those of release 1.0.1, listed in the next
table. Port 0 of each macro faces a horizontal channel with its data pins
and a vertical channel with its control pins.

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

The keep-out leaves the north-east slot free, so the slots can only be
permuted among the other eight. Putting the four accumulator macros in the
south-west quadrant, with the accumulator at the crossing of the west and
lower channels, and the grid macros round the free slot, raised the global
route's overflow after placement from 9,015 to 19,108 tracks (trial C1). The
grid side of the compensator then reads two grid macros on the far side of
the block, and the accumulator's two pairs need a west channel as wide as
the east one, which the width does not allow.

Each macro row is placed with its top edge 0.8 um above a multiple of
6.9 um, the global-route grid of 15 met2 tracks. The outer rows and
columns stand at least 3.4 um from the die's edge, as in release 1.0.1, so
the inset core costs the channels nothing. No row fits between an outer
macro and the core's edge, so the tie cell of each port-1 pin that faces
the edge stands on the macro's far side, and its net runs about 410 um
round the macro. The ECO stage's antenna repair holds these nets, as it
did in release 1.0.1.

4. Channels
===========

4.1 Widths
----------

The channel widths are those of release 1.0.1, given in the next table. The
edge margins count from the die, so the inset core costs the channels
nothing.

========================  ==========
Space                     Width
========================  ==========
Lower channel             52.66 um
Upper channel             87.16 um
West channel              24.84 um
East channel              154.10 um
Bottom and top margins    5.16 and 3.48 um
West and east margins     3.68 um
========================  ==========

4.2 Demand against tracks
-------------------------

Each channel was cut across at the centre of each slot beside it, and the
nets that cross each cut were counted in release 1.0.1's final layout (its
routed wires) and in release 1.1's placement (nets with terminals on both
sides of the cut, on the placed DEF of commit f8d50df's scripts). The
capacity of a cut is its tracks on the two layers that run across it, less
the reserve of section 10, less three met4 tracks for each strap.
``flow/channel_demand.py`` writes these tables. The next table gives the
cuts whose demand exceeds half their capacity.

=========================================  ========  ==========  ==========  ==========
Cut                                        Capacity  1.0.1       1.1         Ratio 1.1
                                                     (routed)    (placed)
=========================================  ========  ==========  ==========  ==========
Lower channel, centre column               180       68          120         0.67
Lower channel, centre column, east end     180       208         194         1.08
Upper channel, centre column               299       239         247         0.83
Upper channel, centre column, east end     299       268         225         0.75
Upper channel, east column                 299       153         148         0.50
West channel, middle row                   67        72          49          0.74
East channel, middle row                   418       325         229         0.55
=========================================  ========  ==========  ==========  ==========

The count from terminals overstates the routed crossings by 14% to 18%
where both exist, and release 1.0.1 routed more nets than this capacity at
two cuts, so a ratio near 1 is the limit of what has routed, not a
prediction of failure. The east end of the lower channel carries the data
of the accumulator's low pair to the accumulator in the east channel. The
centre column's two channels together carry every net between the west
half (video input, grid macros) and the east half (table area,
accumulator, register file): the video stream (60 nets), the register
file's grid window (32), the accumulator's low-pair data (45), the
compensator's grid side, the relaxation and the memory schedule's
addresses for the far macros. No slot permutation removes this traffic,
because the video pins, the grid macros and the free slot are fixed by the
outline.

4.3 Density caps
----------------

Cells that the placer puts into a channel that carries through traffic add
their own nets where tracks are short. During global placement the placer
is therefore held to 25% density in the west channel beside u_grid_2, to
70% in the lower channel across the centre column (clear of the 12 um next
to each macro edge, where the pin drivers and capture registers stand), and
to 40% in the last 100 um of the lower channel in the centre column and in
its first 100 um in the east column, the west and east corners where it
meets the crossing of the channels; the lower channel's 70% cap ends where
the west corner's begins. The caps are lifted before legalization, which
keeps the cells near their global places.

The router's own routability check (a first detailed route of a copy of
the design) judged each trial, on the placement and again on the global
routes after the clock tree and their repair, where the detailed router
starts. It found release 1.0.1 at 3.5 and 4.0 violations a net where
violations lie, which its router closed, and the trials as in the next
table.

===============================================  ==========  ==========
Trial                                            Placement   Routes
===============================================  ==========  ==========
Release 1.0.1's floorplan and netlist            3.5         4.0
Inset core and edge registers, with a 15% cap    6.4
across both of the centre column's channels
Pins spread over their ranges                    5.0
The same with the west channel at 25%            4.5
The same with the lower channel at 30%           3.5         6.5
The same with the lower channel at 50%           4.2         5.1
The same with the lower channel at 70%           3.8         5.0
The same without the lower channel's cap         4.5         7.7
70% and the east corner at 40% (first layout)    3.5         6.1
Release 1.1: both corners at 40%                 3.1
===============================================  ==========  ==========

The cap across both of the centre column's channels moved 2,048 cells out
of them, most of them to the west end of the upper channel, where the
router then found its worst spots, so it was dropped. Without the west
channel's cap, the placer put the register file's grid-window multiplexer
and part of the relaxation, 92 cells in all, into the west channel between
u_grid_2's control pins and the upper channel, because their inputs come
from all four grid macros. A tight cap on the lower channel pushed the
accumulator's cells into the east channel, and the memory schedule and the
register file north of it to the table area's entrance, where repair then
piled its buffers and the detailed route stopped with 1,499 violations
(30%). At 70% the detailed route came to 26 violations in one call of the
router, all where the lower channel meets the east column, beside the soft
blockage of the channels' crossing, and a second call and the router's
mending pass left 14 there. With that corner held to 40% the first call
left 9 and the second none ("Release 1.1 floorplan", runs). Another draw of
the placer (seed 2) left 6 shorts at the mirror corner, where the centre
column's macros end, which then had no cap ("Release 1.1 layout", runs).
With that west corner held to 40% as well, the first call of the router
left no violation, both with the release's draw and with seed 2 ("Release
1.1 layout", section 6). The check on the routes after the clock tree read
6.1 for a layout that routed, so it ranks trials but does not foretell the
detailed route.

5. Table area
=============

The table area is the region of release 1.0.1: the free slot beside the
keep-out and the east end of the upper channel below it, less a strip of
14 um along the top edge of u_acc_a_hi for the tie cells of that macro's
second port. The placement stage fences into it the predictor and the
compensator's pixel side with their tables, 21,133 cells of 252,318 um2, at
67.4% of the area less the keep-out.

A second region at the west end of the upper channel, for the compensator's
grid side and the relaxation near the grid macros' data pins, was tried and
raised the global route's overflow after placement from 9,015 to between
22,950 and 28,678 tracks (trials G0 to G400). Those units also talk to the
accumulator's high words and the register file in the east, and to u_grid_3
through the narrow west channel.

6. Pins and edge registers
==========================

6.1 Pins
--------

Signal pins lie on met3 on the west and east edges and on met2 on the south
edge. Each group is spread evenly over its stretch of edge, in the order of
its port names and on the layer's tracks, and kept 2 um (the macro halo)
from the macros beside it, as the next table gives.

==============================  ======  ============================  =========
Ports                           Edge    Range (um)                    Pins
==============================  ======  ============================  =========
pix_clk, pix_rst_n, vin_*       west    892.90 to 976.06              65
vout_*                          east    904.90 to 1,194.68            63
reg_*                           south   1,396.72 to 1,546.82          85
test_mode, scan_en, scan_*      south   688.78 to 709.62              18
==============================  ======  ============================  =========

Release 1.0.1 packed each group at one track pitch at the low end of its
range, so vin_vs and vin_hs stood beside u_grid_2's corner and 21 vout pins
beside the tie strip above u_acc_a_hi. The video output range starts at the
table area's lower edge, since the output registers are fenced there.

6.2 Edge registers
------------------

The register of a port is the register that the port reaches through
buffers and inverters alone, or through up to two further gates where it
reaches none so (inputs), or that drives it through buffers and inverters
alone (outputs). The capture register of an SRAM output is the register
that dout0 reaches through buffers and up to two gates, its enable's
multiplexer, which synthesis maps to one gate or two. Before global
placement the placement stage puts each of these 448 registers 6 um inside
its port, or 6 um outside the macro's edge at its pin, and holds it there
while the rest is placed. Legalization then moves it by a few sites. From
release 1.2 the clock and route-guide stages and the ECO stage hold the
448 registers in place while they repair and legalize, because setup
repair moves cells along late paths and took one capture register 41 um
from its pin ("Release 1.2 layout", runs, section 4). Clocks, resets, the test ports, reg_wdata[31:16] (which
no register takes, as the interface specification states) and reg_req
(which enters the handshake's start logic four gates ahead of
u_reg_port.hs_req) have no register of their own.

The pin registers that drive the SRAMs' csb0, web0, addr0 and wmask0 are
left to the placer. Their inputs carry the address arithmetic in the same
clock, and placed at the pins of u_grid_3, across the block from that
logic, they missed setup by 1.025 ns on the global routes after the clock
tree (trial XLC30). The placer puts them beside that logic, up to 1,212 um
from the pins along the axes in release 1.1's final layout and 1,008.0 um
in release 1.2.2's, and repair buffers those wires.

The floorplan check finds every port and every port-0 pin of every SRAM,
fails on one without its register, and measures each distance along the
axes from the register's centre to its pin. It fails beyond the limits of
the next table.

==================  =========  ==================================================
Registers           Limit      Basis
==================  =========  ==================================================
At block ports      100 um     The register port's 85 pins and registers share
                               150 um of edge with the register file. 100 um of
                               met2 or met3 from a buf_4 adds under 0.05 ns at
                               ss, so a port's timing is its register's.
Capture registers   40 um      The capture registers of one macro stand in two
                               to four rows beside its 32 data pins, outside the
                               2 um halo and the drivers' 10 um.
SRAM inputs         none       Left to the placer, as above. The check prints
                               the farthest.
==================  =========  ==================================================

7. Keep-out
===========

The keep-out is the square of 200 um in the north-east corner of the die. It
is a placement blockage and a routing blockage of met1 to met4. The rows
end two sites short of it, and the met5 straps stop at its edge. No signal
pin lies on its edges.

8. Power grid
=============

The grid is made of the layers in the next table. The straps stand where
release 1.0.1 had them, on the die's coordinates, so the chip's met5 straps
meet the block's at the same places.

=======  ==========================  =======  ========  =================
Layer    Use                         Width    Pitch     Where
=======  ==========================  =======  ========  =================
met1     rails                       0.48 um  2.72 um   rows
met4     straps                      1.6 um   27.14 um  channels and the
                                                        free slot
met5     straps and pins             1.6 um   27.2 um   whole core but
                                                        the keep-out
=======  ==========================  =======  ========  =================

The grid is built in the core, so its outer rails lie 2.48 um inside the
die at the south and north and its straps end on them. The met4 straps stop
at the macros' halos, and the met5 straps reach each SRAM's met4 supply
pins through vias.

9. SRAM pin drivers
===================

Each of the 13 address and mask pins of each macro has a buf_8 of its own,
placed and fixed by the floorplan stage on the nearest free site outside
the macro's halo, at most 10 um from the pin (7.55 um at most here), as in
release 1.0.1. Sign-off holds these pins to the constraints' limit of
1.0 ns in place of the Liberty's 0.04 ns.

10. Global route
================

10.1 Reserves
-------------

The global route keeps back on each layer the share of its tracks that the
detailed router was measured not to fill. In release 1.0.1's final layout,
which routed with no violation, the wires crossing each gcell edge of
6.9 um outside the macros were counted on each layer. Where the router was
busiest (the 99th percentile of edges), it filled the tracks as in the next
table, and the reserve is one less that fill, but no less than 5%.

=======  ======  ============  ==========  ==========
Layer    Pitch   Fill, p99     Fill, max   Reserve
=======  ======  ============  ==========  ==========
met1     0.34    0.69          0.84        31%
met2     0.46    0.87          1.00        13%
met3     0.68    1.08          1.18        5%
met4     0.92    1.33          1.60        5%
=======  ======  ============  ==========  ==========

Met1 is filled least, because the rails take a fifth of it and the cells'
pins need the rest for access. Met3 and met4 are filled past their tracks,
because the router lays wires off the tracks at the least pitch that the
rules allow. The same reserves serve the global route after the clock tree
and the guides of the detailed router.

The fill measures what release 1.0.1's router filled where demand was
highest, which is a lower bound of what it can fill. Its global route does
not reach zero overflow at any reserve: release 1.0.1's own placement
overflows by 8,713 tracks at these reserves, by 9,983 after its clock tree,
and by 988 with no reserve at all, though its detailed route closed. Zero
overflow is therefore not what separates a layout that routes from one that
does not, and floorplans were judged by the router's routability check of
section 4.3, against release 1.0.1's placement.

10.2 Overflow
-------------

The next table gives the trials that decided something, with the overflow
after placement and after the clock tree at the reserves of section 10.1.

=========  ==================================================  ==========  ==========
Trial      Change from release 1.0.1's floorplan               Placement   Clock tree
=========  ==================================================  ==========  ==========
1.0.1      none (release 1.0.1's own placement)                8,713       9,983
E2         inset core, edge registers at their pins            9,015       11,929
C1         accumulator macros in the south-west quadrant       19,108
G0..G400   grid side and relaxation fenced at the west end     22,950 to
           of the upper channel                                28,678
W20, W26   west channel widened to 36 and 46 um                11,466,     16,137,
                                                               13,143      16,418
K2         met4 tracks at 0.69 um                              12,400
E2P        E2 with the centre column's channels held to 15%    8,648       13,034
XU3        spread pins, west channel at 25%, lower channel at  9,328       12,404
           30%, no edge register at SRAM inputs
1.1a       lower channel at 70%, east corner at 40% (release   8,174       10,936
           run of commit 8c2eecc)
1.1        release 1.1: 1.1a and the west corner at 40%        8,302       9,948
1.2        release 1.2: table clock gates, registers anchored  10,591      15,104
           through two gates
=========  ==================================================  ==========  ==========

Three well-founded attempts at the overflow (another slot permutation, a
region for the grid side, density caps), and the channel shares and track
pitch tried besides, left it between 8,174 and 28,678 tracks, so ``make
check-route`` stays open with its figure in the pending list. The west
corner's cap, which closed the routes of another placer draw, costs 128
tracks after placement and saves 988 after the clock tree. Most of what
is left lies in the centre column's channels, which carry the traffic
between the block's two halves (section 4.2). Release 1.2 keeps this
floorplan. Its overflow is higher than release 1.1's, 9,073 and 11,815
tracks with its first netlist and the anchoring of section 6.2 through one
gate, and the figures in the table with the anchoring through two, whose
placement was not taken apart further; its detailed route closes in one
call. Removing it needs fewer nets
across the centre column, which means moving function between the halves
in the RTL, or more height for the horizontal channels.

11. Build
=========

``make floorplan`` makes the outline, the macros, the keep-out, the table
area, the density caps, the taps, the pins and the drivers, ``make place``
goes on through the power grid, the scan swap and placement, ``make
route-global`` routes the placement globally, ``make check-route`` fails
while any layer overflows, and ``make check-floorplan`` holds the placed
design to sections 2 to 7. ``make check-floorplan-final`` holds the final layout
to the same sections and to its footprint: no shape of its DEF, no shape of
its GDS (the top cell's own shapes and those that its cells draw) and no
shape of its LEF abstract outside the die, supply pins on met5 only.
``make check-floorplan-final-bad`` runs that check on a copy of the final layout
with one cell moved onto the die's edge and one capture register moved away
from its macro, and fails unless both are reported.
