# ============================================================================
# swap_to_slvt.tcl
# Bad input for the SLVT check
# ============================================================================

# Swaps every LVT and RVT cell that has an SLVT twin, so that the share
# lies far over the limit, and writes the database to SLVT_BAD_DB.
read_db $::env(SLVT_SOURCE_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} { continue }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} { continue }
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SLVT_BAD_DB)
