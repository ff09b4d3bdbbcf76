.. ===========================================================================
.. handoff_views.rst : first build of the hand-off views
.. ===========================================================================

====================
First hand-off views
====================

1. Run
======

The views of the integration notes, section 10, were built on the routed layout of commit
0a0836f, the layout of run 6 of "Closure of the routed block", by
``make views THREADS=1 -j4`` with the layout stages held as built (make's
``-o`` option on the final database, DEF, netlist, GDS, stitch record and
SRAM views). The checks ran the same way. Each session of the open tools
took one thread.

=================================  ==============  ========
Step                               Sessions        Seconds
=================================  ==============  ========
Extraction, each corner            3               17 to 18
Reference pins, each view          6               12 to 14
Liberty view, each view            6               3 to 6
Abstract                           1               1
Hand-off SDC read alone, each      6               7 to 8
=================================  ==============  ========

The ss SPEF came out the same as that of the earlier hand-off, apart from
its date.

2. Results
==========

2.1 Reference pins
------------------

The reference pins of the hand-off SDC are given in the next table. They
are the same in both modes, and each is the pin that sign-off's effective
constraints of whole run 6 name for that mode and corner. The constraints
written from the project's SDC matched sign-off's effective constraints line
for line, apart from the unit in which the port loads are written.

=============  ====================================  ===================================
Corner         pix_clk                               reg_clk
=============  ====================================  ===================================
ss_100C_1v60   ``u_compensator.gain_table[888]``     ``u_reg_port.reg_rdata[28]``
tt_025C_1v80   ``u_compensator.gain_table[1862]``    ``u_reg_port.reg_rdata[28]``
ff_n40C_1v95   ``u_predictor.points[216]``           ``u_reg_port.hs_addr[10]``
=============  ====================================  ===================================

2.2 Checks
----------

``check-handoff-sdc`` passed. The constraints written after each hand-off
SDC alone were the same as those written after the project's SDC with the
sign-off helper, 725 lines in each func view and 710 in each shift view.
``check-handoff-sdc-bad`` reported 189 lines on each side of its bad case,
among them both faults.

The slack that each Liberty session reports on the hand-off SDC without
port drivers is given in the next table, in ns.

=============  ===========  ==========  ============  ===========
Corner         func setup   func hold   shift setup   shift hold
=============  ===========  ==========  ============  ===========
ss_100C_1v60   +0.844       +0.249      +18.084       +0.201
tt_025C_1v80   +4.705       +0.061      +23.009       +0.061
ff_n40C_1v95   +5.040       +0.001      +23.609       +0.001
=============  ===========  ==========  ============  ===========

2.3 Scan chains
---------------

The scan views were not written. ``check-scan-views`` traced 8 chains in
the final netlist with 5,995 flip-flops and 3 lockup latches, each ending
on its own ``scan_out`` and every flip-flop on the ``scan_en`` tree, and
failed against the stitch record of the build folder, which came from
another stitch run. That record lists 5,996 flip-flops, one of them
``u_sched.line_counted$_DFFE_PP0P_``, which the final netlist does not
hold, and its chains differ from the first or second flip-flop on. Its
lockup latches stand at positions 58, 12 and 3 of chains 1 to 3, where the
netlist has them at 43, 28 and 2.

``check-scan-views-bad`` was run against a record traced from the same
final netlist, and reported both faults of its bad case: the chain 4 order
at position 100, with 200 flip-flops left on no chain, and the scan enable
moved off the tree.

3. Findings
===========

3.1 Reference pins
------------------

The layout tool's timer chose another pix_clk pin than sign-off at every
corner, such as ``u_timing.frame_scale[3]`` at ss, because its delays at
the clock pins differ from the open timer's by about 1 ps. The reference
pins are therefore resolved in the open timer that sign-off runs, and the
SDC check writes both constraint sets in it (tools, section 2).

3.2 Timing models
-----------------

In the functional views the timing model leaves out the bounds and hold
exceptions between the two clocks, since they end at a clock, so arcs
through those paths may be tighter than sign-off's. The hold slack of
+0.001 ns at ff is that of the Liberty session without port drivers, with
ideal input transitions, and is recorded only.

4. Not checked
==============

No STIL reader or test tool has read the STIL file, whose syntax follows
IEEE 1450 by hand. The Liberty views were not timed against the routed
block in a chip-level session. The scan views were not written on this
build, for the reason of section 2.3.

5. Views of the rebuilt layouts
===============================

The frozen layout was built again by ``make layout THREADS=8`` at commit
5ee9357 with the view stages of this record. Its final DEF and netlist
came out byte for byte those of run 6, and the scan views were written:
``check-scan-views`` traced 5,995 flip-flops and 3 lockup latches in 8
chains (749 to 750), the same as the stitch record, and its bad case was
reported. ``check-handoff-sdc`` and its bad case passed again. On the
layout of ECO 1 (``make eco1-checks``) the same checks passed with
5,996 flip-flops, chain 1 holding 751 with the register that the ECO adds.
