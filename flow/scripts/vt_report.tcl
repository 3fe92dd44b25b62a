# Vt mix, leakage and timing of one closed database, for the Vt-recovery report
# VT_DATABASE_DIR holds 6_final.odb and its SPEF; the top also needs TILE_VIEW_DIR, the folder of
# the Liberty views of the tile that it holds.

source flow/scripts/common.tcl
set database_dir $::env(VT_DATABASE_DIR)
set figures_dir $::env(VT_FIGURES_DIR)
file mkdir $figures_dir
set corners {SS TT FF}
set sdc_mode constraints/$design/func.sdc

# Inputs
set database $database_dir/6_final.odb
set inputs [list $database $sdc_mode]
foreach corner $corners {
  lappend inputs $database_dir/6_final_$corner.spef
}
if {[dict exists $macro_views gtr_tile]} {
  set tile_views $::env(TILE_VIEW_DIR)
  dict set macro_views gtr_tile lib $tile_views/gtr_tile_CORNER.lib
}
foreach name [dict keys $macro_views] {
  foreach corner $corners {
    lappend inputs [string map [list CORNER $corner] [dict get $macro_views $name lib]]
  }
}
foreach file [lsort -unique $inputs] {
  if {![file isfile $file]} {
    error "missing $file"
  }
}

# Parasitics come before the constraints, as in the final stage and sign-off, so that the port
# budgets refer to the register nearest the mean clock arrival on the extracted layout.
read_db $database
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $database_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc_mode
set_propagated_clock [all_clocks]

# Every driver must have parasitics; a SPEF of another database leaves some without.
# A driver whose net has no load has no parasitics to annotate, and is only listed.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
foreach kind {unannotated {partially unannotated}} {
  if {![regexp "Found (\[0-9\]+) $kind drivers" $annotation -> count]} {
    error "report_parasitic_annotation printed no count of $kind drivers"
  }
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 0} {
    error "unannotated driver $name not found"
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
  if {[llength $loads] > 0} {
    incr loaded
  } else {
    puts "note: $name drives no load"
  }
}
if {$loaded > 0} {
  error "$loaded drivers with loads but without parasitics in $database_dir"
}

# Vt mix, counted as the recovery ECO counts: fill, taps and decaps left out
set counts [dict create SL 0 L 0 R 0 other 0]
set macros {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
  if {[dict exists $macro_views $master]} {
    dict lappend macros $master $inst
  }
}

# Leakage at TT, whole and by macro kind
report_power -scene TT -digits 6 -format json > $figures_dir/power.json
dict for {master insts} $macros {
  report_power -scene TT -digits 6 -format json -instances $insts > $figures_dir/power_$master.json
}

set handle [open $figures_dir/figures.txt.tmp w]
puts $handle "design $design"
puts $handle "database $database"
puts $handle "database_sha256 [lindex [exec sha256sum $database] 0]"
puts $handle "constraints $sdc_mode"
if {[info exists tile_views]} {
  puts $handle "tile_views $tile_views"
}
dict for {flavor count} $counts {
  puts $handle "cells_$flavor $count"
}
dict for {master insts} $macros {
  puts $handle "instances_$master [llength $insts]"
}

# Worst slack at the slow and fast corners; a level with no timed path stops here.
foreach corner {SS FF} {
  foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack -$side -corner $corner]
    if {abs($slack) > 1e6} {
      error "no $check path at $corner"
    }
    puts $handle "${check}_${corner}_ps [format %.2f $slack]"
  }
}
close $handle
file rename -force $figures_dir/figures.txt.tmp $figures_dir/figures.txt
puts [exec cat $figures_dir/figures.txt]
