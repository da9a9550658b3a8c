# Decap cells beside the clock trees and the PHY row, placed into the free sites of the legal placement
# before detailed routing, so that the router sees their M1 shapes. Sourced by the routing stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(DECAP_REACH) * $dbu)}]

# Switching cells: every clock driver from the ports down, and the PHY port registers
set switching {}
set nets {}
foreach port {lclk hclk auxclk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[$output getNet] eq "NULL"} continue
    lappend switching $inst
    lappend nets [$output getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_phy_port.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend switching $inst
  }
}

# Free intervals of each row
# Cells, macros and hard blockages take their sites. Each gap keeps twice the placer's padding from the
# cells on both sides, so that the repair and hold buffers of later stages still find sites beside their
# pins (with one site, the routing stage's repair moved buffers up to 14 um).
set rows [dict create]
set orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orient [$box yMin] [$row getOrient]
  set site [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set taken [dict create]
proc take {box} {
  global taken rows row_height
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  take [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    take [$blockage getBBox]
  }
}
set pad [expr {2 * $::env(PLACE_PAD) * $site}]
set gaps [dict create]
dict for {y segments} $rows {
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set list {}
  foreach segment $segments {
    lassign $segment left right
    set cursor $left
    foreach span [concat $spans [list [list $right $right]]] {
      lassign $span x0 x1
      if {$x1 <= $cursor || $x0 > $right} continue
      set x0 [expr {min($x0, $right)}]
      set start [expr {$cursor == $left ? $cursor : $cursor + $pad}]
      set end [expr {$x0 == $right ? $x0 : $x0 - $pad}]
      if {$end - $start >= $site} {
        lappend list [list $start $end]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }
  dict set gaps $y $list
}

# Decaps beside each switching cell
# Each takes decap width equal to its own from the gaps of its row and the rows above and below, nearest
# first, within DECAP_REACH.
set masters {}
foreach size {10 6 4 2 1} {
  foreach flavour {L R SL} {
    dict set masters $size$flavour [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_$flavour]
  }
}
set placed 0
set area 0.0
set served 0
set count 0
foreach inst $switching {
  set box [$inst getBBox]
  set want [$box getDX]
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour
  set y0 [$box yMin]
  set candidates {}
  foreach y [list $y0 [expr {$y0 - $row_height}] [expr {$y0 + $row_height}]] {
    if {![dict exists $gaps $y]} continue
    set index 0
    foreach gap [dict get $gaps $y] {
      lassign $gap g0 g1
      set distance [expr {$g1 <= [$box xMin] ? [$box xMin] - $g1 : ($g0 >= [$box xMax] ? $g0 - [$box xMax] : 0)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $y $index]
      }
      incr index
    }
  }
  set got 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance y index
    lassign [lindex [dict get $gaps $y] $index] g0 g1
    set west [expr {$g1 <= [$box xMin]}]
    while {$got < $want} {
      set master ""
      foreach size {10 6 4 2 1} {
        set candidate_master [dict get $masters $size$flavour]
        if {[$candidate_master getWidth] <= $g1 - $g0} {
          set master $candidate_master
          break
        }
      }
      if {$master eq ""} break
      set width [$master getWidth]
      set x [expr {$west ? $g1 - $width : $g0}]
      set decap [odb::dbInst_create $block $master "decap_$count"]
      $decap setOrient [dict get $orient $y]
      $decap setLocation $x $y
      $decap setPlacementStatus PLACED
      incr count
      incr got $width
      set area [expr {$area + $width * [$master getHeight] / double($dbu * $dbu)}]
      if {$west} {
        set g1 [expr {$g1 - $width}]
      } else {
        set g0 [expr {$g0 + $width}]
      }
    }
    dict set gaps $y [lreplace [dict get $gaps $y] $index $index [list $g0 $g1]]
    if {$got >= $want} break
  }
  if {$got >= $want} {
    incr served
  }
}
check_placement -verbose
global_connect
puts [format "decap: %d decap cells, %.1f um2, beside %d of %d clock drivers and PHY registers (%d with less than their own width)" \
  $count $area $served [llength $switching] [expr {[llength $switching] - $served}]]
