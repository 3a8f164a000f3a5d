# a hold uncertainty that no repair on the route can meet
set_clock_uncertainty -hold 1.0 [all_clocks]
