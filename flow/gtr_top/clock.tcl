# gtr_top clock settings

# The platform's clock wire estimate (51 ohm/um) is far above the M5 that carries the tree.
set_wire_rc -clock -layer M5
