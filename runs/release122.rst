.. ===========================================================================
.. release122.rst : lines that start soon after the line before
.. ===========================================================================

=============
Release 1.2.2
=============

Release 1.2.2 mends the compensator for lines that start within a few
clocks of the end of the line before, and lays the block out again. The
specification, section 2.4, makes the outputs exact for rows 0 to 959 of
every frame, broken ones included, while a gap of fewer than 16 clocks
only makes the frame broken (section 2.3). Every figure below was taken on
this host, 15 cores and 48 GiB.

1. The misses
=============

The bench's new ``short_blank`` run programs each gain entry with a value
of its own (1024 + 48 i), runs two good frames at the minimum timing, and
fills frame 2, the first compensated from measured drops, with a line of
1 to 1,400 clocks, 1 to 15 clocks of DE low and a full line, again and
again ("Yucamane-IRC top-level testbench", section 3). On release 1.2.1's
RTL (commit 9274da0) it failed 2,094 pairs at seed 10, the first ones at
the start of full lines after a short gap:

.. code-block:: text

   frame 2: 226 full lines after DE low for 6 clocks or fewer
   ERROR at 31971396.030 ns: pair of frame 2: vout_data 1950b6c06542db0, expected 1a9177106a45dc4 (input at 31971268.480 ns)
   ERROR at 31971421.540 ns: pair of frame 2: vout_data 1bd247646e48dd9, expected 1a9187146a45dc4 (input at 31971293.990 ns)
   BENCH FAIL: 2094 errors

Two states of the compensator were decided from the stage-2 count or the
line start while the line before was still in flight.

- Word 0 of a row's bands, which holds ladders 0 to 3, was read only
  after DE fell. The read was issued one or two clocks later and landed
  four clocks after that, so it needed 6 to 7 clocks of DE low. A DE rise
  before then dropped the pending read, or the read landed while the new
  line was already shifting its band word, and the line's first 2 to 18
  pairs were interpolated from what was left of the previous row's last
  word.
- The ladder advance of the vertical interpolation was decoded from the
  count alone. The last pair of a line is three clocks from the drop
  stage when DE falls, and a DE rise one clock later resets the count, so
  the advance that the old count would have made in that clock was lost
  after a line of 4k + 3 clocks or of 1 clock. That pair then took the
  ladder before.

2. The mend
===========

A line may start one clock after the line before ends, which leaves no
time for a read of its first ladders. Ladders 0 and 1 are needed from the
DE rise on (pair 0 reaches the drop stage at count 3 and pair 2, the first
between ladder centres, at count 5), and a read issued at the DE rise lands
at count 4. Bytes 0 and 1 of word 0 of each band are therefore kept in a
register of the band's macro (16 bits for each of the four grid macros).

- At each DE rise of a row of band b, word 0 of bands b to b + 2 (up to
  band 23) is read. Its landing at count 4 gives the row ladders 2 and 3,
  and refreshes the kept bytes, so that those of band b + 2 are in place
  at least 20 rows before a row uses them. Band b + 2 lies in the macro
  that neither the compensator's own reads of the row nor the relaxation
  use, and the relaxation rewrites it no sooner than 81 rows later.
- When the 960th line is done, word 0 of bands 0 and 1 is read for row 0
  of the next frame, which after a good frame comes at least a band-23
  pass later.
- A DE rise takes byte 0 of the kept bytes at once and byte 1 for count 1,
  and drops the word reads of the line before that are still in flight.
- The clock of a DE rise, which advances nothing of its own line, advances
  as the count of the line before would have, held from the clock before.

The first version kept whole words (128 flip-flops with reset), which took
the cell area from 352,791 to 360,140 um2 and the starting utilization
from 44.40% to 45.33%, and the floorplan stage stopped on its limit of 45%.
Two bytes a macro without reset, and the second read of word 0 at the DE
rise, gave 356,249 um2 and 44.84%:

=====================================  ===============  ===============  ===============
Figure (synthesis, floorplan stage)    Release 1.2.1    Whole words      Release 1.2.2
=====================================  ===============  ===============  ===============
Cells after synthesis                  30,949           31,410           31,019
Registers                              5,996            6,141            6,077
Cell area, scan flip-flops counted     352,791 um2      360,140 um2      356,249 um2
Starting utilization                   44.40%           45.33%           44.84%
Setup, synthesis estimate              +0.29 ns         +0.15 ns         +0.12 ns
=====================================  ===============  ===============  ===============

