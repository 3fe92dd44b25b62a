# gtr_tile, functional mode
set clock_period 941
set port_driver BUFx4_ASAP7_75t_R
source constraints/gtr_tile/clocks.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/gtr_tile/ports.sdc
