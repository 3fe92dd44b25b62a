# gtr_tile, for the timing views of the abstract
# No driving cell, because write_timing_model would count it into every arc of the views.
set clock_period 941
set port_driver ""
source constraints/gtr_tile/clocks.sdc
source constraints/gtr_tile/ports.sdc
