# Hand-off Liberty of one level at one corner (VIEW_CORNER), and in the SS session its LEF
# With several corners loaded, every view would get the slow clock-to-output.

source flow/scripts/handoff_common.tcl
set corner $::env(VIEW_CORNER)

read_db $source_dir/6_final.odb
read_libraries $corner
read_parasitics $source_dir/6_final_$corner.spef
set ::clock_tree_built 1
# The top's view SDC stands in a folder of its own, outside the flow stages' inputs.
set abstract_sdc [dict get {gtr_tile constraints/gtr_tile/abstract.sdc gtr_top constraints/gtr_top/views/abstract.sdc} $design]
read_constraints $abstract_sdc
set_propagated_clock [all_clocks]

set liberty $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.tmp
rename_into_place $liberty
puts "wrote $liberty"

if {$corner eq "SS"} {
  source flow/scripts/handoff_lef.tcl
}
