# ============================================================================
# session.tcl : ECO names, kit and shared steps of one level
# ============================================================================
# ECO_LEVEL is part or top; it picks the level's flow settings and the
# default ECO folder, build/part_eco or build/top_eco
if {![info exists ::env(ECO_LEVEL)] || $::env(ECO_LEVEL) ni {part top}} {
  error "session.tcl: ECO_LEVEL must be part or top"
}
set eco_level $::env(ECO_LEVEL)
source flow/$eco_level/settings.tcl
source flow/common/kit.tcl
source flow/common/steps.tcl

# A scratch run names its own folder
set eco_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/${eco_level}_eco"}]
set update_dir build/kit_update
set report_dir $eco_dir/reports
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)

# The derived list holds the withdrawn cells after the flow's own patterns
source $update_dir/dont_use.tcl

# The top times the ECO partition through its views on the updated kit
set part_eco_views build/part_eco/views

# Master name without its flavor: the flavors share footprint and pins
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Pins of a net as INSTANCE/PIN and port names, sorted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
