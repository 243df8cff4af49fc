# Port partition, functional mode

# Clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
create_clock -name clk_tx -period 941.176 [get_ports clk_tx]
create_clock -name clk_rx -period 941.082 [get_ports clk_rx]

# The timing model for the top level keeps clk_tx_queue a plain output timed
# from clk_tx, since the model writer turns a clock generated on an output
# into an arc from that output to itself
if {[info exists ::abstract_view]} {
  set queue_clock clk_tx
  set_output_delay -clock clk_tx 0 [get_ports clk_tx_queue]
} else {
  set queue_clock clk_tx_queue
  create_generated_clock -name clk_tx_queue -source [get_ports clk_tx] -divide_by 1 [get_ports clk_tx_queue]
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

# Drivers and loads
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# MAC transmit
set tx_arrival [at_mean_arrival clk_tx]
set_input_delay {*}$tx_arrival -max 530 [get_ports mac_tx_ready]
set_input_delay {*}$tx_arrival -min 0 [get_ports mac_tx_ready]
set mac_tx_outputs [get_ports {mac_tx_data[*] mac_tx_valid mac_tx_first mac_tx_last mac_tx_empty[*]}]
set_output_delay {*}$tx_arrival -max 560 $mac_tx_outputs
set_output_delay {*}$tx_arrival -min 0 $mac_tx_outputs

# Queue read, against the forwarded clock at its pin
set queue_requests [get_ports {queue_rd_en queue_rd_addr[*]}]
set_output_delay -clock $queue_clock -max 110 $queue_requests
set_output_delay -clock $queue_clock -min -60 $queue_requests
set_input_delay -clock $queue_clock -max 260 [get_ports {queue_rd_data[*]}]
set_input_delay -clock $queue_clock -min 190 [get_ports {queue_rd_data[*]}]

# MAC receive
set rx_arrival [at_mean_arrival clk_rx]
set mac_rx_inputs [get_ports {mac_rx_data[*] mac_rx_valid mac_rx_first mac_rx_last mac_rx_empty[*] mac_rx_error}]
set_input_delay {*}$rx_arrival -max 530 $mac_rx_inputs
set_input_delay {*}$rx_arrival -min 0 $mac_rx_inputs

# Receive transport
set fab_arrival [at_mean_arrival clk_fab]
set credit_inputs [get_ports {rxt_credit_valid rxt_credit_class[*]}]
set_input_delay {*}$fab_arrival -max 640 $credit_inputs
set_input_delay {*}$fab_arrival -min 0 $credit_inputs
set rxt_outputs [get_ports {rxt_data[*] rxt_valid rxt_last rxt_class[*] rxt_source[*]}]
set_output_delay {*}$fab_arrival -max 620 $rxt_outputs
set_output_delay {*}$fab_arrival -min 0 $rxt_outputs

# Queue messages and registers
set append_inputs [get_ports {queue_append_*}]
set_input_delay {*}$fab_arrival -max 300 $append_inputs
set_input_delay {*}$fab_arrival -min 0 $append_inputs
set register_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$fab_arrival -max 650 $register_inputs
set_input_delay {*}$fab_arrival -min 0 $register_inputs
set message_outputs [get_ports {queue_free_* cfg_rdata[*]}]
set_output_delay {*}$fab_arrival -max 400 $message_outputs
set_output_delay {*}$fab_arrival -min 0 $message_outputs
set_output_delay {*}$fab_arrival -max 600 [get_ports queue_ready]
set_output_delay {*}$fab_arrival -min 0 [get_ports queue_ready]

# The reset pins assert asynchronously and each domain releases through its
# own synchronizer, so bound them like a crossing
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_fab_n rst_tx_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_fab_n rst_tx_n rst_rx_n}]

# Scan pins only reach the scan multiplexers, which scan_en holds off here,
# so bound them like static inputs
set_max_delay 800 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 800 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Clock-domain crossings pass only through synchronizers, Gray-coded FIFO
# pointers and held registers under a toggle handshake. Bound each within one
# period of the fastest clock, and skip hold, which the schemes make safe.
foreach launch {clk_fab clk_tx clk_rx} {
  foreach capture {clk_fab clk_tx clk_rx} {
    if {$launch ne $capture} {
      set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
