# ============================================================================
# top_sta.tcl : signed-off top in the sign-off session's setting
# ============================================================================
# Read by the scripts that time single paths of the top; top_sta.sh sets
# the environment. The order is sign-off's own: Liberty, database, SPEF,
# the SDC, and the SPEF again.
set corner $::env(TOP_CORNER)
set result [open $::env(TOP_RESULT) w]
proc emit {args} {
  puts $::result [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
  flush $::result
}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc name {object} { sta::get_full_name $object }

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------
suppress_message STA 1212
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_ODB)

proc read_parasitics {} {
  set spef $::env(TOP_OUT)/parasitics/$::corner.spef
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints, func mode
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE)   func
set ::SIGNOFF_MODE        func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built    1
source constraints/acl_top.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets' arrival query keeps the nets' reduced models, so the
# parasitics are read again after the SDC, as sign-off does
read_parasitics

# ----------------------------------------------------------------------------
# Worst slacks against sign-off's own
# ----------------------------------------------------------------------------
emit worst setup [ps [sta::worst_slack_cmd max]]
emit worst hold  [ps [sta::worst_slack_cmd min]]

# Registers whose instance name matches a regular expression
proc registers {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[regexp $pattern [name $cell]] && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      lappend found $cell
    }
  }
  return $found
}

# Data pins (D) of registers, scan inputs left out
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
