# ============================================================================
# clock_wire_fit.tcl : clock wire estimate against extracted group arrivals
# ============================================================================
# Usage: FIT_DB=top.odb FIT_SPEF=extracted.spef [FIT_SCALES="1.0 1.2 1.4"]
#        openroad -exit scripts/clock_wire_fit.tcl
# Prints each clock gate group's mean arrival against the mean of all clk
# registers, at SS and FF, on the extraction and then on the placement
# estimate with M5's resistance and its capacitance times each scale.
source flow/top/settings.tcl
set flow_corners {SS FF}
source flow/common/openroad.tcl
source flow/top/procs.tcl

foreach name {FIT_DB FIT_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 150 "$name must name an existing file"
  }
}
set scales [expr {[info exists ::env(FIT_SCALES)] ? $::env(FIT_SCALES) : "1.0 1.2 1.3 1.4 1.5"}]

foreach corner $flow_corners {
  read_liberty -corner $corner $part_libs($corner)
}
read_db $::env(FIT_DB)
apply_flow_settings
set extracted {foreach corner $::flow_corners { read_spef -corner $corner $::env(FIT_SPEF) }}
read_timed_constraints $sdc_file $extracted
set_propagated_clock [all_clocks]

set groups [clock_gate_groups clk]
set gates  [lsort [dict keys $groups]]
set all    [concat {*}[lmap gate $gates { lindex [dict get $groups $gate] 1 }]]
if {![llength $all]} {
  utl::error FLW 151 "No clk registers found"
}

# Offsets against the register mean
proc offsets {} {
  global groups gates all
  set mean [pin_arrival clk $all]
  set row {}
  foreach gate $gates {
    set arrival [pin_arrival clk [lindex [dict get $groups $gate] 1]]
    foreach corner {SS FF} {
      lappend row [expr {[lindex [dict get $arrival $corner] 1] - [lindex [dict get $mean $corner] 1]}]
    }
  }
  return $row
}

set reference [offsets]
set table [list [list extraction $reference]]
foreach scale $scales {
  set_wire_rc -clock -resistance 0.0193005 -capacitance [expr {$scale * 0.171593}]
  estimate_parasitics -placement
  lappend table [list "C x $scale" [offsets]]
}

puts [format "%-22s %5s  %-15s %s" group flops extraction [join [lmap scale $scales { format "%-15s" "C x $scale" }] " "]]
foreach gate $gates index [lsearch -all $gates *] {
  set line [format "%-22s %5d " [expr {$gate eq "" ? "ungated" : $gate}] [llength [lindex [dict get $groups $gate] 1]]]
  foreach entry $table {
    set values [lindex $entry 1]
    append line [format " %+6.1f/%+6.1f " [lindex $values [expr {2 * $index}]] [lindex $values [expr {2 * $index + 1}]]]
  }
  puts $line
}

# Worst difference from the extraction over all groups, per scale
foreach entry [lrange $table 1 end] {
  set worst 0.0
  foreach value [lindex $entry 1] expected $reference {
    set worst [expr {max($worst, abs($value - $expected))}]
  }
  puts [format "%-10s worst group difference %.1f ps" [lindex $entry 0] $worst]
}
