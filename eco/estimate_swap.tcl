# ============================================================================
# estimate_swap.tcl : withdrawn instances of a level, swapped in a copy
# ============================================================================
read_db $::env(ECO_SWAP_DB)
set result [open $::env(ECO_SWAP_RESULT) w]
proc emit {args} { puts $::result [join $args \t] }

set by_rule [dict create]
set handle [open $::env(ECO_WITHDRAWN)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] cell flavor family rules
  set withdrawn($cell) [list $family $rules]
  foreach rule [split $rules ,] {
    dict set by_rule $rule 0
  }
}
close $handle

# ----------------------------------------------------------------------------
# Instances by kind, withdrawn masters
# ----------------------------------------------------------------------------
set counts [dict create logic 0 physical 0 block 0]
set found [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts block
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    dict incr counts physical
  } else {
    dict incr counts logic
  }
  if {[info exists withdrawn($name)]} {
    dict lappend found $name $inst
  }
}
dict for {kind number} $counts { emit instances $kind $number }
dict for {name insts} $found {
  foreach rule [split [lindex $withdrawn($name) 1] ,] {
    dict incr by_rule $rule [llength $insts]
  }
}
dict for {rule number} $by_rule { emit rule $rule $number }

# ----------------------------------------------------------------------------
# Nearest allowed twin
# ----------------------------------------------------------------------------
# An SLVT flop becomes its LVT twin, the flow's flavor for flops, with the
# same footprint and pins. The levels hold no other withdrawn cell, so any
# other is left to the ECO and stops the estimate.
set db [ord::get_db]
dict for {name insts} $found {
  lassign $withdrawn($name) family rules
  emit withdrawn $name $family $rules [llength $insts]
  if {$rules ne "SLVT flop"} {
    utl::error ECO 1 "$name ([llength $insts] instances) has no twin rule in the estimate"
  }
  set twin_name [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || [info exists withdrawn($twin_name)]} {
    utl::error ECO 2 "$name has no allowed twin $twin_name"
  }
  foreach inst $insts {
    if {![$inst swapMaster $twin]} {
      utl::error ECO 3 "[$inst getName]: swap to $twin_name refused"
    }
    emit swap [$inst getName] $name $twin_name
  }
}

write_db $::env(ECO_SWAP_OUT)
emit end
close $result
