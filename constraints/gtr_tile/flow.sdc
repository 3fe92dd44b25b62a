# gtr_tile, the flow's own constraints
# The functional clock with scan_en left free, so that registers behind clock gates are timed and
# hold-repaired for both of its values.
set clock_period 941
set port_driver BUFx4_ASAP7_75t_R
source constraints/gtr_tile/clocks.sdc
source constraints/gtr_tile/ports.sdc

# scan_en changes only between shift and capture, under the 10 ns shift clock, so its fan-out
# to every scan flop gets ten core periods here. Sign-off holds it constant in both modes.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
