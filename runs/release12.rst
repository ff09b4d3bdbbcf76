.. ===========================================================================
.. release12.rst : table clock gates and the tree of release 1.2
.. ===========================================================================

===================
Release 1.2 layout
===================

1. Gates to an entry
====================

The first version gave each of the 291 table entries a clock gate of its
own (specification, section 10.3), built by ``make next-layout THREADS=8``
into build/next. Synthesis removed the 3,195 hold multiplexers with them.

==========================================  ==================  ==================
Figure                                      Gates to an entry   Release 1.1
==========================================  ==================  ==================
Cells after synthesis                       23,812              29,819
Starting utilization                        41.7%               44.8%
Setup at placement                          +0.53 ns            +0.66 ns
Global route overflow, placement            7,229 tracks        8,302 tracks
Routability check, placement                2.7 a net           3.1 a net
==========================================  ==================  ==================

The floorplan check failed on the utilization, 2.3 points under its band.
The tree builder balanced the tree of pix_clk through the 291 gates. The
flip-flops of one entry stand in the twelve bit slices of the lookup
multiplexers, so each gate's net spans much of the table area, and the
builder gave each about five buffers behind it:

.. code-block:: text

   [INFO CTS-0018]     Created 2166 clock buffers.
   [INFO CTS-0102]  Path depth 9 - 11
   [INFO CTS-0901]  Latency 3417.5 - 3698.5 ps, skew 281.0 ps, largest slew at a register 196.2 ps, wire 182109 um

1,580 of the buffers stood behind the gates, against 678 buffers and 7 or 8
levels for the whole tree of release 1.1. With each gate's net given a
tree of its own (``-clk_nets``), so that nothing was balanced through the
gates, 451 buffers stood ahead of the gates and 1,629 behind them. That
layout was routed. The detailed route stopped at 33,437 violations after
five rounds, 27,000 of them in the table area between x = 1,600 and 2,000
um and y = 1,000 and 1,300 um:

.. code-block:: text

   [WARNING DRT-9910] 33437 violations are left after 5 rounds; this layout does not close.
   Violations left: 11489 Short on met2, 5445 Short on met3, 4960 Short on met1, 4076 Metal Spacing on met3, ...

The gates to an entry were dropped for gates to a color, which keep the
multiplexers and release 1.1's cells in the table area.

2. Gates to a color, tree balanced through them
===============================================

With six table gates the netlist has 30,949 cells, 1,130 more than release
1.1, and the starting utilization is 44.5%. The placement gave +0.64 ns of
setup, 9,073 tracks of overflow and 3.7 violations a net in the routability
check. Balanced through the gates, the tree was three to six levels deeper
than release 1.1's:

.. code-block:: text

   [INFO CTS-0018]     Created 1168 clock buffers.
   [INFO CTS-0102]  Path depth 10 - 14
   [INFO CTS-0901]  Latency 4404.4 - 4542.5 ps, skew 138.1 ps, largest slew at a register 171.5 ps, wire 110288 um

The gates stood 6 to 8 levels down, each with a tree of three or four levels
behind it, and the builder deepened the ungated registers' branches to
match. The layout went on to the end. The global route after the tree
overflowed by 12,887 tracks, the detailed route converged in one call (48
iterations in three starts, 558 s), and the ECO stage ended at +0.744 ns of
setup and +0.095 ns of hold with no limit miss. The power check alone on
that layout (``signoff run ... --only power``) gave 61.43 mW.

3. Gates to a color, lifted up the tree
=======================================

The tree is now built with a tree of its own for every gate's net and
without balancing through the gates, and each table gate is then lifted up
the tree, one level at a time, while the mean clock arrival of every eighth
of its flip-flops is later than that of the ungated registers that write and
read the tables (``u_regs`` command and write registers, the compensator's
gain and read-back registers, the predictor's segment and read-back
registers), and given a clock buffer ahead of it while it is early, as the
SRAM gates already were. The stage then holds each gate. Its balance
report, late arrivals at ss against the references' mean of 3.279 ns:

.. code-block:: text

   u_compensator.gain_color\[0\].u_gate.u_cell start     2.291
   u_compensator.gain_color\[0\].u_gate.u_cell up        2.012
   ...
   u_compensator.gain_color\[0\].u_gate.u_cell up       -0.150
   u_compensator.gain_color\[0\].u_gate.u_cell buffer    0.110
   u_predictor.point_color\[1\].u_gate.u_cell up        0.093

