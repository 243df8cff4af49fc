# Replay macros of the port partition

# Put one replay macro at each side of the southern half, pins facing the
# logic between them. The kit's pins are on the macro's west edge, so the
# western copy is mirrored.
set core [$block getCoreArea]
set replay {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend replay $inst
  }
}
if {[llength $replay] != 2} {
  error "floorplan: expected two replay macros, found [llength $replay]"
}
set replay [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $replay]
lassign $replay west east
set width [expr {[[$west getMaster] getWidth] / 1000.0}]
set bottom [expr {[$core yMin] / 1000.0}]
place_macro -macro_name [$west getName] -orientation MY \
  -location [list [expr {[$core xMin] / 1000.0}] $bottom]
place_macro -macro_name [$east getName] -orientation R0 \
  -location [list [expr {[$core xMax] / 1000.0 - $width}] $bottom]
