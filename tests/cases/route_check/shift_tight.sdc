# Input of make route-faults: a mode's own constraints (BASE_SDC) with 7.0 ns of setup uncertainty
# on every clock, more than the shift mode's setup slack, so that its setup slack is negative
source $::env(BASE_SDC)
set_clock_uncertainty -setup 7.0 [all_clocks]
