# ============================================================================
# picture.tcl : outline, partitions and placed cells for the layout picture
# ============================================================================
source flow/top/settings.tcl

set source_db $::env(PICTURE_DB)
set output    $::env(PICTURE_DUMP)
read_db $source_db

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set handle [open $output w]

set die [$block getDieArea]
puts $handle "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [format "region %s %.3f %.3f %.3f %.3f" [$region getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# With PICTURE_CLOCK set, the clock cells are marked by their role and
# the other cells are drawn alike
set clock_roles {^part_clock_ feed ^clock_tree_ tree ^(clock_delay|clock_skew)_ delay ^eco_clkbuf split}
set clock_picture [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK) ne ""}]

# With PICTURE_START set to an ECO's start table, the cells that the ECO
# added or gave another master are marked, and the other cells drawn alike
set start_masters [dict create]
set eco_picture [expr {[info exists ::env(PICTURE_START)] && $::env(PICTURE_START) ne ""}]
if {$eco_picture} {
  set start_handle [open $::env(PICTURE_START)]
  foreach line [split [read $start_handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "inst"} {
      dict set start_masters [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $start_handle
  if {[dict size $start_masters] == 0} {
    error "picture.tcl: no instance in $::env(PICTURE_START)"
  }
}

foreach inst [$block getInsts] {
  set box  [$inst getBBox]
  set kind cell
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind block
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  } elseif {$eco_picture} {
    set name [$inst getName]
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne $master} {
      set kind eco
    }
  } elseif {$clock_picture} {
    foreach {pattern role} $clock_roles {
      if {[regexp $pattern [$inst getName]]} {
        set kind $role
      }
    }
    if {[string match ICG* $master]} {
      set kind gate
    }
  } elseif {[$inst getGroup] ne "NULL"} {
    set kind [[$inst getGroup] getName]
  }
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
