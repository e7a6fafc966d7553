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
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance, so an extraction
# straight from the database leaves every via out. The platform's via
# resistances (setRC.tcl, in kilohms a cut) are set on the cut layers first;
# V9 takes V8's value. Without them the routed top's setup read 118 ps better
# than sign-off's (run top_route_1).
proc kit_set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} { error "kit: no cut layer $layer" }
    $cut setResistance $ohms
  }
}

# Extracts the loaded database into a SPEF file.
proc kit_extract {spef} {
  global kit_dir
  kit_set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc kit_set_dont_use {} {
  global kit_dont_use
  set_dont_use $kit_dont_use
}
