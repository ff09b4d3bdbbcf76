.. ===========================================================================
.. runs.rst : table of the runs of the block
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below, with its record. Slack is
setup at ss on estimated wires, and area is the core.

================================  ==============  ========  ========  ========  =============  ======  =========
Record                            Stage reached   WNS       TNS       Hold      Overflow       DRC     Area
================================  ==============  ========  ========  ========  =============  ======  =========
First synthesis, 9 points         placement       -0.40 ns  -0.40 ns  n/a       0.100          n/a     3.023 mm2
First synthesis, 33 points        placement       -1.09 ns  -4.43 ns  n/a       0.100          n/a     3.120 mm2
First placement, 17 points        placement       +0.14 ns  0.00 ns   n/a       0.099          n/a     3.057 mm2
Floorplan redesign, before        global route    -0.53 ns  -2.69 ns  n/a       59,987 tracks  n/a     3.124 mm2
Floorplan redesign, after         global route    +0.46 ns  0.00 ns   n/a       24,923 tracks  n/a     3.124 mm2
Table locality                    global route    +0.11 ns  0.00 ns   n/a       17,956 tracks  n/a     3.126 mm2
Scan chains and clock tree        clock tree      +0.77 ns  0.00 ns   +0.07 ns  n/a            n/a     3.126 mm2
First route, floorplan            global route    +0.77 ns  0.00 ns   +0.07 ns  21,197 tracks  n/a     3.126 mm2
First route, trial core of 22%    sign-off        +0.92 ns  0.00 ns   +0.13 ns  128 tracks     0       3.935 mm2
Turned macros, variant (a)        global route    +0.37 ns  0.00 ns   n/a       48,244 tracks  n/a     3.126 mm2
Consolidated east channel         routed          +0.80 ns  0.00 ns   +0.13 ns  10,313 tracks  0       3.126 mm2
First whole sign-off, run 1       sign-off        +0.08 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
First whole sign-off, run 2       sign-off        +0.86 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
First whole sign-off, run 3       sign-off        +0.86 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
First whole sign-off, run 4       sign-off        +0.87 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
Closure of the routed block, 5    sign-off        +0.84 ns  0.00 ns   +0.08 ns  10,313 tracks  0       3.126 mm2
Closure of the routed block, 6    sign-off        +0.84 ns  0.00 ns   +0.08 ns  10,313 tracks  0       3.126 mm2
First hand-off views              views           +0.84 ns  n/a       n/a       n/a            n/a     3.126 mm2
ECO 1, new layout of the RTL      detailed route  -0.85 ns  -2.82 ns  +0.08 ns  7,472 tracks   4,734   3.126 mm2
ECO 1, whole run 1                sign-off        +0.53 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
Release 1.0                       sign-off        +0.53 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
ECO 2, whole run 1                sign-off        +0.53 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
Release 1.0.1                     sign-off        +0.53 ns  0.00 ns   +0.08 ns  n/a            0       3.126 mm2
Release 1.1 floorplan, E2         detailed route  +0.35 ns  0.00 ns   +0.05 ns  9,015 tracks   5,493   3.111 mm2
Release 1.1 floorplan, cap 30%    detailed route  +0.23 ns  0.00 ns   +0.06 ns  9,328 tracks   1,499   3.111 mm2
Release 1.1 layout                ECO stage       +0.73 ns  0.00 ns   +0.08 ns  8,174 tracks   0       3.111 mm2
Release 1.1 layout, frozen RTL    detailed route  +0.35 ns  0.00 ns   +0.06 ns  8,802 tracks   0       3.111 mm2
Release 1.1 layout, whole run 1   sign-off        +0.71 ns  0.00 ns   +0.08 ns  n/a            4       3.111 mm2
Release 1.1 layout, whole run 2   sign-off, part  +0.71 ns  0.00 ns   +0.08 ns  n/a            4       3.111 mm2
Release 1.1 layout, whole run 3   sign-off        +0.71 ns  0.00 ns   +0.08 ns  n/a            0       3.111 mm2
Release 1.1, first release run    sign-off        +0.71 ns  0.00 ns   +0.08 ns  n/a            0       3.111 mm2
Release 1.1 layout, west corner   detailed route  +0.63 ns  0.00 ns   +0.05 ns  8,302 tracks   0       3.111 mm2
Release 1.1 layout, its seed 2    detailed route  +0.21 ns  0.00 ns   +0.06 ns  8,900 tracks   0       3.111 mm2
Release 1.1 layout, its frozen    detailed route  +0.83 ns  0.00 ns   +0.05 ns  9,753 tracks   0       3.111 mm2
Release 1.1 layout, whole run 4   sign-off        +0.82 ns  0.00 ns   +0.11 ns  n/a            0       3.111 mm2
Release 1.1                       sign-off        +0.82 ns  0.00 ns   +0.11 ns  n/a            0       3.111 mm2
Release 1.2 layout, entry gates   detailed route  +0.95 ns  0.00 ns   +0.06 ns  7,229 tracks   33,437  3.111 mm2
Release 1.2 layout, balanced      ECO stage       +0.74 ns  0.00 ns   +0.10 ns  9,073 tracks   0       3.111 mm2
Release 1.2 layout, lifted gates  ECO stage       +0.63 ns  0.00 ns   +0.07 ns  9,073 tracks   0       3.111 mm2
Release 1.2 layout, whole run 1   sign-off        +0.63 ns  0.00 ns   +0.07 ns  n/a            0       3.111 mm2
Release 1.2 layout, whole run 2   sign-off        +0.73 ns  0.00 ns   +0.11 ns  10,591 tracks  0       3.111 mm2
Release 1.2                       sign-off        +0.73 ns  0.00 ns   +0.11 ns  n/a            0       3.111 mm2
Release 1.2.1, whole run 3        sign-off        +0.73 ns  0.00 ns   +0.11 ns  n/a            0       3.111 mm2
Release 1.2.1                     sign-off        +0.73 ns  0.00 ns   +0.11 ns  n/a            0       3.111 mm2
Release 1.2.2, whole words        floorplan       n/a       n/a       n/a       n/a            n/a     3.111 mm2
Release 1.2.2, whole run 1        ECO stage       +0.73 ns  0.00 ns   +0.05 ns  11,870 tracks  0       3.111 mm2
Release 1.2.2, whole run 2        ECO stage       +0.73 ns  0.00 ns   +0.05 ns  11,870 tracks  0       3.111 mm2
Release 1.2.2, whole run 3        ECO stage       +0.73 ns  0.00 ns   +0.05 ns  11,870 tracks  0       3.111 mm2
Release 1.2.2, whole run 4        sign-off        +0.95 ns  0.00 ns   +0.09 ns  n/a            0       3.111 mm2
Release 1.2.2                     sign-off        +0.95 ns  0.00 ns   +0.09 ns  n/a            0       3.111 mm2
================================  ==============  ========  ========  ========  =============  ======  =========

