# ============================================================================
# eco_check.tcl
# Result check of one top ECO round
# ============================================================================

# CHECK_DB and CHECK_SPEF name the round's database and its extraction, and
# CHECK_CHANGED the instances that the round added, moved or resized.

source [file dirname [info script]]/corners.tcl
source $project_root/flow/common/eco_check.tcl

read_db $::env(CHECK_DB)
kit_set_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]
foreach corner $top_corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
# The reference register is taken once the parasitics are in, as in eco.tcl.
read_sdc $project_root/constraints/ketou_tmu.func.sdc
set_propagated_clock [all_clocks]
foreach corner $top_corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

eco_round_check [file rootname [file tail $::env(CHECK_DB)]] $::env(CHECK_CHANGED) $top_corners
