# Power grid

source flow/common.tcl
source flow/$::env(LEVEL).tcl
set out build/$design
set_thread_count $threads
read_db $out/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps up to the pin layer, at the level's pitches
if {![info exists grid_pitches]} {
  set grid_pitches {M5 5.4 M6 5.4 M7 10.8}
}
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {![info exists grid_widths]} {
  set grid_widths {M5 0.12 M6 0.288}
}
add_pdn_stripe -grid core -layer M5 -width [dict get $grid_widths M5] -spacing 0.072 -pitch [dict get $grid_pitches M5] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [dict get $grid_widths M6] -spacing 0.096 -pitch [dict get $grid_pitches M6] -offset 0.513
if {"M7" in $grid_layers} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch [dict get $grid_pitches M7] -offset 1.0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {"M7" in $grid_layers} {
  # Space the cuts of these vias apart, since the default arrays break the
  # V6 spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Kit macros, whose supply pins are M4 bars
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $blocks && $master ni $memories} {
    lappend memories $master
  }
}
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memories \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memory -layers {M4 M5}

# Hardened partitions, whose supply pins are M6 straps
if {[llength $blocks]} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $blocks \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
puts "pdn: wrote $out/3_pdn.odb"