The RTL mend is commit 14904dc. ``short_blank`` passes at seeds 10 to 15,
and every other run of the bench passes, also with the schedule check
bound in (``make slots``). ``make short-blank-bad`` runs ``short_blank`` on
a copy of the RTL patched back to the old compensator
(``tests/cases/short_blank_unmended.patch``) and passes only when it fails.

3. Mutants
==========

The RTL changed, so the sign-off command drew new mutants. Its bench check
(``make bench`` at commit 7f64e59) caught 30 of 30 mutants of all modules
and 16 of 20 control mutants by the design's own bench, which binds at a
release, and 17 of 20 with the extra benches. The control survivors were
96 (``u_compensator.first_pending`` kept through a DE rise), 97
(``u_compensator.first_issue`` taken in a count of 2 mod 4), 104
(``u_acc_a_lo.pin_en`` stuck at 1, caught by the schedule check in
``resets``) and 109 (``u_relaxation.relax_active`` stuck at 1).

Mutant 97 lets the read of the next frame's first words into slot 1. In
the RTL's own assertion it failed ``geometry`` and ``regs`` in the
four-state simulator, but the schedule check passed it there, because the
line before still had a schedule that allows the macro. ``short_blank``'s
960th line was made 1,277 clocks long, so that the read falls after that
schedule, and the schedule check's extra bench was given ``short_blank``
(commit eed1cf5). The check then fails it:

.. code-block:: text

   ERROR: tb/irc_schedule_check.sv:304: SLOT ERROR: u_grid_0 select 1 in slot 1, count 1281 of row 959, expected low, as no schedule or register read uses the macro

No port changes with either mutant 96 or 97, for the reasons given in
"Yucamane-IRC top-level testbench", section 6.

4. The layout
=============

The new netlist was laid out from the start by ``make signoff THREADS=8``
in a clone beside the locked specification files. Whole runs 1 to 4 below
share its stages up to the detailed route, whose inputs did not change
between them, and differ in the ECO stage. The floorplan, settings and
seeds are release 1.2's.

==================================  ==============  ==============
Figure                              Release 1.2.2   Release 1.2
==================================  ==============  ==============
Starting utilization, placed        44.95%          44.5%
Setup at placement                  +0.79 ns        +0.48 ns
Global route overflow, placement    11,870 tracks   10,591 tracks
Routability check, placement        5.0 a net       not recorded
Global route overflow, clock tree   15,413 tracks   15,104 tracks
Setup and hold, clock tree          +1.275, +0.053  n/a
Setup and hold, route guides        +0.870, +0.051  n/a
Detailed route                      0 violations,   0 violations,
                                    686 s           one call
Setup and hold, detailed route      +0.733, +0.049  n/a
==================================  ==============  ==============

Slack is the flow's own, in ns, setup at ss and hold at ff. The release
1.2 figures are those of its release run's build (port record, section 3,
and "Release 1.2 layout", section 5), where one was recorded. The
overflows and the routability figure come from ``make check-route`` and
the route-guides stage's log.

The ECO stage then failed three times, each on a fault of its own script
that the new placement brought out:

- Whole run 1: the antenna passes ended with one pin over its limit
  (``clkbuf_leaf_414_pix_clk/A``, met3 side area 416.9 of 400), and the
  final placement check failed on padding. The legalizer had put two
  diodes 432 and 458 um from their gates, because the top row of the
  table area's west strip is packed (``load_slew27429/A``, whose diode
  was the first).
- Whole run 2: with such diodes taken out again (commit 79fff1e), the
  padding check named ``u_reg_reset_sync.stage1$_DFF_PN0__26905``, a tie
  cell between two input buffers. The repair rounds locked every cell
  that was there before, resized ones too, so a grown cell could not be
  legalized; resized cells are now left free (commit 4a0ce8e), as the
  script's own comment had it. The same pin stayed over its limit through
  passes 4 to 6, each of which gave it a diode.
- Whole run 3: routing the pin's net anew instead of adding diodes
  (commit ec5b5a9) gave the same trunk three times. The gate of
  ``clkbuf_leaf_414_pix_clk`` sits on a 54 um met3 trunk of
  ``clknet_5_24__f_pix_clk``, and its diodes, one row below, were joined
  to another met3 piece of the net, which reaches the trunk only through
  met4, so they protect nothing on met3. Such a pin now has its cell
  swapped for the smallest of its family whose input gate area meets the
  ratio with the margin kept (commit 3a5d2e0): a clkbuf_8 has 0.426 um2
  against the clkbuf_4's 0.213.

