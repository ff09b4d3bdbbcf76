.. ===========================================================================
.. runs.rst : table of the runs of the block
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below, with its record. Slack is
setup at ss on estimated wires, and area is the core.

================================  ==============  ========  ========  ====  ========  ===  ===========
Record                            Stage reached   WNS       TNS       Hold  Overflow  DRC  Area
================================  ==============  ========  ========  ====  ========  ===  ===========
First synthesis, 9 points         placement       -0.40 ns  -0.40 ns  n/a   0.100     n/a  3.023 mm2
First synthesis, 33 points        placement       -1.09 ns  -4.43 ns  n/a   0.100     n/a  3.120 mm2
First placement, 17 points        placement       +0.14 ns  0.00 ns   n/a   0.099     n/a  3.057 mm2
================================  ==============  ========  ========  ====  ========  ===  ===========

The overflow is the global placer's density overflow. Hold, routing
overflow and DRC are judged only once a clock tree and routes exist.
