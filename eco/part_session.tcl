# ============================================================================
# part_session.tcl : partition ECO names, kit and shared steps
# ============================================================================
source flow/part/settings.tcl
source flow/common/kit.tcl
source flow/common/steps.tcl

# A scratch run names its own folder
set eco_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/part_eco"}]
set update_dir build/kit_update
set report_dir $eco_dir/reports
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)

# The derived list holds the withdrawn cells after the flow's own patterns
source $update_dir/dont_use.tcl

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
