# ============================================================================
# kit.tcl
# ASAP7 views and settings shared by every stage
# ============================================================================

set kit_dir        $::env(FLOW_HOME)/platforms/asap7
set kit_vt_names   {LVT RVT SLVT}
set kit_macros     {fakeram7_256x32 fakeregfile_64x64}

# The flow keeps these cells out of mapping and repair, as the platform does,
# and adds DFFHQx4, which has no scan twin.
set kit_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# The SRAM macros have one typical view, which every corner loads.
proc kit_liberty_files {corner} {
  global kit_dir kit_vt_names kit_macros
  set files {}
  set lib $kit_dir/lib/NLDM
  foreach vt $kit_vt_names {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $kit_macros {
    lappend files $lib/$macro.lib
  }
  return $files
}

proc kit_read_liberty {corner} {
  global kit_dir
  source $kit_dir/liberty_suppressions.tcl
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

# ----------------------------------------------------------------------------
# Parasitic estimate
# ----------------------------------------------------------------------------

proc kit_set_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc kit_set_dont_use {} {
  global kit_dont_use
  set_dont_use $kit_dont_use
}
