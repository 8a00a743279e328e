# ============================================================================
# floorplan.tcl : top die, partitions, rows, taps, pins and unit regions
# ============================================================================
source flow/top/settings.tcl
source flow/common/openroad.tcl

read_kit_lefs
read_lef $part_lef
read_liberty -corner SS $part_libs(SS)
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# ----------------------------------------------------------------------------
# Die and slots
# ----------------------------------------------------------------------------
# Two rows of four partitions around a horizontal spine. Columns and the
# spine are whole multiples of 2.16 um (row, site and M4 track).
set part_master [[ord::get_db] findMaster $part_design]
set part_side   [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

set core_margin   1.08
set west_column   20.52
set east_column   19.44
set channel       7.56
set middle_channel 10.80
set spine_height  32.40

set column_x {}
set x [expr {$core_margin + $west_column}]
foreach column {0 1 2 3} {
  lappend column_x $x
  set gap [expr {$column == 1 ? $middle_channel : $channel}]
  set x [expr {$x + $part_side + $gap}]
}
set east_x      [expr {[lindex $column_x 3] + $part_side}]
set die_width   [expr {$east_x + $east_column + $core_margin}]
set south_y     $core_margin
set spine_y     [expr {$south_y + $part_height}]
set north_y     [expr {$spine_y + $spine_height}]
set die_height  [expr {$north_y + $part_height + $core_margin}]

puts [format "Die %.2f x %.2f um, partitions %.2f x %.2f um, spine %.2f um" \
  $die_width $die_height $part_side $part_height $spine_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# North row: levels 0 to 3 west to east in R0. South row: levels 4 to 7 east
# to west in R180, so that the key chain turns in the east column and ends
# at the west column, and every spine edge faces the spine.
set slots {}
foreach level {0 1 2 3} {
  dict set slots $level [list [lindex $column_x $level] $north_y R0]
}
foreach level {4 5 6 7} {
  dict set slots $level [list [lindex $column_x [expr {7 - $level}]] $south_y R180]
}

foreach level [lsort [dict keys $slots]] {
  lassign [dict get $slots $level] x y orientation
  set name u_level$level
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 20 "No partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Partition %-9s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set tap_distance 25
set part_halo    1.08

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $part_halo \
  -halo_width_y $part_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc bus_bits {names} {
  set bits {}
  foreach name $names {
    set ports [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      set bterm_name [$term getName]
      if {$bterm_name eq $name || [string match "$name\\\[*\\\]" $bterm_name]} { set bterm_name } else { continue }
    }]]
    if {![llength $ports]} {
      utl::error FLW 21 "No port named $name"
    }
    lappend bits {*}$ports
  }
  return $bits
}

# West edge: pins in slots of 0.192 um, one on M4 and one on M6 in each,
# downward from the given height
proc west_pins {pins top} {
  set slot_pitch 0.192
  set index 0
  foreach pin $pins {
    set y [expr {floor($top / $slot_pitch) * $slot_pitch - ($index / 2) * $slot_pitch}]
    if {$index % 2} {
      place_pin -pin_name $pin -layer M6 -location [list 0 [expr {$y + 0.016}]] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$y + 0.012}]] -force_to_die_boundary
    }
    incr index
  }
}

# South edge: M5 and M7 in turn, centred on the given x
proc south_pins {pins centre} {
  set pitch 0.144
  set count [llength $pins]
  set x0 [expr {floor(($centre - $pitch * ($count / 2) / 2) / 0.064) * 0.064}]
  set index 0
  foreach pin $pins {
    set x [expr {$x0 + ($index / 2) * $pitch}]
    if {$index % 2} {
      place_pin -pin_name $pin -layer M7 -location [list [expr {$x + 0.072}] 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M5 -location [list [expr {$x + 0.012}] 0] -force_to_die_boundary
    }
    incr index
  }
}

# Key input beside level 0's key band, results beside level 7's, clk and
# rst_n at the spine
set key_band_top    [expr {$north_y + 39.2}]
set result_band_top [expr {$spine_y - 3.0}]
west_pins [bus_bits {key_ready key_valid key_tag key_data}] $key_band_top
west_pins [bus_bits {res_valid res_error res_tag res_rule}] $result_band_top
west_pins [bus_bits {clk rst_n}] [expr {$spine_y + $spine_height / 2}]

# Register port, its clock and reset, and scan under the channel between
# levels 5 and 6
set middle_x [expr {[lindex $column_x 1] + $part_side + $middle_channel / 2}]
south_pins [bus_bits {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  scan_en scan_mode scan_in scan_out}] $middle_x

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} { $term getName } else { continue }
}]
if {[llength $unplaced]} {
  utl::error FLW 22 "Ports left unplaced: $unplaced"
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
source flow/top/regions.tcl

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db $build_dir/2_1_floorplan.odb
