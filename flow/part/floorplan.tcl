# ============================================================================
# floorplan.tcl : partition die, macros, rows, taps and pins
# ============================================================================
source flow/part/settings.tcl
source flow/common/openroad.tcl

read_kit_lefs
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Size from the synthesized area
# ----------------------------------------------------------------------------
# Flops count at their scan size, since the swap follows before placement
set target_utilization 0.54
set core_margin        1.08
set tap_distance       25
set macro_halo         2.0

set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area   0.0
set macro_area  0.0
set flop_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $flop_cell} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: one per row every two tap distances, plus an end cap at each row end
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height 0.27
set side       [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set tap_count  [expr {int($side / $row_height) * (int($side / (2 * $tap_distance)) + 3)}]
set tap_total  [expr {$tap_count * $tap_area}]
set core_side  [expr {sqrt(($cell_area + $macro_area + $tap_total) / $target_utilization)}]

# Die on a 2.16 um grid: a multiple of the row, the site and the M4 track
set grid       2.16
set die_side   [expr {ceil(($core_side + 2 * $core_margin) / $grid) * $grid}]

puts [format "Sizing: cells %.1f um2 (%d flops at scan size), macros %.1f um2, taps about %.1f um2" \
  $cell_area $flop_count $macro_area $tap_total]
puts [format "Sizing: core side %.2f um for %.0f%% utilization, die %.2f x %.2f um" \
  $core_side [expr {100 * $target_utilization}] $die_side $die_side]

initialize_floorplan \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Node memories along the north edge
# ----------------------------------------------------------------------------
# West to east: B0H0, channel, B1H0, B0H1, channel, B1H1. Bank-0 macros are
# mirrored so that their pins face the bank-1 partner across the channel,
# which holds that half's bank mux and read register.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  utl::error FLW 10 "Expected 4 node memories, found [llength $macros]"
}

