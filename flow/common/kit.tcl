# ============================================================================
# kit.tcl : ASAP7 kit paths, libraries and cell choices
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and derived files
# ----------------------------------------------------------------------------
set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/kit/lib

set tech_lef    $kit_dir/lef/asap7_tech_1x_201209.lef
set macro_names {fakeram_256x128}

# The first flavor gives the flops, clock gates, taps and clock buffers
set vt_flavors  {L R SL}
set vt_primary  L

set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_lefs $kit_dir/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Liberty per corner
# ----------------------------------------------------------------------------
# Corner names follow the kit's Liberty files, slow first
set corners {SS FF TT}

set vt_names {L LVT R RVT SL SLVT}
foreach corner $corners {
  set libs {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_names $flavor]
    lappend libs \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set cell_libs($corner) $libs
}

# The macro has a typical view only: every corner reads it, derated in the SDC
foreach corner $corners {
  set macro_libs($corner) {}
  foreach macro $macro_names {
    lappend macro_libs($corner) $kit_dir/lib/NLDM/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
set site_name     asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_$vt_primary
set tie_hi_cell   TIEHIx1_ASAP7_75t_$vt_primary
set tie_lo_cell   TIELOx1_ASAP7_75t_$vt_primary
set buffer_cell   BUFx2_ASAP7_75t_$vt_primary
set flop_cell     DFFHQNx1_ASAP7_75t_$vt_primary
set scan_cell     SDFHx1_ASAP7_75t_$vt_primary
set gate_cell     ICGx1_ASAP7_75t_$vt_primary

# Stock ban on the small sizes. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Sequential and clock cells stay in the primary flavor
foreach flavor [lrange $vt_flavors 1 end] {
  lappend dont_use_cells \
    DFF*_ASAP7_75t_$flavor SDF*_ASAP7_75t_$flavor ICG*_ASAP7_75t_$flavor \
    DHL*_ASAP7_75t_$flavor DLL*_ASAP7_75t_$flavor
}

# Synthesis also keeps away from scan flops, clock gates and latches
set synth_dont_use [concat $dont_use_cells {SDF* ICG* DHL* DLL* DFFL* DFFASR* DFFHQNx2* DFFHQNx3* FAx1*}]
