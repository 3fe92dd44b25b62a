# Flat session of the top with its eight tiles, for one mode and one corner
# sourced by flat_timing.tcl and clock_levels.tcl with VIEWS (folder of NAME.v, NAME.spef, NAME.info)
# MODE (func or shift) and CORNER (SS or FF)

set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_flavors {L SL R}

foreach name {gtr_tile gtr_top} {
  if {![file exists $views/$name.info]} {
    error "no views of $name in $views"
  }
  set handle [open $views/$name.info]
  foreach line [split [string trim [read $handle]] \n] {
    dict set view_info $name [lindex $line 0] [lindex $line 1]
  }
  close $handle
}
set stage [dict get $view_info gtr_top stage]
if {[dict get $view_info gtr_tile stage] ne $stage} {
  error "the levels' views come from different stages"
}
set tree_built [expr {[dict get $view_info gtr_tile clock_tree_cells] > 0 &&
  [dict get $view_info gtr_top clock_tree_cells] > 0}]

# Libraries of the corner
suppress_msg 1212 1111
foreach flavor $vt_flavors {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${date}.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Both netlists, linked through the eight tile copies
read_verilog $views/gtr_tile.v
read_verilog $views/gtr_top.v
link_design gtr_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gtr_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tile instances, not 8"
}

# Parasitics: the top's own nets, then one copy of the tile's for each instance.
# PLANT=drop_spef leaves the last copy unannotated, to see the check fail.
read_spef $views/gtr_top.spef
foreach tile $tiles {
  if {[info exists ::env(PLANT)] && $::env(PLANT) eq "drop_spef" && $tile eq [lindex $tiles end]} {
    puts "planted: no parasitics for $tile"
    continue
  }
  read_spef -path $tile $views/gtr_tile.spef
}

# The mode's own constraints, with clocks propagated once a tree is built
set ::clock_tree_built $tree_built
read_sdc constraints/gtr_top/$mode.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat session: $stage views, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] instances,\
  [expr {$tree_built ? "propagated clocks" : "ideal clocks (no tree yet)"}]"
