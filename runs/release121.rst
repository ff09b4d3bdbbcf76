.. ===========================================================================
.. release121.rst : gate-level run time of release 1.2.1
.. ===========================================================================

=============
Release 1.2.1
=============

Release 1.2.1 keeps release 1.2's RTL and layout and changes the bench:
the gate-level runs of the final netlist took four to five times as long
as those of the synthesized netlist, and on a host 2.3 times slower than
this one the workload found no verdict within the sign-off command's limit
of 20 minutes. Every figure below was taken on this host, 15 cores and
48 GiB.

1. The slowdown
===============

``flow/gatesim_times.py`` on the gatesim folder of whole run 2 (release
1.2's record run, "Release 1.2 layout", section 5), where every run of the
bench ran from four starts on each netlist under the command's own load.
Seconds are the mean over the four starts; the last two columns take a
host whose synthesized netlist runs 220 us of simulated time a second
under that load, as the slower host's did.

.. code-block:: text

   Run              ms  synth s     max   us/s  final s     max   us/s  ratio ms x ratio min there
   workload       51.0    142.7   151.9    357    664.2   678.4     77   4.65      237.3      18.0
   tables         34.0    105.8   115.7    321    443.3   463.3     77   4.19      142.5      10.8
   vblank_min     34.0    102.4   104.3    332    471.7   491.5     72   4.61      156.7      11.9
   geometry       26.0     85.0    89.9    306    352.9   369.5     74   4.15      108.0       8.2
   windows        19.0     54.8    57.2    347    255.5   262.5     74   4.66       88.6       6.7
   regs            1.0      4.2     4.8    238     14.3    15.6     70   3.40        3.4       0.3
   resets          0.7      2.1     2.4    354      9.0     9.6     81   4.35        3.2       0.2

The workload's 678 s on the final netlist here already passed half the
command's limit of 20 minutes, and the workload, ``tables`` and
``vblank_min`` passed 130 ms of simulated time times the ratio.

2. The cause
============

The command's gatesim folder holds the flattened netlists that it
simulates. Both have about 6,000 processes, and the final one adds the two
lockup latches, each modelled with a process that wakes on both edges of
reg_clk and on its D input, and a multiplexer in front of every flip-flop
(``(d & ~scan_en) | (scan_in & scan_en)``). Copies of the final one were
changed one way at a time outside the repository, built with the
command's own simulator options, and run with ``test=resets,seed=3`` from
the first random start, alone on the host:

======================================================  =========  =====================
Copy of the final netlist                               us / s     Active-region work
======================================================  =========  =====================
as simulated by the command                             73 to 83   124 functions
synthesized netlist, for comparison                     250        none
lockup latches as always_latch                          82         124
lockup latches as falling-edge flip-flops               79         124
lockup latches removed, D joined to Q                   74         124
scan_en taken out of the clock gates only               77         124
scan_en taken out of the 5,996 multiplexers only        313        none
simulator's dataflow optimizer off                      94         116
bench: scan_en tied to 0 in the port map                412        none
bench: scan_en set once at time 0                       338        none
======================================================  =========  =====================

"Active-region work" counts the functions of the simulator's generated
model that evaluate flip-flop updates in its active region, once for every
trigger in a time step. Neither the latches nor the clock gates set the
speed. The multiplexers do, but only while the scan enable is a signal
that can change: the bench set it to 0 in its timed start-up block, which
the simulator runs as a process that can resume at any time, so it kept
every multiplexer and moved much of the flip-flop update work into the
active region. Set once at time 0 or tied in the port map, the enable is a
constant, and the final netlist runs as fast as the synthesized one.

The small case in ``tests/cases/scan_enable_speed`` (2,000 flip-flops in
one scan chain, ``run.sh``) shows the same, with and without a clock gate:

.. code-block:: text

   gated_scan_timed     5.65 s  checksum 780408584
   gated_scan_zero      2.03 s  checksum 780408584
   gated_plain_timed    1.71 s  checksum 780408584
   gated_plain_zero     1.93 s  checksum 780408584
   free_scan_timed      6.75 s  checksum 277753881
   free_scan_zero       2.74 s  checksum 277753881
   free_plain_timed     2.52 s  checksum 277753881
   free_plain_zero      2.43 s  checksum 277753881

Release 1.1 against release 1.2: release 1.1's layout was rebuilt from
commit 01bfee6 into a build folder of its own, and the command's gatesim
models of both releases were run side by side at the same time, each with
its own bench, from the first random start, while a mutant check of the
project ran beside them:

=========  ==========  ===============  ===============  =======  =====================
Release    Run         Synthesized      Final            Ratio    Active-region work
=========  ==========  ===============  ===============  =======  =====================
1.1        ``resets``  2.69 s           3.57 s           1.33     62 functions
1.1        ``regs``    4.70 s           6.89 s           1.47
1.2        ``resets``  2.27 s           7.72 s           3.40     124 functions
1.2        ``regs``    3.27 s           13.25 s          4.05
=========  ==========  ===============  ===============  =======  =====================

Release 1.1's final netlist carried the same multiplexers and the same
bench, and was already slower than its synthesized netlist, by a third to
a half. Release 1.2 added the six table clock gates with 3,195 flip-flops
behind them, and the active-region work doubled. Why the simulator moves
those updates there was not traced into its source; the cause that the
project controls is the bench's assignment.

3. The fix, and the runs' lengths
=================================

The bench ties ``scan_en`` and ``scan_in`` to 0 in its port map (commit
02a8a14), as the chip does in functional mode. It drove them to 0 in every
run before, so no check changes. The scan chains keep their benches on the
final netlist, which drive the scan ports (``make scan-sim``, ``make
scan-capture``).

No run was shortened. Each holds only the frames that its checks need
("Yucamane-IRC top-level testbench", section 3.1): a frame of 960 lines
takes 15.9 to 16.7 ms, the workload needs three whole frames because
after a reset the third is the first compensated from measured drops
(specification, section 3), and the others hold two whole frames or fewer
with the rows after their last check cut. A trial of the workload with two
frames passed its checks, but its compensated frame ran on the all-zero
grid with gain entry 0 alone, and that version's mutant run let a mutant
of the accumulator's moment survive (``u_accumulator.moment``, bit 16 of
the previous frame's term stuck at 0), which the three-frame workload
catches; it was dropped.

4. Mutants
==========

``regs`` writes the complements of both tables downward since commit
02a8a14, after the random fill upward, so a write that also loads a higher
entry shows in the read-back. ``make entry-alias`` runs ``regs`` on the RTL
with gain color 0's entry 33 also loaded by writes to entry 1, which is
mutant 15 of release 1.2's draw, and the run fails with ``register 0221
reads 00000947, expected 00000253``.

Mutant 7 (``rtl/irc_relaxation.sv:60``, bit 4 of the coupling product held
at 1) changes no register and no output of the relaxation unit: ``make
mutant-equivalent`` proves 118 of 118 points of the unit with the patch
``relax_bit4_stuck1.patch``, and its bad case with bit 9 leaves 40 of 118
unproved. The sign-off command's mutant check replaced it as equivalent in
every run here, after a proof of 13 to 15 s of wall time under load
against the command's limit of 20 s of processor time for one proof. The
clean-checkout run on the slower host listed it as a survivor beside mutant
15; its logs were not read here, so a proof that ran past the limit there
is the likely cause, not a confirmed one.

The mutant check with the design's own bench alone (a configuration
without the extra benches, kept outside the repository, ``--only
design,bench,coverage,mutants``) then caught 30 of 30 mutants and 18 of 20
control mutants. The control survivors are 102, ``u_acc_a_lo.pin_en``
stuck at 1, which the schedule check's extra bench catches, and 106,
``u_relaxation.relax_active`` stuck at 1, which changes no port and no
macro select ("Yucamane-IRC top-level testbench", section 6).

