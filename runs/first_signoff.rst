.. ===========================================================================
.. first_signoff.rst : whole sign-off runs on the routed block
.. ===========================================================================

====================
First whole sign-off
====================

1. Runs
=======

The routed block of "Consolidated east channel" was taken through the ECO
stage and the GDS merge, and ``signoff run signoff/yucamane_irc.toml`` was
run whole on it, with every check in both modes at every corner, on 8 to 10
jobs. Each run took about 23 minutes. Four layouts were signed off in turn,
each from a change of the ECO stage only, so placement, the clock tree and
the detailed route are the same in all four.

=====  ======================================  =================================
Run    ECO stage                               Commit of the flow
=====  ======================================  =================================
1      three rounds, 20% slew and load margin  0a7adf8
2      three rounds without margin, a last     84bcde4
       round at 12%
3      three rounds without margin, then the   e26237e
       kit's via resistance and a last round
       at 3%
4      as run 3, with the last round at 15%    a947df6
=====  ======================================  =================================

2. Results
==========

The verdict of each run is given in the next table. Every other check
passed in all four runs: lock, design, size, structure, placement, grid,
crossings, equiv, macros, parasitics, corners, slack, bench, coverage,
exceptions, constrained, clocks, sdc, lvs, rtl, drc, power, ir, gatesim,
mutants and goals.

=====  =================  ============================  ==========  =========
Run    Antenna            Slew at ss                    Setup, ss   Hold, ff
=====  =================  ============================  ==========  =========
1      7 nets             2 pins, worst 1.676 ns        +0.082 ns   +0.079 ns
2      2 nets             6 pins, worst 1.120 ns        +0.862 ns   +0.079 ns
3      2 nets             7 pins, worst 1.114 ns        +0.860 ns   +0.079 ns
4      2 nets             2 pins, worst 1.069 ns        +0.867 ns   +0.079 ns
=====  =================  ============================  ==========  =========

Run 1 also failed ``routing`` on the stale pending row of the unrouted
floorplan, and ``record`` because ``runs/signoff.csv`` had no row yet. The
verdict lines were, run 4 with the open items listed in signoff/pending:

.. code-block:: text

   run 1  SIGNOFF FAIL yucamane_irc (not signed off): 26 passed; failed: routing, antenna, electrical, record
   run 2  SIGNOFF FAIL yucamane_irc (not signed off): 27 passed; failed: antenna, electrical
   run 3  SIGNOFF FAIL yucamane_irc (not signed off): 27 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record
   run 4  SIGNOFF OPEN yucamane_irc (not signed off): 27 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

The failing items of run 2 were:

.. code-block:: text

   FAIL  antenna  nets: 2 nets break an antenna rule: _0867_ on met4 at
         u_acc_b_lo.u_macro/din0[1] (ratio 722.93, at most 400.00), net23865 on met3 at
         u_compensator.video_data[22]$_DFF_PP0_/D (ratio 400.00, at most 400.00)
   FAIL  electrical  slew/func/ss_100C_1v60: 6 pins over; worst _1933_/A 1.12 ns
         (at most 1), load_slew29827/A 1.117 ns (at most 1)

3. Findings
===========

Slew. The flow's extraction took the vias as shorts, because the
technology LEF gives the cut layers no resistance, and read slews up to 12%
below sign-off's. Repair with a margin of 20% in every round added 348 cells
in the first round, and buffers placed in the west channel missed the limit
again on their detours. Rounds without margin followed by a short last
round with margin left fewer misses. Run 3 gives the vias the kit's
resistance (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohms) before
its last round. The flow then reads the worst pin, _1933_/A, at 1.00 ns,
where sign-off reads 1.114 ns, so part of the difference between the two
extractions is still unexplained. The seven pins lie on long nets between
the east channel and the lower channel of the centre column. Given to every
round, the via resistance made one round's route end with a short that
three calls of the router did not clear, so it is applied before the last
round only. Run 4 keeps a margin of 15% in that round, which changed 73
cells and left two pins over the limit, worst _1933_/A at 1.069 ns. Its
driver, a buf_2 in the east channel, feeds a gate 240 um away in the lower
channel of the centre column, on a route with detours.

Antennas. The flow's antenna check credits the driver's diffusion on net
_0867_, which joins the din0[1] pins of u_acc_a_lo and u_acc_b_lo by one
vertical met4 wire across the lower channel, and allows it a side-area ratio
of 2,977; sign-off's check allows 400. The flow therefore repairs nothing
on it. Net net23865 lies exactly on the limit. In run 4 the ratio of _0867_ was
773.13.

4. Not checked
==============

The IHP netlist ran ``signoff run signoff/yucamane_irc_ihp.toml --only
lock,design,bench,gatesim,size``: every item passed but the final netlist's
gate-level run, which is pending because the IHP build has no layout. No
ECO was checked for equivalence apart from sign-off's own ``equiv`` and
``rtl`` checks, which passed in every run.
