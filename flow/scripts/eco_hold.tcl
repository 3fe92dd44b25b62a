# Second timing round of the top on the first round's routed database: hold repair on the
# parasitics of that round's routing, then legalization of the new cells and a detailed route
# of every net

source flow/scripts/common.tcl
source flow/$design/eco.tcl
set ::clock_tree_built 1
set input_dir $build_dir/eco
set eco_dir $build_dir/eco2
set report_dir $eco_dir/reports
file mkdir $report_dir

load_stage $input_dir/6_final.odb $repair_corners $input_dir
report_stage eco2_before

# Cells as they stand, to find what the round touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Hold from the core clock's input ports is repaired against a port reference 15 ps earlier. The
# flat check across both levels takes the reference from the mean clock arrival of every
# register, the tiles' included, and in release 1.2's first layout that sat 7.6 ps earlier at FF
# than the top's own: det7_ready to det7_valid_reg held +3.1 ps at the top and -4.6 ps flat.
set port_hold_offset_ps 15
set core_ports [get_ports {smp* det*_ready}]
set core_reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
if {$core_reference eq ""} {
  error "no port reference of clk from the SDC"
}
set_input_delay -clock clk -reference_pin $core_reference -min -$port_hold_offset_ps $core_ports
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
set_input_delay -clock clk -reference_pin $core_reference -min 0 $core_ports

# Only new and resized cells move in legalization. They keep two sites from every other cell while
# they are placed, because a new cell that abuts an existing one can leave that cell's pin without
# an access point for the router (DRT-1231).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
set padded [lmap inst $touched {sta::find_instance [$inst getName]}]
set_placement_padding -instances $padded -left 2 -right 2
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $touched] cells added or changed"

# Wires of every net on a touched cell go, so that the router connects them again.
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco2_congestion.rpt
# Every other net is detail-routed again from its kept guide as well: an incremental route of the
# touched nets alone stopped on DRT-1231 at an untouched pin whose access the kept wires blocked.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -droute_end_iter $detailed_route_iterations \
  -verbose 1
set fillers {}
foreach cell $fill_cells {
  foreach flavor $vt_flavors {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavor]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/eco2_route_drc.rpt]]]
puts "router violations: $violations"

estimate_parasitics -placement
report_stage eco2
write_db $eco_dir/eco.odb