Each gate went up five or six levels and ended within 0.13 ns of the
references. The tree of pix_clk:

.. code-block:: text

   [INFO CTS-0018]     Created 454 clock buffers.
   [INFO CTS-0102]  Path depth 7 - 7
   [INFO CTS-0901]  Latency 3099.3 - 3152.4 ps, skew 53.1 ps, largest slew at a register 127.0 ps, wire 49573 um

462 buffers stand ahead of the gates and 637 behind them, and reg_clk needs
three delay cells to meet pix_clk's mean latency, against five on the
deeper tree. After the tree's repair the setup slack is +1.185 ns and the
hold slack +0.053 ns. The global route after the tree overflowed by 11,815
tracks, and the detailed route converged in one call (13 iterations in two
starts, 159 s).

The gate copies that the tree builder can make (``-clone_clock_gates``) were
tried on the same placement and not taken. They gave a tree of 7 or 8
levels, but also copied two SRAM gates, which the SRAM clock balance does
not follow, and with the SRAM gates held they gave 10 to 14 levels again.

The ECO stage first stopped in its pin-contact step on a clock net with a
non-default rule, whose wire the step could not rewrite. A lifted gate
hangs on an upper net of the tree, which carries the rule. The step now
keeps each path's rule.

4. Whole run 1 and the registers at the pins
============================================

A whole sign-off run on the layout of section 3 passed every check but
``record``, whose four failures were the figures that release 1.2 changes
against release 1.1's record (cell area, power, synthesized cells and wire
length):

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       16 of 20 items passed, 0 s
           fail power_mw: 60.487, recorded as 77.816 (within 1.56)
   SIGNOFF FAIL yucamane_irc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Power was 60.49 mW. The project's own checks passed but
``check-floorplan``, which found no register at
``u_acc_b_hi.u_macro/dout0[10]``. Synthesis had mapped that bit's hold
multiplexer to two gates (nand2 and o21ai), and both the placement's
anchoring of capture registers and the check followed one gate only, so
the register was neither anchored nor found. Both now follow up to two
gates. The check then measured ``u_grid_1.rdata[0]`` 47.0 um from its pin
on the final layout, over the 40 um limit.

With the anchoring through two gates the layout was built again. Every
capture register stood within 12.0 um of its pin after placement, but
``check-floorplan-final`` failed on ``u_acc_a_hi.rdata[12]`` at 45.5 um.
Probes in the clock stage showed it at its pin through the tree and its
first legalization, and 41 um away after setup repair, which moves cells
along late paths. The clock and route-guide stages and each round of the
ECO stage now hold the 448 port and capture registers (LOCKED) while they
repair and legalize, and release them after.

The overflow of the placement rose to 10,591 tracks at placement and
14,356 after the clock tree with the anchoring through two gates (9,073 and
11,815 before). The detailed route still closed in one call (39 iterations
in three starts, 299 s).

5. Whole run 2: the layout of release 1.2
=========================================

With the port and capture registers held through the clock stage's repair
(commit 9b6d36f), the layout was built from an empty build folder by
``make layout`` and the project's check targets of ``make signoff``, at 8
threads. The tree of pix_clk came out at 7 levels:

.. code-block:: text

   [INFO CTS-0018]     Created 508 clock buffers.
   [INFO CTS-0102]  Path depth 7 - 7
   [INFO CTS-0901]  Latency 3603.0 - 3679.1 ps, skew 76.2 ps, largest slew at a register 159.0 ps, wire 52666 um

With the twelve gates' nets and reg_clk the clock stage made 1,137 buffers
in 14 trees, 114 mm of wire by its estimate. After the tree's repair the
setup slack was +1.283 ns and the hold slack +0.055 ns. The global route of
the route-guide stage overflowed by 15,104 tracks (14,356 in section 4,
where repair could still move the 448 registers), and that of the
placement by 10,591 (``make route-global``). The detailed route converged
in one call:

.. code-block:: text

   route 1, call 1: 52 iterations in 5 starts, converged after 699 s of a 3600 s limit

The ECO stage ended at setup +0.731 ns and hold +0.118 ns with no limit
miss and no router violation. The final floorplan check found the port
registers within 41.5 um of their pins, the capture registers within
12.0 um and the SRAM input registers up to 920.2 um, and no shape past the
die. Scan shift passed all eight chains (750 and 749 flip-flops, 2 lockup
latches), and every other own check and bad case of ``make signoff``
passed.

