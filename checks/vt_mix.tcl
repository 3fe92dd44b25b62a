# Vt mix of one level's own cells
# openroad -exit checks/vt_mix.tcl with DATABASE, RECOVERY (1 after the recovery ECO) and, to
# see it fail, PLANT=slvt_heavy (counts every LVT cell as SLVT)

set database $::env(DATABASE)
set recovery [expr {[info exists ::env(RECOVERY)] && $::env(RECOVERY) eq "1"}]
set plant [expr {[info exists ::env(PLANT)] ? $::env(PLANT) : ""}]
if {$plant ni {"" slvt_heavy}} {
  error "unknown plant $plant"
}
read_db $database

# Logic cells only: macros and physical cells (taps, fill, decap) have no Vt choice.
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
    puts "FAIL vt_mix: [$inst getName] has no Vt flavor ([$master getName])"
    exit 1
  }
  if {$plant eq "slvt_heavy" && $flavor eq "L"} {
    set flavor SL
  }
  dict incr counts $flavor
  incr cells
}
if {$cells == 0} {
  puts "FAIL vt_mix: no logic cells in $database"
  exit 1
}
if {$plant ne ""} {
  puts "planted: $plant"
}

set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set lvt [expr {100.0 * [dict get $counts L] / $cells}]
set rvt [expr {100.0 * [dict get $counts R] / $cells}]
set figures [format "%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells $slvt $lvt $rvt]
set misses {}
if {$slvt > 35.0} {
  lappend misses "SLVT over 35%"
}
if {$recovery && $rvt < 32.0} {
  lappend misses "RVT under 32%"
}
if {[llength $misses]} {
  puts "FAIL vt_mix: $database, $figures: [join $misses {, }]"
  exit 1
}
puts "PASS vt_mix: $database, $figures[expr {$recovery ? ", recovery limits" : ""}]"
