# ----------------------------------------------------------------------
# scan_swap.tcl
# Swap every flop for its scan twin
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "Port scan_en has no net."
}

# ----------------------------------------------------------------------
# Flops and their twins
# ----------------------------------------------------------------------

# DFFHQNx1 to x3 have SDFHx1 to x3 as twins of the same flavour, with the
# same inverting output. Any other register or latch has none here and
# stops the step.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_${flavour}"]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    utl::error FLW 911 "[$inst getName] ($master) has no scan twin."
  }
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The masters differ in their pins, so each flop is rebuilt under its own
# name with the same connections, and SE goes to scan_en. SI stays open
# until the chains are stitched after the first placement.
foreach entry $flops {
  lassign $entry flop twin_name
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    utl::error FLW 912 "Scan flop $twin_name is not loaded."
  }

  set name [$flop getName]
  set pins {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

utl::info FLW 913 "Swapped [llength $flops] flops for scan flops."
