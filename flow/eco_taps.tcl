source flow/settings.tcl
source scripts/views.tcl
set_thread_count $thread_count

set base [env_or XTC_ECO_BASE build/flow]
set out_dir [env_or XTC_ECO_OUT build/eco]

# the base layout at the slow corner, as at sign-off
foreach library [view_libraries slow] {
  read_liberty $library
}
read_db $base/final.odb
read_spef $base/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# setup slack at the driver of each candidate tap
set candidates [open $out_dir/tap_candidates.tsv]
set slacks [open $out_dir/tap_slack.tsv w]
set count 0
while {[gets $candidates line] >= 0} {
  lassign [split $line \t] kind lane sample function polarity net instance pin
  set driver [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/$pin]
  if {$driver eq ""} {
    error "eco taps: $instance/$pin not found"
  }
  puts $slacks "$net [get_property $driver slack_max]"
  incr count
}
close $candidates
close $slacks
if {$count == 0} {
  error "eco taps: no candidate read"
}
puts "eco taps: slack of $count candidates"
