# gtr_top, functional mode
set core_period 941
set config_period 8000
set sample_budget 425
set detector_budget 470
set port_driver BUFx4_ASAP7_75t_R
source constraints/gtr_top/clocks.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/gtr_top/ports.sdc