A first attempt at the far diodes, which let the cells beside such a diode
move and legalized again, made the antenna passes diverge (0, 2 and then 4
pins over), because the moved cells' nets were routed again without the
router's antenna cure. It was dropped before its run ended.

5. Whole run 4: the record
==========================

With the cell swap, the ECO stage closed in 2,511 s: one repair round and
six diode passes, the fourth of which swapped ``clkbuf_leaf_414_pix_clk``
to a clkbuf_8, and 0 pins over a limit after it. The flow's own figures
after the stage were setup +0.952 ns and hold +0.093 ns, no router
violation and no limit missed. The project's own checks of ``make
signoff`` then passed with every bad case failing as expected, among them
``check-floorplan`` (44.95%), ``scan-sim`` (8 chains, 6,077 flip-flops, 3
lockup latches), ``xsim-final``, ``equivalence-final`` (certificate
accepted) and ``short-blank-bad``.

``signoff run signoff/yucamane_irc.toml -j 8 --record`` on that layout
(commit 3a5d2e0, with a clean-checkout layout running beside it) ended
``SIGNOFF PASS yucamane_irc: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` in 51 minutes, and wrote ``runs/signoff.csv``
(commit af7d500). Against release 1.2's record, setup went from +0.732 to
+0.953 ns, hold from +0.115 to +0.093 ns, power from 61.20 to 60.36 mW,
wire from 2.620 to 2.519 m, and the timed endpoints from 36,926 to 37,415.
The wire length and the excepted endpoints (154 to 160) moved by more than
the record check's 2%, so release 1.2's record could not stand.

The mutant check caught 30 of 30 mutants and 16 of 20 control mutants by
the design's own bench, and 18 of 20 with the extra benches: mutant 97 by
the schedule check in ``short_blank`` and mutant 104
(``u_acc_a_lo.pin_en``) by the same check in ``resets``. Mutants 96 and
109 survive every bench; 4, 7, 98 and 107 were replaced as equivalent.
The ``rtl`` check left 325 of 18,805 compare points to 20,000 random
cycles, the accumulator's bottom product among them, as before.

6. Release run
==============

Commit cc10374 was cloned into a folder beside the locked specification
files, with an empty build folder, and ``make signoff THREADS=8`` ran
there. Whole run 4's record was written 27 minutes into this run, as its layout
reached the ECO stage, so the clone was moved on to commit af7d500, which
changes only ``runs/signoff.csv``, long before its sign-off runs began.
The layout's inputs are the same at both commits, and no stage ran twice. The
layout came out as whole run 4's: its ``final.def`` and ``final.v`` have
the same SHA-256 (c21084df... and 4090df8c...). The ECO stage took
2,603 s. Every own check and bad case of ``make signoff`` passed, among
them ``check-floorplan`` and ``check-floorplan-final`` (44.95%),
``scan-sim`` (8 chains, 6,077 flip-flops, 3 lockup latches),
``xsim-final``, ``slots`` with ``short_blank``, ``short-blank-bad`` (41
error lines), ``equivalence-final`` (16 s) and its bad case, and
``mutant-equivalent``. The release run ended:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  lvs          10 of 10 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1049 s
   PASS  rtl          7 of 7 items passed, 1062 s
           note: not a full proof: 325 of 18805 compare points rest on 20000 random cycles (u_accumulator.bottom_product[10], ...)
   PASS  power        4 of 4 items passed, 1226 s
   PASS  gatesim      16 of 16 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1510 s
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal whole run 4's: setup +0.953 ns, hold +0.093 ns, power
60.36 mW. The design's own bench caught 30 of 30 mutants and 16 of 20
control mutants (96, 97, 104 and 109 survive it), and its eight runs took
69 s together. The gate-level runs, by ``flow/gatesim_times.py`` as in
"Release 1.2.1", section 1, took at most 272 s for one start of the final
netlist, at 0.75 to 1.01 times the synthesized netlist's time, and the
power check's own workload run 766 s. The IHP reference's run (``--only
lock,design,bench,gatesim,size``) passed its bench and every gate-level
run of the synthesized netlist, ``short_blank`` among them, with only
the final-netlist item open as listed. ``make signoff`` exited 0 after
6,236 s (104 minutes).
