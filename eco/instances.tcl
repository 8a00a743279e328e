# ============================================================================
# instances.tcl : instance and net table of a database
# ============================================================================
source eco/session.tcl

read_db $::env(ECO_TABLE_DB)
set block [ord::get_db_block]
set handle [open $::env(ECO_TABLE_OUT) w]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
# Kinds as the changed-instance count takes them: memories and fill, decap
# and taps are not logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[physical_only $master]} {
    set kind physical
  } else {
    set kind logic
  }
  puts $handle [join [list inst [$inst getName] [$master getName] $kind {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]] \t]
}

# ----------------------------------------------------------------------------
# Signal nets and their pins
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  puts $handle [join [list net [$net getName] {*}[net_pins $net]] \t]
}

puts $handle end
close $handle
