# Kit and corners

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads 4

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Return the standard-cell Liberty files of one corner, in the given flavours
proc cell_libs {corner {flavours {L R SL}}} {
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]]
      lappend files [lindex $matches 0]
    }
  }
  return $files
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *DC_ASAP7*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Routing and grid layers of a level are set in its own settings
set signal_min_layer M2
set clock_min_layer M4

# Read the design's JSON description
proc read_design {name} {
  package require json
  set handle [open designs/$name.json]
  set text [read $handle]
  close $handle
  return [json::json2dict $text]
}

# Read the timing views of the given corners
proc read_views {corner_list} {
  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach file [concat [cell_libs $corner] [dict get $::macro_libs $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Estimate wires with the kit's layer values
proc set_wire_values {} {
  source $::platform/setRC.tcl
}
