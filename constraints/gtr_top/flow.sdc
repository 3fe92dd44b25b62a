# gtr_top, the flow's own constraints
# The functional clocks with scan_en left free, so that registers behind clock gates are timed
# and hold-repaired for both of its values.
set core_period 941
set config_period 8000
set sample_budget 425
set detector_budget 470
set port_driver BUFx4_ASAP7_75t_R
source constraints/gtr_top/clocks.sdc
source constraints/gtr_top/ports.sdc

# scan_en changes only between shift and capture, under the 10 ns shift clock, so its fan-out
# to every scan flop and tile gets ten core periods here. Sign-off holds it constant in both modes.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
# Toward the configuration domain it gets one configuration period, which takes the place of the
# core-to-configuration crossing bound for this port.
set_max_delay $config_period -from [get_ports scan_en] -to [get_clocks cfg_clk]

# The flow repairs slew to 250 ps, under the library's 320 ps at SS, because detailed routing
# lengthened a few long nets to the tiles past the limit that global routing had met.
set_max_transition 250 [current_design]
