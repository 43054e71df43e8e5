# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# M5 pairs against the macro halos
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   5.4
set m5_offset  0.3
set macro_halo 2.0

# The generator drops a core strap that comes within the M5 spacing of a
# macro halo or runs past the core edge, and keeps the other strap of its
# pair, so the rows there lose one supply. The compact's shifted array put
# a VDD strap 0.056 um short of a halo, and the product's last pair ends
# past the east core edge. The pairs therefore move by whole M5 tracks to
# the offset nearest the usual one at which every pair stands at least
# 0.248 um clear of each halo side that faces rows, or wholly inside the
# halo, and wholly inside the core.
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set grow [expr {round($macro_halo * $dbu)}]
    lappend halos [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}

# Sides as {x keep-out clearance}, the keep-out lying east (1) or west
# (-1) of x. A side inside the next halo, between macros that stand
# back to back, faces no row.
set clearance [expr {round(0.248 * $dbu)}]
set sides [list [list [$core xMin] -1 0] [list [$core xMax] 1 0]]
foreach halo $halos {
  lassign $halo left bottom right top
  foreach {x keep} [list $left 1 $right -1] {
    set covered 0
    foreach other $halos {
      lassign $other other_left other_bottom other_right other_top
      if {$other_left < $x && $x < $other_right && $other_bottom < $top && $bottom < $other_top} {
        set covered 1
      }
    }
    if {!$covered && [$core xMin] < $x && $x < [$core xMax]} {
      lappend sides [list $x $keep $clearance]
    }
  }
}

set width [expr {round($m5_width * $dbu)}]
set span  [expr {2 * $width + round($m5_spacing * $dbu)}]
set pitch [expr {round($m5_pitch * $dbu)}]
set track [[[ord::get_db_tech] findLayer M5] getPitch]
set usual [expr {round($m5_offset * $dbu)}]
set found ""
for {set step 0} {$step * $track < $pitch && $found eq ""} {incr step} {
  foreach offset [list [expr {$usual + $step * $track}] [expr {$usual - $step * $track}]] {
    set offset [expr {($offset % $pitch + $pitch) % $pitch}]
    set first  [expr {[$core xMin] + $offset - $width / 2}]
    set clear  1
    foreach side $sides {
      lassign $side x keep gap
      set index [expr {($x - $first) / $pitch}]
      foreach pair [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        set pair_left [expr {$first + $pair * $pitch}]
        if {($keep > 0 && $pair_left + $span > $x - $gap && $pair_left < $x)
            || ($keep < 0 && $pair_left < $x + $gap && $pair_left + $span > $x)} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set found $offset
      break
    }
  }
}
if {$found eq ""} {
  utl::error FLW 931 "No M5 offset keeps every pair clear of the macro halos."
}
set m5_offset [expr {$found / double($dbu)}]
utl::info FLW 932 "M5 pairs at offset [format %.3f $m5_offset] um, clear of the core edges and of [expr {[llength $sides] - 2}] halo edges."

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 5.0

# ----------------------------------------------------------------------
# M7 straps between the bands
# ----------------------------------------------------------------------

# The trace-bus bands take no power wire or via, so M6 reaches M8 only
# through M7 straps in the gaps between them. Each gap gets as many
# VSS and VDD pairs as fit at 10.8 um, centred in it.
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
if {[llength $bands] == 0} {
  utl::error FLW 930 "No M7 bands found; they are made before the grid."
}

set strap_width 0.544
set pair_pitch  10.8
set pair_span   [expr {$pair_pitch / 2 + $strap_width}]
set clearance   1.0

set gap_left $core_left
foreach band [concat [lsort -real -index 0 $bands] [list [list $core_right $core_right]]] {
  lassign $band band_left band_right
  set width [expr {$band_left - $gap_left - 2 * $clearance}]
  if {$width >= $pair_span} {
    set pairs  [expr {int(($width - $pair_span) / $pair_pitch) + 1}]
    set span   [expr {($pairs - 1) * $pair_pitch + $pair_span}]
    set offset [expr {$gap_left + $clearance + ($width - $span) / 2 + $strap_width / 2 - $core_left}]
    add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $pair_pitch \
      -offset [format %.3f $offset] -number_of_straps $pairs
  }
  set gap_left $band_right
}

# ----------------------------------------------------------------------
# Core connections
# ----------------------------------------------------------------------

# Above M6 the cut pitches are set by hand, because pdngen's own break
# the V6 and V7 spacing rules and the V8 layout.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# The macros' supply pins run across them on M4. M5 straps over each
# macro reach them and carry the current up to the core's M6 straps.
# The bin banks draw the most current for their size and stand in the
# corner, outside the M7 bands, so they get M6 and M7 straps of their
# own down from the M8 mesh. Without them their ground dropped 2.4 %
# in run r4.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.8   -pitch 2.7  -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name weights -voltage_domains CORE -macro -cells fakeram7_256x256 -halo $macro_halo
add_pdn_stripe -grid weights -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid weights -layers {M4 M5}
add_pdn_connect -grid weights -layers {M5 M6}
