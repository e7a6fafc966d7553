# ============================================================================
# pdn.tcl
# Slice power grid, M1 to M6
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/kit.tcl

read_db $::env(SLICE_BUILD)/2_2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The supply pins are the M6 straps, which the top reaches with stacked vias
# from its M8 and M9 mesh. The slice has no metal above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M1 and M2 rails are 18 nm wide, about 46 ohm a micron. Where a row
# segment between two macros met one M5 strap at 5.4 um, a clock buffer at
# its far end dropped 6.5 mV (run slice_route_2), so the straps are at 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply rails run on M4 across the whole macro. At the core's
# 5.4 um pitch only one or two M5 straps crossed a register file, and each
# macro's current went up through a handful of V4 and V5 cuts: the routed
# slice of run slice_route_1 dropped 1.9% at the chroma register files. Over
# each macro and its halo the grid adds M5 straps at 1.08 um, which meet
# every M4 rail of the macro and the core's M6 straps, now at 2.7 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $::env(SLICE_BUILD)/2_3_pdn.odb
