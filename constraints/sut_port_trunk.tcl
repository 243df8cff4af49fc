# Port partition, clk_fab trunk arrival

# Earliest and latest arrival of clk_fab at the partitions' pins from the top
# level's trunk, in ps at each corner, without derates, as the top's
# clock-tree check measured them on its routed database of the fourteenth
# pass (u_port3 earliest, u_port1 latest). The plan's trunk budget is 380 ps.
set clock_trunk_range {SS {352.9 371.6} TT {277.1 293.7} FF {234.7 250.0}}

# Their mean, which the port clocks' delay lines aim at
set clock_trunk_arrival {}
dict for {corner range} $clock_trunk_range {
  dict set clock_trunk_arrival $corner [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# The trunk reaches the partition as a source latency, which the block's
# timing derates leave alone, so the earliest arrival carries their 5% as the
# early value and the latest as the late value.
set clock_trunk_ocv 0.05
