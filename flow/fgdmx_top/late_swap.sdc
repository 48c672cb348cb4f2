# The top's constraints with 3 ps more setup uncertainty, for the last
# flavour swap only, so that it stops with that much to spare. The swap's
# slack read 0.4 ps better than sign-off's on the same database in run 18.
source $::env(SDC_BASE)
set_clock_uncertainty -setup 38 [all_clocks]
