# ============================================================================
# handoff_check.tcl : read the hand-off views of one level back
# ============================================================================
# HANDOFF_CHECK_DIR holds acl_part/ and acl_top/, HANDOFF_CHECK_DESIGN names
# the level and HANDOFF_CHECK_MODE the constraints read (func or shift).
# The level's netlist is linked against the kit's cells and, for the top,
# the partition's hand-off abstract and slow model of the mode; the SDC must
# read without a warning, the SPEF must annotate every driver, and the
# level's own abstract and six timing models (two modes, three corners)
# must hold its cell with every port of the netlist. Any miss stops the session with an error.
source flow/common/kit.tcl

set dir    $::env(HANDOFF_CHECK_DIR)
set design $::env(HANDOFF_CHECK_DESIGN)
set mode   $::env(HANDOFF_CHECK_MODE)
if {$design ni {acl_part acl_top}} {
  error "handoff_check.tcl: unknown design $design"
}
proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "handoff_check.tcl: no $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Netlist, linked to the kit and the partition's views
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The ECO build's netlists link against the updated kit, which has no
# withdrawn cell
set lib_dir [expr {[info exists ::env(HANDOFF_LIB_DIR)] ? $::env(HANDOFF_LIB_DIR) : $kit_lib_dir}]
foreach lib $cell_libs(SS) {
  read_liberty [file join $lib_dir [file tail $lib]]
}
foreach lib $macro_libs(SS) {
  read_liberty $lib
}
if {$design eq "acl_top"} {
  read_lef [need $dir/acl_part/acl_part.lef]
  read_liberty [need $dir/acl_part/acl_part_${mode}_slow.lib]
}
read_verilog [need $dir/$design/$design.v]
link_design $design
set block [ord::get_db_block]
puts "HANDOFF $design netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
source [expr {[info exists ::env(HANDOFF_RC)] ? $::env(HANDOFF_RC) : "$kit_dir/setRC.tcl"}]
utl::teeStringBegin
set failed [catch {read_sdc [need $dir/$design/${design}_$mode.sdc]} message]
set output [utl::teeStringEnd]
if {$failed} {
  error "handoff_check.tcl: ${design}_$mode.sdc: $message"
}
if {[regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $output warning]} {
  error "handoff_check.tcl: ${design}_$mode.sdc gave a warning: $warning"
}
if {[llength [all_clocks]] == 0} {
  error "handoff_check.tcl: ${design}_$mode.sdc defines no clock"
}

# A driver without a load has no wire, so the SPEF cannot hold it: those are
# listed apart, and every driver with a load must be annotated
utl::teeStringBegin
read_spef [need $dir/$design/$design.spef]
report_parasitic_annotation -report_unannotated
set output [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
      $output -> unannotated listed partial]} {
  error "handoff_check.tcl: no annotation summary after reading $design.spef"
}
set names [regexp -all -inline {\S+} $listed]
if {[llength $names] != $unannotated} {
  error "handoff_check.tcl: the annotation report lists [llength $names] of $unannotated unannotated drivers"
}
set unloaded {}
set missed {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "handoff_check.tcl: unannotated driver $name is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  }
  if {$loads == 0} {
    lappend unloaded $name
  } else {
    lappend missed $name
  }
}
if {[llength $missed] || $partial > 0} {
  error "handoff_check.tcl: $design.spef leaves [llength $missed] loaded drivers unannotated\
    (first [lindex $missed 0]) and $partial partly"
}
set kinds [dict create]
foreach name $unloaded {
  dict incr kinds [regsub -all {\d+} $name N]
}
puts "HANDOFF $design $mode: [llength [all_clocks]] clocks, every loaded driver annotated,\
  setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps at SS"
puts "HANDOFF $design $mode: [llength $unloaded] drivers without a load:\
  [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"

# ----------------------------------------------------------------------------
# The level's own abstract and timing models
# ----------------------------------------------------------------------------
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]

# Every port of the netlist among the pins that a view gives
proc require_ports {view ports pins} {
  set pins [lsort $pins]
  set missing {}
  foreach port $ports {
    if {[lsearch -exact -sorted $pins $port] < 0} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "handoff_check.tcl: $view lacks [llength $missing] ports, first [lindex $missing 0]"
  }
}
if {$mode eq "func"} {
  set abstract [need $dir/$design/$design.lef]
  read_lef $abstract
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "handoff_check.tcl: $abstract has no macro $design"
  }
  require_ports $abstract $ports [lmap term [$master getMTerms] { $term getName }]
  foreach model_step {func_slow func_typical func_fast shift_slow shift_typical shift_fast} {
    set model [need $dir/$design/${design}_$model_step.lib]
    read_liberty $model
    set cell [get_lib_cells -quiet ${design}_$model_step/$design]
    if {$cell eq ""} {
      error "handoff_check.tcl: $model has no cell $design in library ${design}_$model_step"
    }
    set model_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend model_ports [[$members next] name]
        }
        $members finish
      } else {
        lappend model_ports [$port name]
      }
    }
    $iterator finish
    require_ports $model $ports $model_ports
  }
  puts "HANDOFF $design views: abstract and six timing models hold all [llength $ports] ports"
}
