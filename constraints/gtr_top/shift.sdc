# gtr_top, scan shift at 100 MHz on both clocks; every port takes half the period
set core_period 10000
set config_period 10000
set sample_budget 5000
set detector_budget 5000
set port_driver BUFx4_ASAP7_75t_R
source constraints/gtr_top/clocks.sdc

# Scan shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/gtr_top/ports.sdc