# Bank and half from the hierarchical name (u_bank<B>... u_half<H>... or
# bank[B] ... half[H]); any order of the two parts is accepted
proc macro_slot {name} {
  if {![regexp -nocase {bank[^0-9]{0,3}([01])} $name -> bank] ||
      ![regexp -nocase {half[^0-9]{0,3}([01])} $name -> half]} {
    utl::error FLW 11 "Cannot tell bank and half of node memory $name"
  }
  return "B${bank}H${half}"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel      14.04
set back_gap     4.32

set group_width [expr {4 * $macro_width + 2 * $channel + $back_gap}]
set group_x     [expr {floor(($core_llx + $core_urx - $group_width) / 2 / $grid) * $grid}]
set macro_y     [expr {floor(($core_ury - $macro_height) / $grid) * $grid}]

set slot_x [dict create \
  B0H0 $group_x \
  B1H0 [expr {$group_x + $macro_width + $channel}] \
  B0H1 [expr {$group_x + 2 * $macro_width + $channel + $back_gap}] \
  B1H1 [expr {$group_x + 3 * $macro_width + 2 * $channel + $back_gap}]]
set slot_orient [dict create B0H0 MY B1H0 R0 B0H1 MY B1H1 R0]

set placed_slots {}
foreach inst $macros {
  set slot [macro_slot [$inst getName]]
  if {$slot in $placed_slots} {
    utl::error FLW 12 "Two node memories map to $slot"
  }
  lappend placed_slots $slot
  set x [expr {ceil([dict get $slot_x $slot] / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] \
    -orientation [dict get $slot_orient $slot]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-4s %-40s at (%.3f, %.3f) %s" $slot [$inst getName] $x $macro_y \
    [dict get $slot_orient $slot]]
}

# Macros inside the core, on the 2.16 um grid and apart
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set llx [$box xMin]
  set lly [$box yMin]
  set urx [$box xMax]
  set ury [$box yMax]
  if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
    utl::error FLW 13 "Macro [$inst getName] lies outside the core"
  }
  if {$llx % round($grid * $dbu) || $lly % round($grid * $dbu)} {
    utl::error FLW 14 "Macro [$inst getName] is off the placement grid"
  }
  foreach other $boxes {
    lassign $other name ollx olly ourx oury
    if {$llx < $ourx && $urx > $ollx && $lly < $oury && $ury > $olly} {
      utl::error FLW 15 "Macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [list [$inst getName] $llx $lly $urx $ury]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

foreach inst $macros {
  set box [$inst getBBox]
  set halo_box [odb::new_Rect \
    [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
  odb::dbBlockage_create $block [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The key bundles sit at equal heights on the west and east edges, bit for
# bit, so that abutting levels line up. Each slot of 0.192 um holds one pin
# on M4 and one on M6, both on track.
proc bus_bits {names} {
  set bits {}
  foreach name $names {
    set ports [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      set bterm_name [$term getName]
      if {$bterm_name eq $name || [string match "$name\\\[*\\\]" $bterm_name]} { set bterm_name } else { continue }
    }]]
    if {![llength $ports]} {
      utl::error FLW 16 "No port named $name"
    }
    lappend bits {*}$ports
  }
  return $bits
}

set bundle_fields {wake valid done error node epoch rule tag key}
set west_pins [bus_bits [lmap field $bundle_fields { string cat in_ $field }]]
set east_pins [bus_bits [lmap field $bundle_fields { string cat out_ $field }]]
if {[llength $west_pins] != [llength $east_pins]} {
  utl::error FLW 17 "West and east bundles differ: [llength $west_pins] and [llength $east_pins] bits"
}

set slot_pitch  0.192
set band_bottom 2.880
set band_top    [expr {$band_bottom + ([llength $west_pins] + 1) / 2 * $slot_pitch}]
if {$band_top > $macro_y - $macro_halo} {
  utl::error FLW 18 "Key bundle reaches the macros (top at $band_top um)"
}
suppress_message PPL 70
foreach {pin_list x} [list $west_pins 0 $east_pins $die_side] {
  set index 0
  foreach pin $pin_list {
    set y [expr {$band_top - ($index / 2) * $slot_pitch}]
    if {$index % 2} {
      place_pin -pin_name $pin -layer M6 -location [list $x [expr {$y + 0.016}]] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M4 -location [list $x [expr {$y + 0.012}]] -force_to_die_boundary
    }
    incr index
  }
}

# South edge: half-0 spine data under the west half, half-1 under the east,
# control and scan pins in the middle, all on M5
set south_west {}
set south_east {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend south_west "sp_cmd_data\[$bit\]" "sp_rsp_data\[$bit\]"
  lappend south_east "sp_cmd_data\[[expr {$bit + 128}]\]" "sp_rsp_data\[[expr {$bit + 128}]\]"
}
set south_middle [bus_bits {scan_in scan_en scan_mode sp_wake sp_cmd_valid sp_cmd_op sp_cmd_level
  sp_cmd_addr sp_cmd_size rst_n clk level_id sp_rsp_valid sp_corrected scan_out}]
set south_pins [concat $south_west $south_middle $south_east]

set edge_margin 4.0
set pitch [expr {floor(($die_side - 2 * $edge_margin) / [llength $south_pins] / 0.048) * 0.048}]
set x0    [expr {floor(($die_side - $pitch * ([llength $south_pins] - 1)) / 2 / 0.048) * 0.048 + 0.012}]
set index 0
foreach pin $south_pins {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$x0 + $index * $pitch}] 0] -force_to_die_boundary
  incr index
}
puts [format "Pins: %d west, %d east at %.3f um slots; %d south at %.3f um" \
  [llength $west_pins] [llength $east_pins] $slot_pitch [llength $south_pins] $pitch]

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} { $term getName } else { continue }
}]
if {[llength $unplaced]} {
  utl::error FLW 19 "Ports left unplaced: $unplaced"
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db $build_dir/2_1_floorplan.odb
