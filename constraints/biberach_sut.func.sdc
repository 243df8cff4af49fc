# Top level, functional mode

# Clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
foreach port {0 1 2 3} {
  create_clock -name clk_tx$port -period 941.176 [get_ports clk_tx$port]
  create_clock -name clk_rx$port -period 941.082 [get_ports clk_rx$port]
}

# Each partition passes its clk_tx straight out to the read side of its
# queue macros, so the forwarded clock is generated on the partition's pin
foreach port {0 1 2 3} {
  create_generated_clock -name clk_tx_queue$port -source [get_ports clk_tx$port] -divide_by 1 [get_pins u_port$port/clk_tx_queue]
}

# Uncertainty and propagation
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shifting and test mode off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Fabric ingress
set fab_arrival [tester_reference clk_fab]
set fabric_inputs [get_ports {fab_tdata[*] fab_tuser[*] fab_tvalid}]
set_input_delay {*}$fab_arrival -max 400 $fabric_inputs
set_input_delay {*}$fab_arrival -min 0 $fabric_inputs
set fabric_outputs [get_ports {fab_tready fab_credit[*] fab_destination_credit[*]}]
set_output_delay {*}$fab_arrival -max 450 $fabric_outputs
set_output_delay {*}$fab_arrival -min 0 $fabric_outputs

# MAC transmit and receive of each port. Their registers sit inside the
# partition, which the top level sees only through its timing view, so the
# mean arrival that the budgets count from is the partition's own, written
# with its views for each corner. The MAC side is a virtual clock of the
# port clock that arrives with that latency. A session with several corners
# takes the slow one: the fast corner's hold then rests on the partition's
# own closure against the same budgets. The flow's early stages point
# PARTITION_ARRIVAL at the arrival of the partition's global-route views.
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
foreach port {0 1 2 3} {
  create_clock -name clk_tx${port}_mac -period 941.176
  set_clock_latency -source [dict get $partition_arrival $arrival_corner clk_tx] [get_clocks clk_tx${port}_mac]
  set_clock_uncertainty -setup 30 [get_clocks clk_tx${port}_mac]
  set_clock_uncertainty -hold 8 [get_clocks clk_tx${port}_mac]
  set_input_delay -clock clk_tx${port}_mac -max 420 [get_ports mac_tx${port}_ready]
  set_input_delay -clock clk_tx${port}_mac -min 0 [get_ports mac_tx${port}_ready]
  set mac_tx_outputs [get_ports "mac_tx${port}_data\[*\] mac_tx${port}_valid mac_tx${port}_first mac_tx${port}_last mac_tx${port}_empty\[*\]"]
  set_output_delay -clock clk_tx${port}_mac -max 420 $mac_tx_outputs
  set_output_delay -clock clk_tx${port}_mac -min 0 $mac_tx_outputs
  create_clock -name clk_rx${port}_mac -period 941.082
  set_clock_latency -source [dict get $partition_arrival $arrival_corner clk_rx] [get_clocks clk_rx${port}_mac]
  set_clock_uncertainty -setup 30 [get_clocks clk_rx${port}_mac]
  set_clock_uncertainty -hold 8 [get_clocks clk_rx${port}_mac]
  set mac_rx_inputs [get_ports "mac_rx${port}_data\[*\] mac_rx${port}_valid mac_rx${port}_first mac_rx${port}_last mac_rx${port}_empty\[*\] mac_rx${port}_error"]
  set_input_delay -clock clk_rx${port}_mac -max 420 $mac_rx_inputs
  set_input_delay -clock clk_rx${port}_mac -min 0 $mac_rx_inputs
}

# Receive transport of each port
foreach port {0 1 2 3} {
  set credit_inputs [get_ports "rxt${port}_credit_valid rxt${port}_credit_class\[*\]"]
  set_input_delay {*}$fab_arrival -max 500 $credit_inputs
  set_input_delay {*}$fab_arrival -min 0 $credit_inputs
  set rxt_outputs [get_ports "rxt${port}_data\[*\] rxt${port}_valid rxt${port}_last rxt${port}_class\[*\] rxt${port}_source\[*\]"]
  set_output_delay {*}$fab_arrival -max 500 $rxt_outputs
  set_output_delay {*}$fab_arrival -min 0 $rxt_outputs
}

# The register port is a four-phase handshake with no clock. reg_req goes
# through a synchronizer and the other inputs are held while it is high, so
# bound each pin within one clk_fab period and skip hold.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 800 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs
set_max_delay 800 -ignore_clock_latency -to [get_ports {reg_ack reg_rdata[*]}]
set_false_path -hold -to [get_ports {reg_ack reg_rdata[*]}]

# The reset pins assert asynchronously and each domain releases through its
# own synchronizer, so bound them like a crossing
set reset_inputs [get_ports {rst_fab_n rst_tx*_n rst_rx*_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan pins only reach the scan multiplexers, which scan_en holds off here,
# so bound them like static inputs. Each scan output comes from a partition's
# last flop, whose clock insertion is part of the view's arc, and crosses
# the die to the west edge, so it gets one and a half clk_fab periods.
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1500 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# The only paths from clk_fab into the port clocks at this level are the
# scan hops into the partitions, through lockup latches, which scan_en holds
# off here. Bound them at the partition pins like the crossings inside.
set_max_delay 800 -ignore_clock_latency -to [get_pins {u_port*/scan_in[*]}]
set_false_path -hold -to [get_pins {u_port*/scan_in[*]}]
