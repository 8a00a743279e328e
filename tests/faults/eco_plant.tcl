# ============================================================================
# eco_plant.tcl : withdrawn cells, extra changes, a moved block, a cell too
#                 wide for its place or a new cell with no place, in a copy
# ============================================================================
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Each swap keeps the footprint or shrinks it, so the copy stays legal
proc plant {from to count} {
  set master [[ord::get_db] findMaster $to]
  set planted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {$planted == $count} {
      break
    }
    if {[[$inst getMaster] getName] eq $from && [$inst swapMaster $master]} {
      puts "planted [$inst getName]: $from to $to"
      incr planted
    }
  }
  if {$planted < $count} {
    utl::error FLT 1 "only $planted of $count instances of $from planted"
  }
}

switch $::env(FAULT_KIND) {
  withdrawn {
    plant SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL 1
  }
  every_rule {
    plant SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL 2
    plant NAND2x1_ASAP7_75t_R NAND2xp33_ASAP7_75t_R 2
    plant INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R 1
    plant AOI21x1_ASAP7_75t_R AOI21xp33_ASAP7_75t_R 1
  }
  three_high {
    plant AO31x2_ASAP7_75t_R AOI31xp67_ASAP7_75t_R 1
  }
  changes {
    # RVT logic cells to LVT, above the limit of 1,569 changed instances on
    # their own
    set changed 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {$changed == 1600 || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
          || ![regexp {^(.*)_R$} $name -> stem]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${stem}_L]
      incr changed
    }
    puts "planted $changed flavor swaps"
  }
  block_moved {
    # The first block or memory one placement site to the right
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 54}] $y
        puts "planted [$inst getName]: moved from $x $y"
        break
      }
    }
  }
  wide_resize {
    # A two-drive buffer made a 24-drive one where its row has no room to
    # its right, as a repair that sized without looking would leave it
    set wide [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set cells [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED} || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      dict lappend cells [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    }
    set planted ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
        continue
      }
      set box [$inst getBBox]
      set reach [expr {[$box xMin] + [$wide getWidth]}]
      foreach entry [dict get $cells [$box yMin]] {
        lassign $entry other x0 x1
        if {$other ne [$inst getName] && $x0 >= [$box xMax] && $x0 < $reach} {
          set planted $inst
          break
        }
      }
      if {$planted ne ""} {
        break
      }
    }
    if {$planted eq ""} {
      utl::error FLT 3 "no two-drive buffer with a cell within reach to its right"
    }
    set location [$planted getLocation]
    $planted swapMaster $wide
    $planted setLocation {*}$location
    puts "planted [$planted getName]: BUFx2_ASAP7_75t_R to BUFx24_ASAP7_75t_R in a full row"
  }
  buried_cell {
    # A new buffer in the middle of the first block, farther from any free
    # row than the ECO route's reach
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set buried [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_fault_buried]
        $buried setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buried setPlacementStatus PLACED
        puts "planted eco_fault_buried in the middle of [$inst getName]"
        break
      }
    }
  }
  default {
    utl::error FLT 2 "unknown FAULT_KIND $::env(FAULT_KIND)"
  }
}

write_db $::env(FAULT_OUT)
