.. ===========================================================================
.. eco2.rst : ECO 2, metal-only, supply shapes inside the die
.. ===========================================================================

==========================================
ECO 2: supply shapes inside the die
==========================================

1. Shapes outside the die before the ECO
========================================

Release 1.0 is ECO 1 on the frozen block. Its final DEF was searched for
supply shapes outside the die (2,235.60 x 1,398.08 um, origin at 0, 0), by
the query of ``flow/eco_trim.tcl`` on the database and by the footprint part
of ``make check-floorplan-final-bad`` on the DEF. The same shapes stand in
the frozen block's final DEF, which ECO 1 left unchanged at the edges.

====================================  =====  ==============================
Special-net shapes across the edge    Count  Reach past the die
====================================  =====  ==============================
met4 VSS straps (STRIPE)              25     0.24 um; 7 of them cross both
                                             the north and the south edge
met1 VSS rails (FOLLOWPIN)            4      0.24 um, half their width
VSS via stacks, met1 to met4          29     0.24 um (met1), 0.185 um
(3 vias and 2 patches each)                  (met2), 0.165 um (met3, met4)
====================================  =====  ==============================

So not only the 25 straps cross the edge: 174 special-net shapes do, all
of VSS, on the north and south edges only. Of the 32 strap ends across an
edge, 29 end on a via stack; the power stage removed the other three
stacks because they lay under or beside a signal pin.

The GDS holds these shapes in its top cell (4 on met1, 29 on met2, 29 on
met3, 32 on met4). The LEF abstract had 16 blockage rects that reach from
-0.24 to 1,398.32 um, and its supply pins held 89 met1 rail shapes of each
net besides the met5 straps.

2. Cause
========

The floorplan makes the core area equal to the die
(``initialize_floorplan -die_area`` and ``-core_area`` with the same box in
``flow/floorplan.tcl``), so the rows fill the die wherever no macro stands,
and the bottom and top rows' outer rails are centred on the south and north
edges: a 0.48 um rail reaches 0.24 um past each. The grid (``flow/power.tcl``)
connects every met4 strap to every rail it crosses, so a via stack stands
on each of those edge rails, centred on the edge, and each strap runs to the
outer side of the last rail it joins, at y = -0.24 and 1,398.32 um. No
strap extension option is set in the power stage; the reach follows from
the rails' position. Cutting only the straps at the edge would change
nothing in the GDS and leave the stacks' via3 without met4 over it, so the
stacks must move inside the die, and the ECO touches met1 to met4 and the
cuts between them rather than met4 alone: a stack joins a met1 rail to a
met4 strap, and the rails straddle the edge as well.

The standard cells in those rows, and in the outer columns, also draw past
their own boundary, as they do at every row edge, so 461 instances draw
past the die: their rails (met1 0.24 um, li1 and mcon 0.085 um) and
n-implant (0.19 um) at the north and south edges, and their n-wells
(0.19 um) at the west and east. This is not a supply shape and no
metal-only change can move it (section 6).

3. The ECO
==========

``make eco2`` runs two steps on ECO 1's routed database.

1. ``flow/eco_trim_plan.py`` reads ECO 1's final DEF, finds the via stacks
   centred on the north and south edges and the straps that cross them,
   and plans for each one a stack wholly inside the die: a via1 array
   0.13 um inside the edge on the rail's inner half (its met1 reaching
   0.02 um below the rail), and via2 and via3 arrays 0.165 um inside, under
   one met2 patch to 0.305 um and one met3 patch to 0.33 um inside the
   edge. It compares the new metal with every signal wire, signal via and
   cell pin or blockage shape within 2 um of the edges, at the layer's
   spacing (met1 and met2 0.14 um, met3 0.30 um), and takes the widest
   array that keeps clear, moving it along the strap if needed. It writes
   the plan to ``plan.tsv`` in the ECO's build folder.
2. ``flow/eco_trim.tcl`` queries every supply shape outside the die, stops
   if any is of another kind than those above, if one crosses the west or
   east edge, or if the plan's stacks differ from the database's. It
   removes the 29 stacks (145 shapes), cuts the 25 straps and the 4 rails
   at the die's edge, places the planned stacks as generated vias of the
   kit's via rules, and queries again: it fails on any supply shape still
   outside. It writes the database, final DEF and netlist, and make fails
   if the netlist differs by a byte from ECO 1's.

The views are then made again from the ECO's folder. The abstract step
(``flow/abstract.tcl``) now keeps only the met5 straps in the supply pins,
and checks that each lower shape it leaves out lies within the blockage of
its layer; this holds for every level's abstract.

Trim report (``reports/eco_trim.rpt`` of the ECO's build folder):

.. code-block:: text

   via stacks across the edge, removed              29
   stack shapes removed (vias and patches)         145
   met4 strap ends cut at the edge                  25
   met1 rails cut at the edge                        4
   via stacks placed inside the die                 29
   of them narrowed or moved along the strap         3
   supply shapes outside the die after the ECO       0

The picture (``doc/eco2_edge.png`` at commit b2d069f, made there by ``make
layout-picture`` with ``flow/picture_edge.py``; both left the repository with
release 1.1) shows met1
(blue), met2 (red), met3 (green), met4 (violet) and the cuts within 2 um
of the stack at x = 1,533.41 um on the north edge, before the ECO (left)
and after it (right), with the die's edge as a white line. After the ECO
the strap ends at the edge and the stack lies below it; the met1 rail that
still reaches past the edge is the cells' own.

Three stacks on the north edge are narrower than four cuts: at x = 1,533.41
um (one via1 cut, moved 0.345 um west, and three via2 and via3 cuts) for a
cell's met1 shape and a signal via of net23927, at 1,614.83 um (three and
three) for a met3 wire of net23927, and at 1,913.37 um (two via1 cuts) for
a cell's met1 shape. Every stack keeps at least one cut on each via layer.

