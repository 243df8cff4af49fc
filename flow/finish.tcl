# Fill and the final database

source flow/common.tcl
source flow/$::env(LEVEL).tcl
source flow/closing.tcl
source flow/report.tcl
source flow/stage_reports.tcl
set out build/$design
set_thread_count $threads
read_db $out/5_3_eco.odb
read_views {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]

# Fill every gap in the rows, in every flavour, since a filler beside an
# SLVT cell must carry its implant (DPL-0050 with the LVT fillers alone)
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells

# Connect the supply pins of the cells held from repair as well. The
# command skips a cell marked do-not-touch (ODB-0383), and the top's trunk
# holds its clock buffers before the tree's global_connect, so the ninth
# pass's sign-off found 1,578 supply pins of them on no net.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "finish: [llength $held] held cells connected to the supplies"
check_placement -verbose

# Write the database and its netlist, which a session of its own extracts
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $out/6_final.v

puts "finish: wrote $out/6_final.odb"
