# Top level, scan shift mode

# Clocks
set clock_ports [get_ports {clk_fab clk_tx? clk_rx?}]
create_clock -name clk_scan -period 10000 $clock_ports

# Each partition passes its clk_tx straight out to the read side of its
# queue macros, so the forwarded clock is generated on the partition's pin
foreach port {0 1 2 3} {
  create_generated_clock -name clk_scan_queue$port -source [get_ports clk_tx$port] -master_clock clk_scan -divide_by 1 [get_pins u_port$port/clk_tx_queue]
}

# Uncertainty and propagation
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift with the clock gates open and the resets taken from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Each partition ties these outputs low, and its timing view gives them no
# arc, so state their value here
set_case_analysis 0 [get_pins {u_port*/mac_tx_empty[0] u_port*/mac_tx_empty[1] u_port*/queue_free_destination[3] u_port*/queue_free_destination[4]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
source constraints/tester_reference.tcl

# MAC pins of each port. Their registers sit inside the partition, so the
# tester's edge for them is a virtual scan clock that arrives with the
# partition's mean clk_tx or clk_rx latency, as in the functional mode.
# Counted from the top's own registers, which the clk_fab trunk clocks about
# 250 ps later, the MAC transmit outputs missed hold by 121.8 ps at SS on
# nets that lead straight to the pins and take no buffer.
if {[info exists ::env(PARTITION_ARRIVAL)]} {
  source $::env(PARTITION_ARRIVAL)
} else {
  source constraints/sut_port_arrival.tcl
}
if {[info exists ::env(SIGNOFF_CORNER)]} {
  if {![regexp {SS|TT|FF} [string toupper $::env(SIGNOFF_CORNER)] arrival_corner]} {
    error "no partition arrival for corner $::env(SIGNOFF_CORNER)"
  }
} else {
  set arrival_corner SS
}
set mac_ports [dict create]
foreach port {0 1 2 3} {
  foreach side {tx rx} {
    create_clock -name clk_scan_${side}${port}_mac -period 10000
    set_clock_latency -source [dict get $partition_arrival $arrival_corner clk_$side] [get_clocks clk_scan_${side}${port}_mac]
    set_clock_uncertainty -setup 30 [get_clocks clk_scan_${side}${port}_mac]
    set_clock_uncertainty -hold 8 [get_clocks clk_scan_${side}${port}_mac]
  }
  set_input_delay -clock clk_scan_tx${port}_mac -max 2000 [get_ports mac_tx${port}_ready]
  set_input_delay -clock clk_scan_tx${port}_mac -min 0 [get_ports mac_tx${port}_ready]
  set mac_tx_outputs [get_ports "mac_tx${port}_data\[*\] mac_tx${port}_valid mac_tx${port}_first mac_tx${port}_last mac_tx${port}_empty\[*\]"]
  set_output_delay -clock clk_scan_tx${port}_mac -max 2000 $mac_tx_outputs
  set_output_delay -clock clk_scan_tx${port}_mac -min 0 $mac_tx_outputs
  set mac_rx_inputs [get_ports "mac_rx${port}_data\[*\] mac_rx${port}_valid mac_rx${port}_first mac_rx${port}_last mac_rx${port}_empty\[*\] mac_rx${port}_error"]
  set_input_delay -clock clk_scan_rx${port}_mac -max 2000 $mac_rx_inputs
  set_input_delay -clock clk_scan_rx${port}_mac -min 0 $mac_rx_inputs
  foreach mac_port [concat [get_ports mac_tx${port}_ready] $mac_tx_outputs $mac_rx_inputs] {
    dict set mac_ports [get_full_name $mac_port] 1
  }
}

# Every other pin is driven and sampled by the tester on the scan clock
set scan_arrival [tester_reference clk_scan]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {scan_en test_mode} && ![dict exists $mac_ports $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![dict exists $mac_ports [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set_input_delay {*}$scan_arrival -max 2000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 2000 $data_outputs
set_output_delay {*}$scan_arrival -min 0 $data_outputs
