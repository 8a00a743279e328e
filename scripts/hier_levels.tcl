# ============================================================================
# hier_levels.tcl : cell flavours and routing layers of one database
# ============================================================================
read_db $::env(HIER_ODB)
set block [ord::get_db_block]
set result [open $::env(HIER_RESULT) w]
proc emit {args} { puts $::result [join $args \t] }

emit design [$block getName]

# ----------------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------------
# The sequential flag comes from the Liberty of the session that wrote the
# database
set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr count "[$master getName]\t[$master getType]\t[$master isSequential]"
}
dict for {key number} $count { emit master {*}[split $key \t] $number }

# ----------------------------------------------------------------------------
# Layers of signal wires, vias and ports
# ----------------------------------------------------------------------------
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set layers {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                          $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  foreach layer [dict keys $layers] { dict incr net_layers $layer }
}
emit routed_nets $routed
if {[info exists net_layers]} {
  dict for {layer number} $net_layers { emit signal_layer $layer $number }
}

foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] { dict incr port_layers [[$box getTechLayer] getName] }
  }
}
if {[info exists port_layers]} {
  dict for {layer number} $port_layers { emit port_layer $layer $number }
}

# ----------------------------------------------------------------------------
# Layers of the supply straps
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  dict for {layer number} $layers { emit supply_layer [$net getName] $layer $number }
}

emit end
close $result
