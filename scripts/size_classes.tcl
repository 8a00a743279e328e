# ============================================================================
# size_classes.tcl : instances of one database by class
# ============================================================================
source [file join [file dirname [info script]] cell_classes.tcl]

read_db $::env(SIZES_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set result [open $::env(SIZES_RESULT) w]
proc emit {args} { puts $::result [join $args \t] }

emit design [$block getName]

# ----------------------------------------------------------------------------
# Count and area by class
# ----------------------------------------------------------------------------
set count {}
set area  {}
set steps {}
foreach inst [$block getInsts] {
  lassign [cell_class $inst] class step
  set master [$inst getMaster]
  dict incr count $class
  if {![dict exists $area $class]} {
    dict set area $class 0.0
  }
  dict set area $class [expr {[dict get $area $class] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$step ne ""} {
    dict incr steps "$class\t$step"
  }
}

dict for {class number} $count {
  emit class $class $number [format %.3f [dict get $area $class]]
}
dict for {key number} $steps {
  emit step {*}[split $key \t] $number
}

set core [$block getCoreArea]
emit core_um2 [format %.3f [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
emit instances [llength [$block getInsts]]
emit end
close $result
