# ============================================================================
# idle_power_export.tcl : netlist and cell list of one database
# ============================================================================
source flow/common/kit.tcl

set source_odb $::env(EXPORT_ODB)
set out_dir    $::env(EXPORT_DIR)

read_db $source_odb
set block [ord::get_db_block]

# Planted fault, applied to this copy only
if {[info exists ::env(EXPORT_FAULT)] && $::env(EXPORT_FAULT) ne ""} {
  source $::env(EXPORT_FAULT)
  write_db $source_odb
}

write_verilog $out_dir/netlist.v

# Cells with their signal pin counts, macros apart
set cells [open $out_dir/cells.txt w]
set macros [open $out_dir/macros.txt w]
set seen [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {[$master isBlock]} {
    puts $macros $name
  } else {
    puts $cells "$name $signals"
  }
}
close $cells
close $macros

# Clock gates with their gated clock nets: with no keys or updates every
# gate of the design is closed, so the verdict needs these nets quiet
set gates [open $out_dir/gates.txt w]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no gated clock net"
  }
  puts $gates "[$inst getName] [[$gclk getNet] getName]"
  incr gate_count
}
close $gates
if {$gate_count == 0} {
  error "no clock gate (ICG*) in $source_odb"
}
puts "exported [llength [$block getInsts]] instances of [dict size $seen] masters, $gate_count clock gates"
