# gtr_top, for the timing views of the abstract
# No driving cell, because write_timing_model would count the clock port's driver into every arc
# of the views. scan_en is left free, so the views carry the arcs of both of its values.
set core_period 941
set config_period 8000
set sample_budget 425
set detector_budget 470
set port_driver ""
source constraints/gtr_top/clocks.sdc
source constraints/gtr_top/ports.sdc
