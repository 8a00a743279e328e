# ============================================================================
# eco_netlist.tcl : netlist of a planted database without physical cells
# ============================================================================
read_db $::env(FAULT_ODB)

# Masters without a signal pin (taps, fill, decap) stay out, as in sign-off's
# netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(FAULT_NETLIST)
puts "netlist written without [join $physical]"
