# Functional constraints with margins beyond every slack, so that setup and hold fail
source constraints/pwc_epoch_func.sdc
set_clock_uncertainty -setup 400 [all_clocks]
set_clock_uncertainty -hold 300 [all_clocks]
