# Constraint, macro and supply check

source flow/common.tcl
source flow/$env(LEVEL).tcl
set mode $env(MODE)
read_db $env(DATABASE)
read_views {SS}
set block [ord::get_db_block]
set failed 0

# Every cell and macro on both supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  puts "constraints: FAIL [llength $open] supply pins unconnected, such as [lrange $open 0 2]"
  incr failed
}

# Macros fixed inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "constraints: FAIL macro [$inst getName] is not fixed inside the core"
    incr failed
  }
}

# The mode's constraints. Every output needs a delay in the functional mode.
# Other endpoints left unconstrained are listed for the shell script, which
# fails only on those that no mode constrains, since OpenSTA stops the clock
# at every clock gate in shift mode.
set sdc [set sdc_$mode]
puts "constraints: reading $sdc"
read_sdc $sdc
set report build/$design/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set handle [open $report]
set endpoints {}
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section eq "unconstrained endpoints" || $section eq "unconstrained endpoint"} {
    if {$name in $sources} {
      continue
    } elseif {[string first / $name] < 0 && $mode eq "func"} {
      puts "constraints: FAIL output $name has no delay in $mode"
      incr failed
    } else {
      lappend endpoints $name
    }
  } elseif {$name ne ""} {
    puts "constraints: FAIL $section in $mode: $name"
    incr failed
  }
}
close $handle
set handle [open build/$design/reports/unconstrained_$mode.txt w]
puts -nonewline $handle [join [lsort $endpoints] \n]
close $handle
puts "constraints: $mode done, [llength $endpoints] endpoints unconstrained here, $failed failed"
exit [expr {$failed > 0}]
