# Port partition settings

# Design and views
set design sut_port
set blackboxes {}
set blocks {}
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set macro_libs [dict create \
  SS $platform/lib/NLDM/fakeram_256x128.lib \
  TT $platform/lib/NLDM/fakeram_256x128.lib \
  FF $platform/lib/NLDM/fakeram_256x128.lib]
set sdc_func constraints/sut_port.func.sdc
set sdc_shift constraints/sut_port.shift.sdc

# Synthesis
set synth_period_ps 941
set synth_macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]
set linear_modules {sut_crc32}

# Floorplan. Port buffers, the tree, repair and the hold ECO add about
# repair_growth to the cell area. At 1.03 the fourth pass's final database
# stood at 60.2% against the 58% planned: its cells had grown by 8%. With
# the trunk's derate in the shift constraints the cells had grown by 9.1%
# at global routing (57.9%), before the ECO's hold buffers.
set utilization 0.58
set repair_growth 1.12

# The outline is fixed at the one that these settings gave on the RTL of the
# eleventh pass (10,291.9 um2 of cells), so that the top's floorplan and the
# partition's pins do not move with a small RTL change.
set core_outline {111.240 222.480}
set height_per_width 2.0
set core_margin 2.16
set macro_halo 2.0
set top_layer M6
set horizontal_pin_layers {M4}
set vertical_pin_layers {M3 M5}

# Pin plan: edge, span as fractions of the edge from its west or south end, ports
set pin_plan {
  {bottom 0.02 0.48 {mac_tx_* clk_tx rst_tx_n}}
  {bottom 0.52 0.98 {mac_rx_* clk_rx rst_rx_n}}
  {top 0.02 0.52 {queue_rd_* clk_tx_queue}}
  {top 0.52 0.66 {queue_append_* queue_free_* queue_ready cfg_* clk_fab rst_fab_n scan_* test_mode}}
  {top 0.66 0.98 {rxt_*}}
}

# Power grid
set grid_layers {M5 M6}
set grid_pin_layer M6

# Placement and scan
set placement_density 0.66
set scan_chains 2
set scan_tail port
set clock_order {clk_tx clk_fab clk_rx}
set synchronizer_patterns {*sync*}

# Clock trees. In scan shift the top level brings clk_fab through its trunk
# and clk_tx and clk_rx straight from its pins, so each of these gets a line
# of buffers at its port that brings its registers level with clk_fab's.
source constraints/sut_port_trunk.tcl
set clock_delay_reference clk_fab
set clock_delay_ports {clk_tx clk_rx}
set clock_delay_cell BUFx4_ASAP7_75t_L