The overflow is the global placer's density overflow for runs that stopped
at placement, and the global route's overflow in tracks at placement for
those that went on to it. The slack of a row is that of the placement up to
"Turned macros", but for the clock-tree rows (after the tree and its repair
on estimated wires) and the trial core (sign-off's own). For "Consolidated
east channel" it is the detailed route's on extracted parasitics, setup at
ss and hold at ff, for the sign-off rows sign-off's own, and for "First
hand-off views" that of the func view at ss on the hand-off parasitics. DRC
is the detailed router's count, and for the sign-off rows the kit's deck,
which found nothing.

For "ECO 1, new layout of the RTL" the slack is that of the global routes
after the antenna repair, the overflow that of the global route after the
clock tree, and the DRC figure the violations that the detailed router
left when it stopped.

``runs/signoff.csv`` holds the main figures of whole run 4 of "Release 1.1
layout", written by ``signoff run signoff/yucamane_irc.toml --record``,
against which later whole runs are compared. Before it, it held those of
whole run 3, on release 1.1's layout without the west corner's cap, and
before release 1.1 it held
those of whole run 1 of "ECO 2: supply shapes inside the die", and before
that those of whole run 1 of "ECO 1: no accumulator access after the 960th
line".

For the rows of release 1.1 the overflow is the global route's after
placement at the reserves of its floorplan document, section 10.1, and the
slack that of the global routes after their repair, but for "Release 1.1
layout" (the ECO stage's own, on the open extractor's parasitics), the
frozen RTL's rows and the west corner's trials (the detailed routes', on
the open extractor's parasitics) and the whole runs (sign-off's). The
frozen RTL's row with the west corner's cap gives the detailed route after
the router's mending pass.
DRC is the detailed router's count, and for the whole runs the kit's deck,
which found 4 markers of rule ct.1_b in whole runs 1 and 2 and none in
whole runs 3 and 4 and the release runs. Whole run 2 was stopped once its DRC
check had run, since it only had to show whether a new route of net27468
removed the markers. The area of release 1.1's rows is its inset core.

For the rows of release 1.2 the overflow is the global route's after
placement, and the slack that of the clock tree's repair for "entry gates"
(whose detailed route stopped at the DRC figure given), that of the ECO
stage for "balanced" and "lifted gates", and sign-off's for the whole runs
and the release run. ``runs/signoff.csv`` holds the figures of whole run 2
of "Release 1.2 layout", written with ``--record``; before release 1.2 it
held those of whole run 4 of "Release 1.1 layout".

Release 1.2.1 ("Release 1.2.1") keeps release 1.2's layout and changes the
bench; its rows are sign-off's. Its whole run 3 wrote ``runs/signoff.csv``
again with ``--record``, and the file did not change.

For the rows of release 1.2.2 ("Release 1.2.2") the overflow is the
global route's after placement. "Whole words" stopped at the floorplan
stage on its utilization. Whole runs 1 to 3 stopped in the ECO stage, and
their slack and DRC figures are those of the detailed route before it, on
the flow's extraction. Whole run 4 and the release run give sign-off's
figures. Whole run 4 wrote ``runs/signoff.csv`` with ``--record``.
