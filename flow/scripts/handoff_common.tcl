# Shared set-up of the hand-off sessions: the level (DESIGN), its database folder (HANDOFF_SOURCE)
# and the folder of its views (HANDOFF_OUT)

source flow/scripts/common.tcl
set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# A warning from the SPEF reader means a net or pin that the database lacks, so parasitics from
# another database stop the session.
proc read_parasitics {args} {
  utl::teeStringBegin
  set failed [catch {read_spef {*}$args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output line]} {
    error "read_spef: $line"
  }
}

proc rename_into_place {path} {
  file rename -force $path.tmp $path
}
