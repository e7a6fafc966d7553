# ============================================================================
# scan_swap.tcl
# Replace plain flip-flops with ASAP7 scan flip-flops
# ============================================================================

# DFFHQNxN and SDFHxN both drive QN = !D in function, so the swap keeps the
# logic. Flip-flops with an asynchronous set or reset (the reset synchronizer
# stages) have no scan twin and stay as they are.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc scan_is_async {master} {
  foreach name {RESETN SETN} {
    if {[$master findMTerm $name] ne "NULL"} { return 1 }
  }
  return 0
}

# Scan-ready area that a swap would add, for sizing the core ahead of it.
proc scan_swap_area {block} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set added 0.0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set old [$inst getMaster]
    set new [$db findMaster $twin]
    set added [expr {$added + (double([$new getWidth]) - [$old getWidth]) * [$old getHeight] / $dbu / $dbu}]
  }
  return $added
}

# Instances whose names match a pattern in keep stay without scan too.
proc scan_swap {block enable_port {keep {}}} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_swap: port $enable_port has no net"
  }

  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![scan_is_flop $master] || [string match SDF* [$master getName]]} continue
    set twin [scan_twin [$master getName]]
    set kept_by_name 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} { set kept_by_name 1 }
    }
    if {$kept_by_name} {
      lappend kept [$inst getName]
      continue
    }
    if {$twin eq ""} {
      if {[scan_is_async $master]} {
        lappend kept [$inst getName]
        continue
      }
      error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }

    # Swap one flop
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }

  puts [format "scan_swap: %d flip-flops swapped, %d kept without scan" $swapped [llength $kept]]
  foreach name $kept {
    puts "scan_swap: kept $name"
  }
  return $swapped
}
