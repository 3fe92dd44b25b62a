# Netlist and parasitics of one level for the project's own checks
# openroad -exit checks/write_views.tcl with DESIGN, DATABASE, STAGE (place or final) and OUT

source flow/scripts/common.tcl
set database $::env(DATABASE)
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir [file dirname $out]

read_db $database
read_libraries $timing_corner
write_verilog $out.v

# A placed database has no wires, so its parasitics are the flow's estimate. A routed one is
# extracted with the platform's rules, which serve every corner on ASAP7.
if {$stage eq "place"} {
  read_constraints $sdc_flow
  source $platform_dir/setRC.tcl
  source flow/$design/clock.tcl
  estimate_parasitics -placement -spef_file $out.spef
} elseif {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out.spef
} else {
  error "unknown stage $stage"
}

# A built tree puts a buffer or an inverter between the clock port and the registers.
set tree_cells 0
foreach iterm [[[ord::get_db_block] findNet $clock_port] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    incr tree_cells
  }
}
set handle [open $out.info w]
puts $handle "database $database"
puts $handle "stage $stage"
puts $handle "clock_tree_cells $tree_cells"
close $handle
puts "wrote $out.v, $out.spef; $tree_cells tree cells on $clock_port"
