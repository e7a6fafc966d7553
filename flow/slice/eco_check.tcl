# ============================================================================
# eco_check.tcl
# Result check of one slice ECO round
# ============================================================================

# CHECK_DB and CHECK_SPEF name the round's database and its extraction, and
# CHECK_CHANGED the instances that the round added, moved or resized.

source $::env(PROJECT_ROOT)/flow/common/kit.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_check.tcl

source $kit_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
kit_set_rc
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
# The reference register is taken once the parasitics are in, as in eco.tcl.
read_sdc $::env(PROJECT_ROOT)/constraints/tmu_slice.func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

eco_round_check [file rootname [file tail $::env(CHECK_DB)]] $::env(CHECK_CHANGED) {SS FF}
