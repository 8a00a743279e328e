# ============================================================================
# eco_netlist.tcl : netlist of a planted database without physical cells
# ============================================================================
read_db $::env(FAULT_ODB)

# Masters without a signal pin (taps, fill, decap) stay out, as in sign-off's
# netlist
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $name }
}
write_verilog -remove_cells $physical $::env(FAULT_NETLIST)
puts "netlist written without [join $physical]"