Whole run 2 (``signoff run signoff/yucamane_irc.toml -j 8 --record``, on
that layout) ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2060 s
   PASS  ir           2 of 2 items passed, 2095 s
   PASS  gatesim      14 of 14 items passed, 2237 s
   PASS  mutants      2 of 2 items passed, 2677 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yucamane_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its 18 figures to ``runs/signoff.csv``: setup +0.732 ns and hold
+0.115 ns (func and shift at ff), power 61.20 mW, wire 2.620 m, cell area
427,247 um2, 30,941 cells after synthesis and 38,603 placed. The sign-off
command's clock figures: skew 0.433 ns, pix_clk's mean arrival at ss
4.39 ns, reg_clk's 3.72 ns. The mutant check caught 29 of 30 mutants by the
design's own bench (survivor 15, gain color 0's entry decode) and 18 of 20
control mutants (survivor 106, ``u_relaxation.relax_active``). Against
whole run 1 on the layout before the registers were held, power rose from
60.49 to 61.20 mW; the two were not split apart.

``flow/power_split.py`` on the power check's instance table, in mW:

.. code-block:: text

   Class                          Release 1.2  Release 1.1
   SRAM allowance of the limits         32.00        32.00
   SRAM Liberty power                    2.47         2.47
   Clock cells                           9.09        14.13
   Table flip-flops                      0.00        11.73
   Other flip-flops and latches         11.83        11.79
   Other logic                           5.82         5.70
   Total                                61.20        77.82

Release 1.1's column is the specification's budget (section 10.1). The
table gates and the leaf level they unload were estimated there at
16.6 mW, and the run saves 16.6 mW. The cells' share, the allowance aside,
is 29.20 mW against the target's 34.0 mW.

6. Release run
==============

Commit 97e635b holds whole run 2's record. A clean checkout of it, with an
empty build folder, ran ``make signoff THREADS=8`` to the end, exit 0, in
68 minutes. The layout came out as in section 5: the same detailed route
(52 iterations in 5 starts), 15,104 tracks of overflow after the tree,
the ECO stage at setup +0.731 ns and hold +0.118 ns, and the final
floorplan check with the same farthest registers. Every own check and bad
case passed. The release run of the sign-off command ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  gatesim      14 of 14 items passed, 1280 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every recorded figure equalled whole run 2's. The lock check was not
applicable there, because the checkout stood outside the project's folder
and the locked files lie beside it; ``signoff run ... --only lock`` on the
same commit, with the locked files beside the checkout, passed (3 of 3
items), as did the lock check of whole run 2. The IHP sign-off of the same
build ended PARTIAL, with only its pending gate-level row open:

.. code-block:: text

   OPEN  gatesim      7 of 8 items passed, 182 s
   SIGNOFF PARTIAL yucamane_irc_ihp (not signed off): 3 passed; open: gatesim; not applicable: lock; not run: ...

``make ci`` in another clean checkout of the same commit, through
``.ci/run`` with an empty home folder, passed in 14 minutes.

7. After the release: the table reset bench in sign-off
=======================================================

The table reset bench was then added to the sign-off configuration as an
extra bench. In the sign-off command's two-state simulator it failed on
every entry after power-up:

.. code-block:: text

   TABLE_RESET ERROR at 378.300 ns: after power-up: gain color 0 entry 0 reads 00000000, expected 800

The reset synchronizers' outputs start at 0 there, so the bench's reset,
1 ns after time 0, gave them no falling edge, and the gated table
flip-flops, which see no clock during reset, kept their start value. The
bench now gives a second reset once the synchronized resets have risen;
the four-state runs of ``make table-reset`` and its two bad cases pass and
fail as before. Two further faults of the bench in that simulator were
mended: its failure branch ran after ``$finish``, which ends the run only at
the end of the time step, and its last line was not the ``BENCH PASS``
that the sign-off command reads. ``make bench`` on the new configuration
(9 min 45 s) passed lock, design, bench, coverage and mutants: 30 of 30
mutants caught, mutant 15 by the table reset bench's run with registers
started at random, and 19 of 20 control mutants; by the design's own bench
alone, 29 of 30 and 18 of 20, as at the release.
