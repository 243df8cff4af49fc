# Hold repair in scan shift mode after the tree
#
# The tree step repairs with the functional SDC, where the crossings between
# clock domains are not timed. In shift the three clocks are one, so the
# paths into the crossings' first stages get hold checks there. The fifth
# pass left them to the hold ECO on the routed partition (463 endpoints,
# -102.3 ps at SS, 666 delay cells), whose route then stopped. They are
# repaired here, in a session of their own with the shift SDC, ahead of
# global routing.

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/closing.tcl
source flow/stage_reports.tcl
set out build/$design
set corners $::env(CORNERS)
set session shift_[join $corners _]
set_thread_count $threads
read_db $out/5_cts.odb

# With one corner loaded, the top's SDC takes that corner's partition arrival
# for the MAC clocks, as the sign-off does
if {[llength $corners] == 1} {
  set ::env(SIGNOFF_CORNER) $corners
}
read_views $corners
set ::clock_tree_built 1
read_sdc $sdc_shift
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$top_layer -clock $clock_min_layer-$top_layer
set_wire_rc -clock -layer $clock_wire_layer

# Repair hold with the tree step's margin
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $out/reports/cts_${session}_before.txt
repair_timing -hold -hold_margin $hold_margin -max_utilization 90 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# Report and write
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $out/reports/cts_${session}_after.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/cts_${session}_paths.txt
puts "cts: shift hold [string trim [exec cat $out/reports/cts_${session}_before.txt]] before, [string trim [exec cat $out/reports/cts_${session}_after.txt]] after"
write_db $out/5_cts.odb
puts "cts: shift hold repaired, wrote $out/5_cts.odb"
