.. ===========================================================================
.. eco1.rst : ECO 1 on the routed block, extra-line accumulator access
.. ===========================================================================

=================================================
ECO 1: no accumulator access after the 960th line
=================================================

1. Cause
========

The slot-schedule check (``make slots``) fails on the frozen RTL in the
bench runs ``geometry`` and ``regs``. On lines after the 960th of a frame
the accumulator reads and writes its current bank in slots 0 and 2 of
every window, where the specification, section 2.2, states no access and
design review row R6 asks that no memory slot be issued beyond row 959.
The scheduler's request terms ran on every line whose schedule was active,
and an extra line starts a schedule like any other. The fix holds the
accumulator's requests off on extra lines: a register ``line_counted``,
loaded at each line's switch count with the inverse of ``s2_extra_line``,
gates the current read, the current write and the park write
(``eco/eco1/rtl.patch``). With it every run of the schedule check passes
(``make eco1-slots``).

2. First attempt: a new layout from the changed RTL
===================================================

The changed RTL was first taken through the whole flow with the outline
and slots unchanged, by ``make layout THREADS=8``. It synthesized to 29,819 cells, 23 more than the frozen netlist, but the
global placement of the new netlist came out different.

- 188 cells landed in the west channel where it meets the upper channel
  (x 680 to 720 um, y 820 to 960 um), against 33 in the frozen placement,
  among them the relaxation's grid-word registers and 37 slew buffers.
- After the clock tree the global route overflowed by 7,472 tracks,
  against 4,501 in the frozen layout, up to 301% near (717.6, 855.6) um.
- The antenna repair on the global routes rerouted one relaxation net
  through the congestion with 0.96 pF, which took setup from +0.797 ns to
  -0.851 ns. A last repair round after the antennas, tried for it,
  brought +0.062 ns.
- The detailed router restarted five times from its own wires (36,645,
  7,277, 5,867, 4,986 and 4,734 violations at the ends of its starts), all
  in the west channel beside u_grid_2, and stopped with 4,734 violations
  and an estimate of 3,352 s more at that pace.

The frozen floorplan therefore routes only the placement that it was
closed with, which the review of the changed floorplan had listed as a
weakness (design review, finding F3). The RTL stays frozen, and the fix
goes into the routed block as an ECO, as the method for a change after
RTL freeze asks. The repair round after the antennas was not kept.

3. Method
=========

``make eco1`` copies the RTL, applies the patch and synthesizes the copy
with the frozen block's script and constraints. ``flow/eco_patch.py``
compares the two synthesized netlists register by register on 8,192
random patterns, whose share of ones changes every 512 patterns, and finds
53 registers whose next state differs and one new register. For each of
them it takes the changed netlist's cone and reuses a net of the frozen
netlist wherever one has the same signature and is proved equal on every
pattern of both cones' inputs (at most 22 inputs), and copies the gate
otherwise. The patch holds 131 new cells and the new register.

``flow/eco_apply.tcl`` puts the patch into the frozen block's routed
database. It removes the fill, adds the cells, connects the new register
to the clock leaf, reset and scan enable of ``u_sched.landing[0]`` and
stitches it into that register's chain right after it, so chain 1 grows
from 750 to 751 flip-flops. The 53 registers take their new D inputs, and
the 82 cells left without loads are removed with their diodes. Each new
cell starts at the mean of the pins on its nets, and is legalized with
every other cell locked. The 235 nets that touch a changed pin are routed
again. The ECO stage of the frozen block then runs on the result
unchanged, with repair rounds judged on the open extractor's parasitics,
antenna passes and fill.

4. Results
==========

The patched database routed with no violation in one router call of
5 s. Before repair, the new cells' nets missed 195 slew and load limits
and setup by -4.656 ns at ss, since the patch adds cells without buffers.
Two repair rounds and one antenna pass closed them, as the ECO stage
reported.

==========================  ====================  ====================
Figure                      Frozen block          ECO 1
==========================  ====================  ====================
Cells added, removed        --                    132 added, 82 removed
Nets routed again           --                    235, then the repair
Setup at ss (flow)          +0.844 ns             +0.527 ns
Hold at ff (flow)           +0.142 ns             +0.145 ns
Router violations           0                     0
Limit misses                0                     0
Antenna pins over limit     0                     0
Scan chains                 749 to 750, 3 lockup  749 to 751, 3 lockup
``make slots``              fails (geometry,      passes on the patched
                            regs)                 RTL (``eco1-slots``)
==========================  ====================  ====================

The worst setup paths at ss now end at the accumulator macros' pin
registers, whose cones the patch replaced (``u_acc_b_hi.pin_addr[5]``,
+0.53 ns, and the four ``pin_en`` registers, +0.55 to +0.61 ns).

The project's own checks on the ECO's layout passed
(``make eco1-checks``): the floorplan targets on the final DEF, scan shift
through the eight chains with the new register in chain 1, the four-state
simulation of the final netlist, the hand-off SDC against the project's
constraints, and the scan views against the ECO's stitch record.

5. Sign-off
===========

A whole ``signoff run signoff/yucamane_irc_eco1.toml --record`` on the
ECO's layout, commit 5a58a19 (whole run 1 of ECO 1), passed every check
and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 207 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 639 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  mutants      2 of 2 items passed, 1472 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found the ports, pins, pin order and outline unchanged,
and the clock tree changed only by the new register. Its figures count
236 cells added (the patch and the repair), 82 removed, 10 resized, one
moved and 1,726 nets rerouted. The proof of the final netlist against the
changed netlist (equiv) and against the patched RTL (rtl) passed, the RTL
check with 326 of 18,562 compare points resting on random cycles, as on
the frozen block. The mutants check caught 19 of the 20 control mutants
with the schedule check in all seven runs.

The next table compares sign-off's figures with those of run 5 of
"Closure of the routed block" on the frozen block.

==========================  ====================  ====================
Figure                      Frozen block, run 5   ECO 1, whole run 1
==========================  ====================  ====================
Setup WNS, func at ss       +0.844 ns             +0.529 ns
Hold WNS, shift at ff       +0.084 ns             +0.084 ns
Synthesized cells           29,788                29,811
Cell area                   412,974 um2           413,897 um2
Wire length                 2,213,070 um          2,233,097 um
Power in the workload       76.20 mW              76.36 mW
Static IR drop              0.023%                0.023%
DRC, LVS, antennas          clean                 clean
==========================  ====================  ====================

Setup at ss lost 0.315 ns on the patched pin registers, which still meet
the clock with 0.529 ns to spare.

6. Not checked
==============

The signature matching of ``flow/eco_patch.py`` is proved only where the
two cones have at most 22 inputs, and elsewhere the gate is copied, so its
result rests on the sign-off's equivalence check of the final netlist
against the changed netlist and on its RTL check. The schedule check runs
on the RTL only, not on the ECO's netlist.
