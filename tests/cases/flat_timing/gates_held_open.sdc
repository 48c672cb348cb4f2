# expect: func FF unclocked
# Functional constraints with test_mode held at 1, which holds every clock
# gate's SE at 1. OpenSTA then passes no rising edge to the registers behind
# the gates, and their paths go untimed unless the check stops.
source constraints/fgdmx_top.func.sdc
set_case_analysis 1 [get_ports test_mode]
