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

# Every pin is driven and sampled by the tester on the scan clock, the MAC
# pins too. Their registers sit inside the partitions, where the port clocks
# arrive after the top's mean register clock (by 24 ps for clk_tx and 54 ps
# for clk_rx at SS), so the MAC inputs may take hold buffers at the top.
set scan_arrival [tester_reference clk_scan]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set_input_delay {*}$scan_arrival -max 2000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 2000 $data_outputs
set_output_delay {*}$scan_arrival -min 0 $data_outputs
