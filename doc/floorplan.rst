.. ===========================================================================
.. floorplan.rst : outline, macros, channels, pins and grid of the block
.. ===========================================================================

=======================
Yucamane-IRC floorplan
=======================

1. Design
=========

Yucamane-IRC is one flat sky130hd block. Its eight SRAMs stand in a 3 x 3
grid of slots with the north-east slot left empty, and the standard cells
fill two horizontal and two vertical channels between them, the empty slot
and the edge margins. A 200 um square keep-out in the north-east corner
holds the chip's process monitor. Video enters on the west edge into the
upper channel and leaves on the east edge below the keep-out. The register
and test ports lie on the south edge, at the foot of the vertical channels.

The floorplan is made by the layout's floorplan stage from the synthesized
netlist, so the outline follows the measured cell area. The figures below
are those of the run recorded in "First placement" (runs), on the netlist
of that record.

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
SRAM pin drivers of section 8. Taps are not counted. The measured figures
are given in the next table.

=================================  ==================
Quantity                           Value
=================================  ==================
Cell area                          326,075 um2
Macro area (8 x 683.1 x 416.54)    2,276,308 um2
Keep-out area                      40,000 um2
Core                               2,212.60 x 1,381.76 um
Aspect ratio                       1.601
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
corner. Port 1 is tied off. Each macro is turned so that its port-0 data
pins face a horizontal channel and its control pins face a vertical
channel, in the half of the macro next to that horizontal channel. The
slots and orientations are listed in the next table. Each row of it was
checked against the LEF's pin shapes on the first placement.

=====  ==============  ===========  ===================  ===================
Slot   Instance        Orientation  Data pins face       Control pins face
=====  ==============  ===========  ===================  ===================
NW     u_grid_0        MY           upper channel        west channel
NC     u_grid_1        R0           upper channel        west channel
MW     u_acc_a_hi      MY           lower channel        west channel
MC     u_grid_2        MX           upper channel        west channel
ME     u_grid_3        MX           upper channel        east channel
SW     u_acc_a_lo      R180         lower channel        west channel
SC     u_acc_b_lo      MX           lower channel        west channel
SE     u_acc_b_hi      MX           lower channel        east channel
NE     none                         keep-out and cells
=====  ==============  ===========  ===================  ===================

No port-0 pin faces the block edge. The tied port-1 pins (clk1, csb1,
addr1 and the unused dout1) of seven macros face an edge margin, where their
tie nets are routed.

Each macro row is placed with its top edge 0.8 um above a multiple of
6.9 um, the global-route grid of 15 met2 tracks, where SRAM columns have
routed clean. The bottom row is the lowest such position with a margin of at
least 10 um, the top row the highest, and the middle row the one nearest to
halfway between them. The outer columns stand 10.12 um (22 sites) from the
west and east edges, and the centre column on the site nearest to halfway.

4. Channels and margins
=======================

The widths that follow from the outline are given in the next table. The
floorplan check derives the same figures from the placed core and fails on
any channel below them.

========================  ==========
Space                     Width
========================  ==========
Lower channel             52.66 um
Upper channel             52.66 um
West channel              71.76 um
East channel              71.30 um
Bottom margin             12.06 um
Top margin                14.76 um
West and east margins     10.12 um
========================  ==========

The margins beside, above and below the macros hold no rows, and are kept
for routing to the edge pins and the tied port-1 pins. Every macro has a halo of
2 um. Soft blockages cover the four crossings of the channels, so that the
placer leaves their mouths to the global routes.

The floorplan was planned for at least about 0.40 mm2 of cells, below which
the channels become too narrow for the logic they hold. The measured
0.326 mm2 lies below it, and the horizontal channels are 52.66 um against
the 75 um that 0.40 mm2 gives. The first placement is legal and
meets timing at this size, and the outline is fixed from the netlist at RTL
freeze.

5. Pins
=======

Signal pins lie on met3 on the west and east edges and on met2 on the south
edge, one track apart at least. Their ranges are given in the next table.

==============================  ======  =========================================
Ports                           Edge    Range
==============================  ======  =========================================
pix_clk, pix_rst_n, vin_*       west    upper channel, reaching down beside u_acc_a_hi
                                        where the channel is shorter than the pins
                                        need (862.06 to 950.46 um)
vout_*                          east    upper channel to 10 um below the keep-out
                                        (897.80 to 1,171.76 um)
reg_*                           south   west channel (693.22 to 764.98 um)
test_mode, scan_en, scan_*      south   east channel (1,448.08 to 1,519.38 um)
==============================  ======  =========================================

No pin lies on the north edge or beside the keep-out.

6. Keep-out
===========

The keep-out is the square of 200 um in the north-east corner of the core.
It is a placement blockage and a routing blockage of met1 to met4. The rows
end two sites short of it, so that it holds no tap and no rail, and the met5
straps and supply pins stop at its edge. No signal pin lies on its edges.

7. Power grid
=============

The grid is made of the layers in the next table. The supply nets are VDD
and VSS, and the met5 straps are the block's supply pins, where the chip's
straps join it.

=======  ==========================  =======  ========  =================
Layer    Use                         Width    Pitch     Where
=======  ==========================  =======  ========  =================
met1     rails                       0.48 um  2.72 um   rows
met4     straps                      1.6 um   27.14 um  channels, margins
                                                        and the free slot
met5     straps and pins             1.6 um   27.2 um   whole block but
                                                        the keep-out
=======  ==========================  =======  ========  =================

The met4 straps stop at the macros' halos. Each SRAM has its vccd1 and vssd1
pins on met4 along its east and west edges, which the met5 straps cross and
reach through vias.

8. SRAM pin drivers
===================

The SRAM's Liberty limits the slew at addr0 and wmask0 to 0.04 ns, which
no sky130hd cell meets at ss. Each of these 13 pins of each macro therefore
has a buffer of its own (sky130_fd_sc_hd__buf_8), which the floorplan stage
puts on the nearest free site outside the macro's halo, at most 10 um from
the pin, and fixes. Its input comes from the wrapper's own address or mask
register. At the first placement the worst slew at these pins was 0.078 ns
at ss. Sign-off holds them to the constraints' limit of 1.0 ns in place of
the Liberty's.

9. Build
========

``make floorplan`` makes the outline, the macros, the keep-out, the taps,
the pins and the drivers, ``make place`` goes on through the power grid,
the scan swap and placement, and ``make check-floorplan`` holds the placed
design to sections 2 to 6. Each stage runs again only when the contents of
its inputs change.
