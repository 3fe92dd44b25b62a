# Hand-off SDC of one level in one mode (HANDOFF_MODE), as the committed mode SDC reads on the
# extracted database

source flow/scripts/handoff_common.tcl
set mode $::env(HANDOFF_MODE)

# The port budgets take as reference the register nearest the mean clock arrival at SS and FF,
# so the parasitics of both corners are read before the SDC, as sign-off does.
read_db $source_dir/6_final.odb
read_corner_libraries $repair_corners
foreach corner $repair_corners {
  read_parasitics -corner $corner $source_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]

set sdc $out_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc.tmp
rename_into_place $sdc
puts "wrote $sdc"
