# ============================================================================
# handoff.tcl : hand-off views of a routed level for chip integration
# ============================================================================
# HANDOFF_LEVEL is part or top, HANDOFF_DIR the folder written, and
# HANDOFF_STEP one of
#   lef                   abstract of the top (the partition's is its view)
#   MODE                  the level's constraints in that mode (func, shift)
#   MODE_CORNER           timing model in that mode at one corner (slow,
#                         typical, fast), as file and library DESIGN_STEP
# Each model runs in a session of its own, since with several corners loaded
# every model gets the slow corner's delays. The database is
# build/LEVEL/6_final.odb and the parasitics its extraction
# build/LEVEL/6_final.spef, which holds the kit's one extraction corner.
# HANDOFF_BUILD=eco takes the kit-update ECO's instead.
set level $::env(HANDOFF_LEVEL)
set step  $::env(HANDOFF_STEP)
set out   $::env(HANDOFF_DIR)
if {$level ni {part top}} {
  error "handoff.tcl: HANDOFF_LEVEL must be part or top, not $level"
}
source flow/$level/settings.tcl
file mkdir $out

set source_db   $build_dir/6_final.odb
set source_spef $build_dir/6_final.spef
set build_name  [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "frozen"}]

# The kit-update ECO build: its own databases and raised-capacitance
# extraction, the updated kit's Liberty and wire RC, and the ECO partition's
# views at the top
if {$build_name eq "eco"} {
  set source_db   build/${level}_eco/4_final.odb
  set source_spef build/${level}_eco/4_final.spef
  foreach {corner view} {SS slow TT typical FF fast} {
    set part_libs($corner) build/part_eco/views/acl_part_$view.lib
  }
} elseif {$build_name ne "frozen"} {
  error "handoff.tcl: HANDOFF_BUILD must be frozen or eco, not $build_name"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$step eq "lef"} {
  if {$level ne "top"} {
    error "handoff.tcl: the partition's abstract is its view, written by its flow"
  }
  source flow/common/kit.tcl
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Abstract of $source_db written to $out/$design.lef"
  exit
}

# ----------------------------------------------------------------------------
# Timing model or constraints
# ----------------------------------------------------------------------------
set corner_of {slow SS typical TT fast FF}
if {[regexp {^(func|shift)_(slow|typical|fast)$} $step -> mode corner_name]} {
  set flow_corners [list [dict get $corner_of $corner_name]]
  set model 1
} elseif {$step in {func shift}} {
  set flow_corners {SS}
  set mode $step
  set model 0
} else {
  error "handoff.tcl: unknown HANDOFF_STEP $step"
}
# The common session reads the kit's Liberty from build/kit/lib; the ECO
# build reads the same files from the updated kit
if {$build_name eq "eco"} {
  rename read_liberty handoff_read_liberty
  proc read_liberty {args} {
    set path [lindex $args end]
    if {[string match build/kit/lib/* $path]} {
      set path build/kit_update/lib/[file tail $path]
    }
    handoff_read_liberty {*}[lrange $args 0 end-1] $path
  }
}
source flow/common/openroad.tcl
if {$build_name eq "eco"} {
  rename read_liberty {}
  rename handoff_read_liberty read_liberty
}
# The top reads the partition's views in the func mode, as its flow and
# sign-off did, and the partition's hand-off model of the shift mode, which
# the make script writes first, in that mode
if {$level eq "top"} {
  set corner [lindex $flow_corners 0]
  if {$model && $mode eq "shift"} {
    set part_model [file dirname $out]/acl_part/acl_part_$step.lib
    if {![file exists $part_model]} {
      error "handoff.tcl: no partition model $part_model"
    }
    read_liberty -corner $corner $part_model
  } else {
    read_liberty -corner $corner $part_libs($corner)
  }
}
read_db $source_db
if {$build_name eq "eco"} {
  source build/kit_update/setRC.tcl
} else {
  source $kit_dir/setRC.tcl
}

# The SDC's budgets count from the tree's mean arrival, which includes the
# wires only with the parasitics read first, as sign-off reads them. Read
# after the SDC only, the ECO partition's written SDC put its spine inputs
# 7.4 ps tighter than sign-off (run top_eco_1).
if {![file exists $source_spef]} {
  error "handoff.tcl: no parasitics $source_spef"
}
read_spef $source_spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$model} {
  # A timing model leaves the driver to its user: the SDC's port driver
  # would be counted into every input arc, so it is not applied here
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints $sdc_file
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
} else {
  read_constraints $sdc_file
}
set_propagated_clock [all_clocks]

if {!$model} {
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "Constraints of mode $mode written to $out/${design}_$mode.sdc"
  exit
}

read_spef $source_spef
write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
puts "Timing model $step of $source_db written to $out/${design}_$step.lib"
