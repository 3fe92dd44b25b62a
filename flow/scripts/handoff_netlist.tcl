# Hand-off netlists of one level, without and with supply pins

source flow/scripts/handoff_common.tcl
read_db $source_dir/6_final.odb

# Filler and tap cells carry no function, so the netlist without supply pins leaves them out, as
# the flow's own netlist does. The one with supply pins keeps every instance of the layout.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master]} {
    dict set physical $master 1
  }
}
set netlist $out_dir/$design.v
write_verilog -remove_cells [dict keys $physical] $netlist.tmp
rename_into_place $netlist

set netlist $out_dir/${design}_pg.v
write_verilog -include_pwr_gnd $netlist.tmp
rename_into_place $netlist
puts "wrote $out_dir/$design.v and $netlist"
