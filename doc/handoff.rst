.. ===========================================================================
.. handoff.rst : views of the routed block for chip integration
.. ===========================================================================

==============
Hand-off views
==============

1. Views
========

``make views`` writes the views of the routed block into
``$(BUILD)/handoff``. Every file is listed below with its corner, its mode
and the target that writes it. The targets of the timing views take the
form ``$(BUILD)/handoff/NAME``.

=======================================  =============  ======  ======================================
File                                     Corner         Mode    Written by
=======================================  =============  ======  ======================================
``yucamane_irc.gds``                     --             --      ``make views`` (copy of ``make gds``)
``yucamane_irc.lef``                     --             --      ``make views`` (abstract stage)
``yucamane_irc.v``                       --             --      ``make views`` (copy of ``make eco``)
``yucamane_irc_ss_100C_1v60.spef``       ss_100C_1v60   both    ``make views``
``yucamane_irc_tt_025C_1v80.spef``       tt_025C_1v80   both    ``make views``
``yucamane_irc_ff_n40C_1v95.spef``       ff_n40C_1v95   both    ``make views``
``yucamane_irc_func_ss_100C_1v60.lib``   ss_100C_1v60   func    ``make views``
``yucamane_irc_func_tt_025C_1v80.lib``   tt_025C_1v80   func    ``make views``
``yucamane_irc_func_ff_n40C_1v95.lib``   ff_n40C_1v95   func    ``make views``
``yucamane_irc_shift_ss_100C_1v60.lib``  ss_100C_1v60   shift   ``make views``
``yucamane_irc_shift_tt_025C_1v80.lib``  tt_025C_1v80   shift   ``make views``
``yucamane_irc_shift_ff_n40C_1v95.lib``  ff_n40C_1v95   shift   ``make views``
``yucamane_irc_func_ss_100C_1v60.sdc``   ss_100C_1v60   func    ``make views``
``yucamane_irc_func_tt_025C_1v80.sdc``   tt_025C_1v80   func    ``make views``
``yucamane_irc_func_ff_n40C_1v95.sdc``   ff_n40C_1v95   func    ``make views``
``yucamane_irc_shift_ss_100C_1v60.sdc``  ss_100C_1v60   shift   ``make views``
``yucamane_irc_shift_tt_025C_1v80.sdc``  tt_025C_1v80   shift   ``make views``
``yucamane_irc_shift_ff_n40C_1v95.sdc``  ff_n40C_1v95   shift   ``make views``
``yucamane_irc_scan.stil``               --             shift   ``make views``
``yucamane_irc_scan.tsv``                --             shift   ``make views``
=======================================  =============  ======  ======================================

2. Parasitics and timing models
===============================

Each corner's parasitics are extracted once from the final DEF by the open
extractor that sign-off runs, with the kit's via resistance, and serve both
modes. Each Liberty view is written in a session of its own with only its
corner's cells loaded, because with several corners loaded the fast view
takes the slow corner's clock-to-output and hides hold. The views are
written from the hand-off SDC of the same mode and corner without its port
drivers, since the timing model would count the driver into every arc.
The timing model leaves out the exceptions that end at a clock, which in
the functional views are the bounds and hold exceptions between pix_clk
and reg_clk, so arcs through those paths may be tighter than sign-off's.

3. Constraints
==============

Each hand-off SDC stands alone. It sources no other file and holds the
clocks, budgets, derates, case analysis and exceptions of the project's
constraints in its mode, with the reason of each exception. The clocks are
propagated, since the block is routed. The port budgets refer to one
register clock pin of each clock, the pin nearest the mean clock arrival
with only that corner loaded, as sign-off resolves it. The three SDC files
of one mode differ only in these reference pins. The port drivers stay in,
because timing the block alone at chip level needs them.

4. Scan chains
==============

The scan chains are traced in the final netlist, from each ``scan_in``
port through buffers and delay cells to the scan input of the first
flip-flop, and on from each flip-flop's output to the next scan input or
lockup latch, up to the ``scan_out`` port of the chain. The STIL file
holds the signals, the signal groups and one scan chain for each chain,
with its cells in shift order. A chain whose flip-flops change clock lists
both clocks as master clocks, and its lockup latch is noted in the chain.
The TSV file lists every flip-flop and lockup latch with its chain,
position, clock and ports. In shift ``scan_en`` and ``test_mode`` are held
at 1 and both clocks are pulsed in phase.

5. Checks
=========

The checks below run in ``make signoff``. Each bad case must be reported,
or its target fails.

===========================  ===============================================
Target                       Check
===========================  ===============================================
``check-handoff-sdc``        The constraints written by the timer after
                             reading the project's SDC with the sign-off
                             helper, and after reading each hand-off SDC
                             alone in a fresh session, are the same for
                             every mode and corner.
``check-handoff-sdc-bad``    The func view at ss with the video output
                             budget raised and the video inputs timed from
                             reg_clk (``tests/cases/handoff_sdc_bad.patch``)
                             is reported.
``check-scan-views``         The chains traced in the final netlist are
                             those of the stitch record, every chain ends
                             on its own ``scan_out``, and every scan
                             flip-flop has its scan enable on the
                             ``scan_en`` tree.
``check-scan-views-bad``     A copy of the final netlist with two scan
                             inputs of chain 4 swapped and one scan enable
                             of chain 7 moved (``tests/cases/scan_netlist_bad.tsv``)
                             is reported.
===========================  ===============================================