4. Results
==========

``make check-floorplan-final`` on ECO 2:

.. code-block:: text

   DEF: 0 shapes outside the die
   GDS: 0 shapes of the top cell outside the die
   GDS, not judged: 461 instances draw past the die, by layer (um): 122/16 0.120,
     64/20 0.190, 67/16 0.085, 67/20 0.085, 67/44 0.085, 68/16 0.100, 68/20 0.240, 93/44 0.190
   LEF: 0 rects outside SIZE 2235.6 x 1398.08, supply pins on ['met5']
   floorplan check: 0 failures in build/flow/eco2/final.def

Its bad case, ``make check-floorplan-final-bad``, runs the same check on
release 1.0's layout (ECO 1) and fails, as it must:

.. code-block:: text

   DEF: 348 shapes outside the die
   GDS: 94 shapes of the top cell outside the die
   LEF: 16 rects outside SIZE 2235.6 x 1398.08, supply pins on ['met5']
   FAIL footprint: 348 specialnets shapes of the DEF leave the die, such as VSS on met4 at ...
   FAIL footprint: the GDS's top cell has 4 shapes on 68/20 outside the die, ...
   FAIL footprint: the GDS's top cell has 29 shapes on 70/20 outside the die, ...
   FAIL footprint: the GDS's top cell has 29 shapes on 69/20 outside the die, ...
   FAIL footprint: the GDS's top cell has 32 shapes on 71/20 outside the die, ...
   FAIL footprint: the abstract has a rect at 0.0 -0.24 2235.6 1198.08 outside its SIZE
   FAIL footprint: 16 rects of the abstract lie outside its SIZE
   floorplan check: 7 failures in build/flow/eco1/final.def

The DEF count is of shapes as the check reads them (each layer of a via
one by one). In the abstract that release 1.0 shipped, the check also
failed both supply pins for their met1 shapes (seen on that file before
the abstract step changed); ECO 1's abstract as built now has met5 supply
pins only, and its blockages still reach past SIZE.

5. Sign-off
===========

Whole run 1 of ECO 2, ``signoff run signoff/yucamane_irc_eco2.toml
--record`` on the layout of commit 1ac49cc, ended as follows and wrote its
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 236 s
   PASS  lvs          10 of 10 items passed, 562 s
   PASS  routing      6 of 6 items passed, 601 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1146 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against ECO 1's final DEF keeps the base layers (cells and
fill in their places), the netlist, the logic, the clock tree, the ports,
the pins, their order and the outline, and the wires, vias and fill of li1,
mcon, via4 and met5. The sign-off command's ``layers`` key holds the layers
that it lists, so the configuration lists those that the ECO does not
touch. A first run, which listed met1 to met4 and the cuts between them,
failed each of those seven layers with one changed net, VSS, and no other.

=====================  ============  ============
Frozen figure          ECO 1         ECO 2
=====================  ============  ============
cells_added            236           0
cells_removed          82            0
cells_resized          10            0
cells_moved            1             0
nets_rerouted          1,726         1 (VSS)
=====================  ============  ============

The one net rerouted is VSS, whose stacks, straps and rails changed. The
ECO 1 column compares ECO 1 with the frozen block and is given for scale.

=====================  ============================  ============================
Check                  ECO 1, whole run 1            ECO 2, whole run 1
=====================  ============================  ============================
drc                    236 KLayout rules, no marker  236 KLayout rules, no marker
lvs                    10 of 10 items pass           10 of 10 items pass
grid                   both nets fed, nothing cut    both nets fed, nothing cut
                       off                           off
ir, VDD                0.02% (0.36 mV)               0.02% (0.36 mV)
ir, VSS                0.023% (0.417 mV)             0.023% (0.417 mV)
setup WNS, func at ss  +0.52882 ns                   +0.52882 ns
hold WNS, shift at ff  +0.084494 ns                  +0.084482 ns
power, workload        76.3556 mW                    76.3556 mW
wire capacitance, ss   499.3196 pF                   499.3207 pF
=====================  ============================  ============================

Timing and power are those of ECO 1 within the extraction's reach of the
moved shapes: the signal nets beside the new stacks gain 1.1 fF in all at
ss, the reg_clk registers' mean arrival moves by 0.3 ps, and hold at ff in
shift by 12 fs. Only ``hold_slack_ns`` of the recorded figures changed.

6. Not done
===========

- The standard cells' own shapes past the die (section 2) stay: 461
  instances, up to 0.24 um on met1 at the north and south edges and
  0.19 um of n-well at the west and east. Only a new layout with the core
  inset from the die removes them (floorplan document, section 8). The
  footprint check measures and prints them and does not judge them.
- The planner's spacing comparison reads wires, vias and cells' shapes
  from the DEF and the cell LEF; it does not read end-of-line or wide-metal
  rules. The kit's DRC deck in the sign-off run is what judges the result.
- Two of the new guards were not seen to fail: the planner's stop on a
  stack with no legal place (every stack found one), and the abstract
  step's stop on a lower supply shape outside the blockages (every shape
  lay within them). The ECO stage's stop on a plan that differs from the
  database is seen to fail in ``make eco2-bad``.
