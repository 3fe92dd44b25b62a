# gtr_tile, scan shift at 100 MHz
set clock_period 10000
set port_driver BUFx4_ASAP7_75t_R
source constraints/gtr_tile/clocks.sdc

# Scan shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/gtr_tile/ports.sdc
