# Top level settings

# Design and views. Each partition is placed from its abstract and timing
# views. The flow places and routes the top on the views of the partition's
# global route, so that both levels route at once, and times the ECO, the
# reports and the sign-off on the final views.
set design biberach_sut
set blackboxes {sut_port}
set blocks {sut_port}
set partition_views build/sut_port
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef $partition_views/sut_port.lef]
set macro_libs {}
foreach corner {SS TT FF} {
  dict set macro_libs $corner [list $platform/lib/NLDM/fakeregfile_128x64.lib $partition_views/sut_port_$corner.lib]
}
set sdc_func constraints/biberach_sut.func.sdc
set sdc_shift constraints/biberach_sut.shift.sdc

# Synthesis. The partition's RTL is read for its ports, and its replay
# macros must be known for that.
set synth_period_ps 1000
set synth_macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram_256x128.lib]
set linear_modules {sut_crc32}

# Floorplan. Port buffers, ties, the tree and repair add about repair_growth
# to the cell area. The fourth pass sized the core with 1.10, and its cells
# had grown by 33% at global routing, which left 52.8% against 52%. The
# partitions and the queue macros are most of the core, so the growth is
# counted high enough to leave the final count under 52%.
set utilization 0.52
set repair_growth 1.50
set height_per_width 0.5
set core_margin 2.16
set macro_halo 2.0
set channel_width 10.8
set top_layer M7
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M3 M5}

# Pin plan of the fixed pins, as in the partition settings. Each port's pins
# are added once its partition is placed.
set pin_plan {
  {left 0.05 0.80 {reg_* scan_* test_mode rst_fab_n}}
  {left 0.90 0.98 {clk_fab}}
}

# Power grid. M7 straps can be no wider than 0.544 um, so the top's drop
# is cut by their pitch. Fed at the package bumps, the sixth pass's grid of
# 10.8 um on M7 dropped 8.94% at SS, most of it at the queue macros and
# their writers, and 6.68% with each strap fed along its run under the pad.
# On that layout an M7 pitch of 5.4 um read 4.63% and one of 2.7 um 3.53%,
# the worst then at the queue macros, which a 5.4 um M5 pitch crosses with
# one or two straps. M7 carries about 2% of the top's signal wiring.
#
# The ninth pass read 3.15% on VDD, worst at the partitions and 2.3% at the
# queue macros. Most of it was lateral, on M6: with M6 at half its
# resistance the drop read 2.03%, with M7 at 0.6 of its own 2.91%. So the
# top's M6 straps take the widest width the kit allows, and M5 straps, which
# feed the queue macros, almost double theirs.
set grid_layers {M5 M6 M7}
set grid_pin_layer M7
set grid_pitches {M5 2.7 M6 5.4 M7 2.7}
set grid_widths {M5 0.216 M6 0.544}

# Repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the rule
# against fractional drives bars with every other xp cell. Each fabric input
# needs about 70 ps of hold at SS against the mean clock arrival, one HB4xp67
# where the second pass used chains of three BUFx2, and those chains were 7,592
# of the 9,974 hold buffers, packed into the crossbar under the fabric pins.
# Synthesis keeps the rule, so the delay cells stay out of mapping.
if {[info commands ::ord::get_db] ne ""} {
  set fractional {}
  foreach lef $cell_lefs {
    set handle [open $lef]
    foreach {line name} [regexp -all -inline -line {^MACRO (\S*xp\S*)$} [read $handle]] {
      if {![string match HB* $name]} {
        lappend fractional $name
      }
    }
    close $handle
  }
  set dont_use [concat [lsearch -all -inline -exact -not $dont_use {*xp*_ASAP7*}] $fractional]
}

# Placement and scan. The top's flops run ahead of each partition chain.
# The crossbar packs to the target density under the fabric pins, and its
# and-or trees carry many pins per cell. At 0.60 that block held 48.5% cell
# area after the tree and global routing did not converge there. A global
# route of ten congestion iterations on the placement read 4,650 of overflow
# at 0.60 and 3,391 at 0.45.
set placement_density 0.45
set scan_chains 8
set scan_tail partition
set clock_order {clk_fab}
set synchronizer_patterns {*sync*}
set queue_macro_pattern {u_queue_ram*}
set output_register_pattern {fab_*credit*}

# Clock tree. The builder puts the partitions and the clock gates on one
# macro tree. Clustered in fours up to 437 um across, its default, that tree
# had 89 leaves five levels deep, and 86 delay buffers were needed to match
# it. Clusters of ten within 50 um give 39 leaves four levels deep, 50 delay
# buffers, and a latest register 39 ps earlier at SS.
set clock_macro_cluster_size 10
set clock_macro_cluster_diameter 50

# Clock trunk of clk_fab: a line from the pin to the middle of the
# partition row, an H to one branch point above each partition pin, and from
# there lines of one length to that pin and to the register taps and queue
# group of its column. BUFx12f reached the pins 16 ps sooner at SS than
# BUFx16f, and steps of up to 130 um were the fastest. Each clock gate is
# split to 12 registers and sized to drive them without a tree of its own,
# which keeps a tap's tree near the partition's own latency. With 16, an
# ICGx5 drove up to 33 fF on routed wires, and its registers' clock slew at
# TT reached 70.4 ps against the 60 ps limit.
set clock_trunk {
  port clk_fab
  buffer BUFx12f_ASAP7_75t_L
  spacing 130
  leaf_length 50
  tap_registers 1200
  tap_span 90
  column_drivers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  gate ICGx5_ASAP7_75t_L
  gate_fanout 12
  gate_span 20
  queue_drivers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  queue_control BUFx8_ASAP7_75t_L
  queue_delay BUFx4_ASAP7_75t_L
  queue_lead {25 30}
}

# Pad the trunk's early leaves and the early branches below its taps up to
# the arrival of 95% of the registers, at most the partitions' arrival, with
# each partition pin held to 378 ps. A BUFx4 pad adds 24 to 28 ps at SS into
# a small load, but 37 to 41 ps ahead of a BUFx16f tree root, and a step of
# 26 put the queue writers on one tap 38 ps past the target. A step of 40
# stays under the target, and the later passes fill what it leaves.
set clock_pad {clk_fab 0.95 378 BUFx4_ASAP7_75t_L 40 6}
