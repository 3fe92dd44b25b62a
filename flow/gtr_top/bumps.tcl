# gtr_top bump array and the feed points that sign-off takes as power.sources
# openroad -exit flow/gtr_top/bumps.tcl with DATABASE set to a database with the power grid

# Bumps stand in four columns: over the middle of each tile column and over each SRAM stack. Rows
# are 20 um apart from 20 um up, and the rails alternate along a column and between neighbouring
# columns, so each rail has a bump every 40 um in each column and every SRAM has both rails over it.
set row_pitch_um 20.0
set pad_um 16.0

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

set columns {}
foreach master {gtr_tile fakeram_256x64} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    dict set columns [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] 1
  }
}
set columns [lsort -real [dict keys $columns]]

# M9 straps of each supply net, as {x_low x_high}
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
}

# One feed point on each strap of the bump's rail that runs under its pad
set sources {VDD {} VSS {}}
set column_index 0
foreach x $columns {
  set row_index 0
  for {set y $row_pitch_um} {$y < $die_height - $row_pitch_um / 2} {set y [expr {$y + $row_pitch_um}]} {
    set net [expr {($row_index + $column_index) % 2 ? "VSS" : "VDD"}]
    foreach strap [lsort -unique [dict get $straps $net]] {
      lassign $strap low high
      set middle [expr {($low + $high) / 2}]
      if {abs($middle - $x) <= $pad_um / 2} {
        dict lappend sources $net [format {["M9", %.2f, %.2f]} $middle $y]
      }
    }
    incr row_index
  }
  incr column_index
}

puts "bump columns at x = [join $columns {, }] um, rows every $row_pitch_um um"
foreach net {VDD VSS} {
  puts "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
