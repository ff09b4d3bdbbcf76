.. ===========================================================================
.. release11_floorplan.rst : floorplan trials of release 1.1
.. ===========================================================================

=======================
Release 1.1 floorplan
=======================

1. Start
========

Release 1.1 folds ECO 1 into the RTL (29,819 cells, one register more than
the frozen block) and lays the block out anew in the frozen outline. The
floorplan had to route a netlist other than its own, which release 1.0.1's
did not: ECO 1's netlist left 4,734 router violations in it ("ECO 1",
section 3). Each trial below was run through placement and the global
route by ``trial`` settings on the release's scripts, and the later ones
also through the router's routability check (``check_routability``, a first
detailed route of a copy of the placed design, about 20 s). The trials ran
at 4 threads, in build folders outside the repository.

2. Reserves and the first trials
================================

The reserves of each layer were derived from release 1.0.1's routed layout
(floorplan document, section 10.1): met1 31%, met2 13%, met3 and met4 5%.
At those reserves release 1.0.1's placement overflows by 8,713 tracks, and
by 988 with none. Its detailed route closed anyway.

The first layout of the inset core overflowed by 12,671 tracks because the
edge margins were counted from the core, which cost each horizontal channel
one 6.9 um step. The margins count from the die since. The trials that
follow decided the floorplan.

=========  ==================================================  ==========  ==========
Trial      Change                                              Placement   Clock tree
=========  ==================================================  ==========  ==========
E2         inset core, edge registers at their pins            9,015       11,929
E4         E2 without edge registers                           14,880      16,674
C1         accumulator macros in the south-west quadrant       19,108
G0         grid side and relaxation fenced at the west end     26,841      30,114
           of the upper channel
G200-400   the same region 200 and 400 um into the centre      22,950,
           column                                              28,678
W20, W26   west channel 36 and 46 um wide                      11,466,     16,137,
                                                               13,143      16,418
K2         met4 tracks at 0.69 um                              12,400
E2P        E2 with the centre column's channels held to 15%    8,648       13,034
=========  ==================================================  ==========  ==========

E2 was routed in detail and did not converge: the router stood at 5,493
violations after 37 iterations and was stopped (release 1.0.1: 834 after 8
and none after 25). E2 with the global route's reserves at 5% on every
layer followed the same course.

3. Routability
==============

The routability check found release 1.0.1's placement at 64,091
violations, 3.5 a net where they lie, which its router closed, and E3 (E2P
with the straps at release 1.0.1's places) at 6.4, with its worst spots in
the west channel beside u_grid_2 and at its mouth:

.. code-block:: text

   [WARNING GRT-9042] The design will not route. A first detailed routing leaves
   67785 violations among 34595 nets, 6.4 a net where they lie (most dies close
   under 4, few over 5). The tightest area, (717.6, 855.6) (745.2, 883.2) um ...
     (662.2, 827.9) (717.8, 883.4) um: 2881 violations, 74 nets

At y = 860 um the west channel was crossed by 119 nets without the cap
across the centre column and 78 in release 1.0.1, and held 92 cells, 20 in
release 1.0.1. They were the register file's grid-window multiplexer and
part of the relaxation, whose inputs come from all four grid macros, so
the placer put them between the macros. The density caps of section 4.3 of
the floorplan document keep them out.

======================================================  ==========  ======
Trial                                                   Violations  A net
======================================================  ==========  ======
XA: E2 with the straps at release 1.0.1's places        71,194      6.0
XC: XA without edge registers                           96,315      6.8
XS2, XS3, XS4: XA at placement seeds 2 to 4             71,500 to   5.1 to
                                                        74,997      7.2
XP: XA with the pins spread over their ranges           73,116      5.0
XWD10, XWD25, XWD40: XP with the west channel capped    80,373,     5.0,
at 10, 25 and 40%                                       69,990,     4.5,
                                                        74,175      5.1
XLC15, XLC30: XWD25 with the lower channel across the   82,446,     4.9,
centre column capped at 15 and 30%                      67,050      3.7
XLC30 at seeds 2 and 3                                  63,854,     3.8,
                                                        62,108      3.6
XU: XLC30 with the SRAM input registers left to the     60,087      3.5
placer
======================================================  ==========  ======

The seeds gave the same worst spot in the west channel, so it came from the
floorplan and not from the draw.

4. SRAM input registers
=======================

With every SRAM pin register at its pin, XLC30's global routes after the
clock tree missed setup by 1.025 ns and the route stage stopped at its
bound of -0.30 ns:

.. code-block:: text

   u_grid_3.pin_addr[8]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   15.91   16.93   -1.02 (VIOLATED)
   u_acc_a_hi.pin_addr[0]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)   16.58   16.92   -0.34 (VIOLATED)

The path runs from u_timing.s2_frame_start through the grid address
arithmetic (two full adders and 14 gates, 8.7 ns at ss) and then 0.59 pF
of wire to the register beside u_grid_3's control pins. Left to the placer,
those registers stand beside the arithmetic, as in release 1.0.1, and XU3
met setup on the same global routes with +0.225 ns. The release anchors
the registers of block ports and the SRAMs' capture registers only.

5. Detailed routes
==================

The routability check on the placement did not foresee where repair after
the clock tree would pile its buffers, so it was run again on the global
routes after the clock tree and their repair, where the detailed router
starts. There release 1.0.1 reads 4.0 violations a net.

========================================  ==========  ==========  ==================================
Floorplan                                 Placement   Routes      Detailed route
========================================  ==========  ==========  ==================================
E2                                        n/a         n/a         5,493 after 37 iterations, stopped
Lower channel at 30% (XU3 settings)       3.5         6.5         1,499 after 52 rounds
Lower channel at 50% (V2)                 4.2         5.1         not run
Lower channel at 70% (V8)                 3.8         5.0         26 after 20 rounds of one call
No lower channel cap (V1)                 4.5         7.7         not run
========================================  ==========  ==========  ==================================

With the cap at 30%, 1,073 of the 1,499 violations were shorts, 900 of
them in (1,300, 850) to (1,400, 1,000) um, the table area's entrance,
nearly all on nets of repair buffers. In the placement after the clock
tree that box held 721 cells against 474 in release 1.0.1, among them 23
timing buffers and 19 registers of the memory schedule, which the cap had
pushed north out of the east channel. The router's own summary:

.. code-block:: text

   [WARNING DRT-9910] 1499 violations are left after 52 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (2303 to 2411 in 16 passes). Cure:
   more room at the places above: a lower density or more padding, a larger die, or more layers.

At 70% the same placement flow left 26 shorts, all in (1,546, 421) to
(1,559, 475) um, where the lower channel meets the east column beside the
soft blockage of the channels' crossing. A second call of the router went
on from those wires between 15 and 300 violations. The route stage
therefore makes at most two calls and then the router's mending pass, and
its record fails unless that leaves none.

6. Not run
==========

Trials C1, G, W and K were judged at the global route only, before the
routability check was in use. The 1.5 um margin that the core inset leaves
outside the core carries no rows, and no trial moved the macros closer to
the die's edge.
