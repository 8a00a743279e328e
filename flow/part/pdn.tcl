# ============================================================================
# pdn.tcl : partition power grid
# ============================================================================
source flow/part/settings.tcl
source flow/common/openroad.tcl

read_db $build_dir/2_2_scan_swap.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rails as in the kit, M5 and M6 straps as in the kit.
# The M7 straps are the partition's supply pins, joined by the top's M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via cuts between M6 and M7 at 78 nm, since pdngen's own spacing breaks the
# deck's 45 nm rule for V6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Node memory grid
# ----------------------------------------------------------------------------
# The memories' rails are M4 across their width: the core's M5 straps pass
# over them and drop vias here
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $macro_names \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Checks: every supply pin on its net, each net one grid
# ----------------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  utl::error FLW 40 "[llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 9]"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $build_dir/reports/grid_$net_name.rpt
}

write_db $build_dir/2_floorplan.odb
