RTL freeze
==========

The RTL is frozen at commit ``30bd064`` (the Gray-step assertion's start
condition in the buffer). Every bench run passes on it, on the synthesized
netlist and on the final netlist from random starts, coverage and both
mutant draws pass, and both levels are routed to GDS from it. After the
freeze the RTL changes only for a reason from a report, a review or a
failing test.

=======================  ==========================================
item                     frozen value
=======================  ==========================================
``BUFFER_DEPTH``         30
top die and core         397.76 x 198.88 um (core equal to die)
lane die and core        40.608 x 141.48 um
lane utilization         60.2% placed, 61.0% final
plain channels           4.32 um
north strip              52.0 um (SRAMs over the east part of lanes)
east column              38.3 um (``tp_data`` registers)
=======================  ==========================================