5. The final netlist against the RTL
====================================

The sign-off command's ``rtl`` check proves most compare points of the
final netlist against the RTL, but notes that 327 of 18,562 points, the
bits of the accumulator's bottom product and 324 more of its kind, rest on
64 random runs of 20,000 cycles, which found no difference; they are not
proved there.

The project's own equivalence proof, in the tool and mode given in
``tools/README.rst``, ran on the final netlist (``make equivalence-final``,
17 s) as well as on the placed one (``make equivalence``). It pairs no
register: it proves that each start of the final netlist behaves as some
start of the RTL at all 96 compared outputs and 472 SRAM pins in every
cycle, with ``scan_en`` held at 0, and its checker accepted the proof's
certificate. The 327 points are proved so through every output and SRAM
pin that they reach, not one by one. Its bad case, the final netlist with
its first ``nand2_1`` made a ``nor2_1``, is found different (``make
equivalence-final-bad``).

6. Whole run 3: the record on release 1.2's layout
==================================================

The build folder still held the layout of whole run 2 (commit 9b6d36f's
layout inputs, which release 1.2.1 does not change). Whole run 3
(``signoff run signoff/yucamane_irc.toml -j 8 --record``, at commit
46f408c's bench) ended ``SIGNOFF PASS yucamane_irc: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` in 30 minutes, and
wrote ``runs/signoff.csv`` unchanged: the same 18 figures as whole run 2,
power 61.204 mW, setup +0.7321 ns and hold +0.11477 ns. The workload is
unchanged, so the power check's activity is too.

The gate-level runs of the same check, by ``flow/gatesim_times.py``, with
the same host and load as section 1:

.. code-block:: text

   Run              ms  synth s     max   us/s  final s     max   us/s  ratio ms x ratio min there
   workload       51.0    160.2   167.2    318    155.4   161.4    328   0.97       49.5       3.7
   tables         34.0    108.6   110.2    313    101.1   106.4    336   0.93       31.7       2.4
   vblank_min     34.0    109.4   112.7    311    113.1   115.3    301   1.03       35.2       2.7
   geometry       26.0     82.0    93.0    317     85.9    87.1    303   1.05       27.2       2.1
   windows        19.0     58.8    64.4    323     63.2    66.2    300   1.08       20.4       1.5
   regs            1.0      4.2     5.0    239      3.0     3.8    330   0.72        0.7       0.1
   resets          0.7      2.2     2.5    330      2.3     2.5    321   1.03        0.8       0.1

The final netlist now runs at the synthesized netlist's speed, within the
spread of the four starts: the workload's slowest start took 161 s against
678 s, and every run's simulated time times its ratio is at most 49.5 ms.
The power check's own workload run, which counts the toggles of every net,
took 553 s at 92 us of simulated time a second, against 977 s at 52 in
whole run 2; on a host 2.3 times slower that would be about 21 minutes,
inside its limit of 40 but not inside half of it.

The mutant check caught 30 of 30 mutants and 18 of 20 control mutants by
the design's own bench: mutant 15 in ``regs``, and mutant 13 (the
accumulator's moment) in ``workload``; mutants 4, 7, 96 and 105 were
replaced as equivalent. Mutant 102 (``u_acc_a_lo.pin_en``) was caught by
the schedule check's extra bench in ``resets``, and 106
(``u_relaxation.relax_active``) survived every bench.

7. Release run
==============

Commit 0e9753f was cloned into a folder beside the locked specification
files, with an empty build folder, and ``make signoff THREADS=8`` ran
there; the project's CI ran beside it for its first 14 minutes. It ended
with exit 0 after 74 minutes (4,441 s). The layout came out as release
1.2's: its ``final.def`` and ``final.v`` have the same SHA-256 as those of
whole run 2's layout in the working build folder, and its GDS differs from
that one's in 2,454 bytes, all in the date fields of its BGNLIB and BGNSTR
records. Every own check and bad case of ``make signoff`` passed, among
them ``equivalence-final`` (15 s), ``equivalence-final-bad``,
``mutant-equivalent``, ``mutant-equivalent-bad`` and ``entry-alias``. The
release run ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      14 of 14 items passed, 699 s
   PASS  mutants      2 of 2 items passed, 868 s
   PASS  power        4 of 4 items passed, 1116 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS yucamane_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the IHP reference's run as before, ``SIGNOFF PARTIAL yucamane_irc_ihp
(not signed off): 4 passed; open: gatesim``, on its pending row. The
figures are those of ``runs/signoff.csv``: power 61.204 mW, setup
+0.7321 ns, hold +0.11477 ns, 30,941 cells after synthesis, wire 2.620 m.

Its gate-level runs, by ``flow/gatesim_times.py``:

.. code-block:: text

   Run              ms  synth s     max   us/s  final s     max   us/s  ratio ms x ratio min there
   workload       51.0    179.4   183.5    284    149.2   161.7    342   0.83       42.4       3.2
   tables         34.0    102.8   113.2    331     90.6    93.2    375   0.88       29.9       2.3
   vblank_min     34.0    113.5   121.5    300    102.3   128.4    332   0.90       30.7       2.3
   geometry       26.0     89.3    97.9    291     65.7    71.8    396   0.74       19.1       1.4
   windows        19.0     63.8    67.0    298     55.7    60.7    341   0.87       16.6       1.3
   regs            1.0      3.8     4.5    263      3.1     3.3    327   0.80        0.8       0.1
   resets          0.7      2.0     2.4    366      3.4     4.2    217   1.69        1.2       0.1

The slowest start of any run on the final netlist took 162 s, under half
of the command's 20 minutes, and the power check's own workload run took
572 s at 89 us/s, under half of its 40 minutes. Simulated time times the
final-to-synthesized ratio is at most 42.4 ms, against 130 ms. The
``resets`` run's ratio of 1.69 is over 3.4 s against 2.0, in a run of a
few seconds beside heavier ones; in whole run 3 it was 1.03.

The mutant check counted the design's own bench alone, as at every
release: 30 of 30 mutants caught, after mutants 4 and 7 were replaced as
proved equivalent, and 18 of 20 control mutants, after 96 and 105 were
replaced so, with 102 (``u_acc_a_lo.pin_en``) and 106
(``u_relaxation.relax_active``) left.
Mutant 15 was caught in ``regs`` and mutant 13 in ``workload``. The bench
check noted that the runs took 48 s in all, over its aim of 40 s.

Tag v1.2.1 names commit 0e9753f.

