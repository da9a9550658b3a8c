# Metal-revision tie pairs of u_cfg

# The pairs by bit: each mstg_revision_bit instance holds one TIEHI and one TIELO, exactly one of them
# loaded. The result is a dict of bit to {loaded unloaded bit_net}, and the stage stops unless exactly
# REVISION_BITS pairs are found.
proc revision_pairs {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName] -> level]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $::env(REVISION_CELLS) $name]} continue
    set parent [join [lrange [split $name .] 0 end-1] .]
    dict lappend cells $parent [list $level $inst]
  }

  set pairs [dict create]
  dict for {parent members} $cells {
    if {![regexp {\[([0-9]+)\][^\[]*$} $parent -> bit]} {
      error "revision: $parent has no bit index"
    }
    if {[lsort [lmap member $members {lindex $member 0}]] ne {HI LO}} {
      error "revision: $parent holds [llength $members] tie cells, not one TIEHI and one TIELO"
    }
    if {[dict exists $pairs $bit]} {
      error "revision: bit $bit found twice"
    }
    set loaded {}
    set unloaded {}
    foreach member $members {
      set inst [lindex $member 1]
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads} {
        lappend loaded [list $inst $net]
      } else {
        lappend unloaded $inst
      }
    }
    if {[llength $loaded] != 1} {
      error "revision: $parent has [llength $loaded] loaded tie cells, not one"
    }
    lassign [lindex $loaded 0] cell net
    dict set pairs $bit [list $cell [lindex $unloaded 0] $net [revision_buffer_of $net]]
  }

  set found [lsort -integer [dict keys $pairs]]
  set expected {}
  for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    lappend expected $bit
  }
  if {$found ne $expected} {
    error "revision: found pairs for bits {$found} matching $::env(REVISION_CELLS), expected bits 0 to [expr {$::env(REVISION_BITS) - 1}]"
  }
  return $pairs
}

# The bit's buffer: the one load of the bit net, a REVISION_BUFFER named u_level_buf beside the pair's cells,
# or "" where the bit net has no such buffer (a layout from before release 3.0, or the floorplan before
# revision_keep has inserted it)
proc revision_buffer_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] ne $::env(REVISION_BUFFER) || ![string match *.u_level_buf [string map {\\ {}} [$inst getName]]]} {
    return ""
  }
  return $inst
}

# The bit's buffer, inserted between the bit net and its loads in the read logic, so that the bit net runs
# only inside the group, from the loaded cell to the buffer's input, and a metal fix routes it again there
# alone. The loads move to a new net on the buffer's output, named level_buf beside the bit net.
proc revision_buffer_insert {pair} {
  lassign $pair loaded unloaded net buffer
  if {$buffer ne ""} {
    return $buffer
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(REVISION_BUFFER)]
  if {$master eq "NULL"} {
    error "revision: no master $::env(REVISION_BUFFER)"
  }
  if {[llength [$net getBTerms]]} {
    error "revision: bit net [string map {\\ {}} [$net getName]] reaches a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "revision: bit net [string map {\\ {}} [$net getName]] has no load"
  }
  set raw [$loaded getName]
  set prefix [string range $raw 0 [string last . $raw]]
  set buffer [odb::dbInst_create $block $master ${prefix}u_level_buf]
  set out [odb::dbNet_create $block ${prefix}level_buf]
  if {$buffer eq "NULL" || $out eq "NULL"} {
    error "revision: ${prefix}u_level_buf or ${prefix}level_buf exists"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    } else {
      $iterm connect $out
    }
  }
  return $buffer
}

# Cells and bit nets kept from repair. Tie repair would otherwise put a new tie beside each load and delete
# both cells of the pair, so the metal fix would have nothing to move the bit to.
# The cells' supply pins are joined to VDD and VSS first, because global_connect leaves dont_touch cells out
# and a dont_touch cell's pins can no longer be connected.
proc revision_keep {pairs} {
  set block [ord::get_db_block]
  foreach {name type} {VDD POWER VSS GROUND} {
    set supply [$block findNet $name]
    if {$supply eq "NULL"} {
      set supply [odb::dbNet_create $block $name]
      $supply setSpecial
      $supply setSigType $type
    }
    dict set supplies $type $supply
  }
  set buffers 0
  dict for {bit pair} $pairs {
    lassign $pair loaded unloaded net buffer
    if {$buffer eq ""} {
      set buffer [revision_buffer_insert $pair]
      incr buffers
    }
    foreach inst [list $loaded $unloaded $buffer] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          $iterm connect [dict get $supplies $type]
          $iterm setSpecial
        }
      }
    }
    $loaded setDoNotTouch 1
    $unloaded setDoNotTouch 1
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "revision: $buffers bit buffers ($::env(REVISION_BUFFER)) inserted, [dict size $pairs] tie pairs, their buffers and bit nets set dont_touch"
}

# The register read logic of u_cfg: the gates from the bit nets forward to the first registers
proc revision_read_logic {pairs} {
  set frontier {}
  dict for {bit pair} $pairs {
    foreach iterm [[lindex $pair 2] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend frontier [$iterm getInst]
      }
    }
  }
  set logic [dict create]
  set registers {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
      if {[dict exists $logic $inst]} continue
      dict set logic $inst 1
      if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend registers [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return [list [dict keys $logic] [lsort -dictionary $registers]]
}

# Slot of each cell in the group: two bits a row, with PLACE_PAD sites on both sides of every cell. A bit with
# a buffer takes its unused cell, its buffer and its loaded cell from left to right, so that the buffer's input
# pin, at its left edge in both row orientations, faces the unused cell; a bit without one (a layout from
# before release 3.0) takes its TIEHI left of its TIELO. Columns are in sites and rows in rows from the
# group's lower left corner.
proc revision_slots {pairs site_width} {
  set pad $::env(PLACE_PAD)
  set slots {}
  set row_sites [dict create]
  dict for {bit pair} $pairs {
    lassign $pair loaded unloaded net buffer
    set row [expr {$bit / 2}]
    set column [expr {[dict exists $row_sites $row] ? [dict get $row_sites $row] : 0}]
    if {$buffer ne ""} {
      set order [list $unloaded $buffer $loaded]
    } else {
      set order [lsort -command revision_by_master [list $loaded $unloaded]]
    }
    foreach inst $order {
      set width [expr {[[$inst getMaster] getWidth] / $site_width}]
      lappend slots [list $inst $row [expr {$column + $pad}] $width]
      incr column [expr {$width + 2 * $pad}]
    }
    dict set row_sites $row $column
  }
  return $slots
}

proc revision_by_master {a b} {
  return [string compare [[$a getMaster] getName] [[$b getMaster] getName]]
}

# The group beside the read logic. The group's origin is searched outward from the mean position of the read
# logic for the nearest spot where every slot lies on a row and clear of fixed cells and blockages. The
# cells are then LOCKED, so that every later legalization leaves the group as it is.
proc revision_place {pairs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [revision_read_logic $pairs] logic registers
  set sx 0.0
  set sy 0.0
  foreach inst $logic {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set anchor_x [expr {$sx / [llength $logic]}]
  set anchor_y [expr {$sy / [llength $logic]}]
  puts [format "revision: read logic of %d cells ending at %d registers (%s to %s), centred at %.2f %.2f um" \
    [llength $logic] [llength $registers] [lindex $registers 0] [lindex $registers end] \
    [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]]

  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set slots [revision_slots $pairs $site_width]
  set group_sites [tcl::mathfunc::max {*}[lmap slot $slots {expr {[lindex $slot 2] + [lindex $slot 3] + $::env(PLACE_PAD)}}]]
  set group_rows [expr {[tcl::mathfunc::max {*}[lmap slot $slots {lindex $slot 1}]] + 1}]

  # Fixed cells and blockages within 15 um of the anchor
  set reach [expr {15 * $dbu}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {abs([$box xMin] - $anchor_x) > $reach + [$box getDX] || abs([$box yMin] - $anchor_y) > $reach + [$box getDY]} continue
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set core [$block getCoreArea]
  set base_x [expr {[$core xMin] + round(($anchor_x - [$core xMin]) / $site_width - $group_sites / 2.0) * $site_width}]
  set base_y [expr {[$core yMin] + round(($anchor_y - [$core yMin]) / $row_height - $group_rows / 2.0) * $row_height}]
  set candidates {}
  for {set dy -40} {$dy <= 40} {incr dy} {
    for {set dx -200} {$dx <= 200} {incr dx 2} {
      lappend candidates [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
    }
  }
  # A slot keeps its padding clear as well, since a fixed cell (a tap) inside it fails the placement check
  set pad_width [expr {$::env(PLACE_PAD) * $site_width}]
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost dx dy
    set origin_x [expr {$base_x + $dx * $site_width}]
    set origin_y [expr {$base_y + $dy * $row_height}]
    set spots {}
    foreach slot $slots {
      lassign $slot inst row column width
      set x [expr {$origin_x + $column * $site_width}]
      set y [expr {$origin_y + $row * $row_height}]
      set right [expr {$x + $width * $site_width}]
      set orient ""
      if {[dict exists $rows $y]} {
        foreach segment [dict get $rows $y] {
          lassign $segment row_left row_right row_orient
          if {$x >= $row_left && $right <= $row_right} {
            set orient $row_orient
          }
        }
      }
      if {$orient eq ""} break
      foreach obstacle $obstacles {
        lassign $obstacle left bottom obstacle_right top
        if {$x - $pad_width < $obstacle_right && $right + $pad_width > $left && $y < $top && $y + $row_height > $bottom} {
          set orient ""
          break
        }
      }
      if {$orient eq ""} break
      lappend spots [list $inst $x $y $orient]
    }
    if {[llength $spots] == [llength $slots]} {
      set best [list $cost $spots]
      break
    }
  }
  if {$best eq ""} {
    error "revision: no room for the group within 40 rows and 200 sites of the read logic"
  }

  foreach spot [lindex $best 1] {
    lassign $spot inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  set box [revision_extent $pairs]
  puts [format "revision: group of %d cells at %.3f %.3f to %.3f %.3f um, %.2f um from the centre of the read logic" \
    [llength $slots] {*}[lmap value $box {expr {$value / double($dbu)}}] [expr {[lindex $best 0] / double($dbu)}]]
}

# Lower left and upper right corners of the group, in database units
proc revision_extent {pairs} {
  set xs {}
  set ys {}
  dict for {bit pair} $pairs {
    foreach inst [lsearch -all -inline -not -exact [list [lindex $pair 0] [lindex $pair 1] [lindex $pair 3]] ""] {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Every pair where the group put it, LOCKED and dont_touch, with its bit net on the loaded cell. The stage
# stops otherwise, since a later step has then removed, moved or freed a cell of a pair.
proc revision_check {pairs stage} {
  set now [revision_pairs]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {bit pair} $pairs {
    lassign $pair loaded unloaded net buffer
    lassign [dict get $now $bit] now_loaded now_unloaded now_net now_buffer
    if {$now_loaded ne $loaded || $now_unloaded ne $unloaded || $now_net ne $net || $now_buffer ne $buffer} {
      error "revision: the pair of bit $bit or its buffer changed during $stage"
    }
    if {$buffer eq ""} {
      error "revision: bit $bit has no buffer after $stage"
    }
    foreach inst [list $loaded $unloaded $buffer] {
      if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "LOCKED"} {
        error "revision: [string map {\\ {}} [$inst getName]] is no longer dont_touch and LOCKED after $stage"
      }
    }
    if {![$net isDoNotTouch]} {
      error "revision: bit net [string map {\\ {}} [$net getName]] is no longer dont_touch after $stage"
    }
  }
  set box [revision_extent $pairs]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set slots [revision_slots $pairs [$site getWidth]]
  set width [expr {[tcl::mathfunc::max {*}[lmap slot $slots {expr {[lindex $slot 2] + [lindex $slot 3]}}]] * [$site getWidth]}]
  set height [expr {([tcl::mathfunc::max {*}[lmap slot $slots {lindex $slot 1}]] + 1) * [$site getHeight]}]
  if {[lindex $box 2] - [lindex $box 0] > $width || [lindex $box 3] - [lindex $box 1] > $height} {
    error "revision: the group is split after $stage"
  }
  puts [format "revision: %d pairs after %s, dont_touch and LOCKED, group at %.3f %.3f to %.3f %.3f um" \
    [dict size $pairs] $stage {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Keep-out boxes of one pair, as a list of layer and box {x0 y0 x1 y1} in database units
# A metal fix moves the bit to the unused cell, whose pin then needs a free path on M2 to the pin that the bit
# net ends on: the input of the bit's buffer, which stands between the two tie cells, or on a layout without
# buffers the loaded cell's output. M2 and M3 are kept clear from the far edge of the unused cell to one M2
# pitch short of that pin's tall bar, so the pin keeps the access that it is routed by. M1 takes only the
# gap between the unused cell and its neighbour, because a box over a pin stops the router's pin access. The
# boxes stay half an M2 pitch inside the row, clear of the supply rails on M1 and M2.
proc revision_keepout {pair} {
  lassign $pair loaded unloaded net buffer
  set tech [ord::get_db_tech]
  set pitch [[$tech findLayer M2] getPitch]
  if {$buffer ne ""} {
    set target $buffer
    set direction INPUT
  } else {
    set target $loaded
    set direction OUTPUT
  }
  set used [$target getBBox]
  set free [$unloaded getBBox]
  if {[$used yMin] != [$free yMin]} {
    error "revision: [string map {\\ {}} [$target getName]] and [string map {\\ {}} [$unloaded getName]] lie in different rows"
  }

  set bar ""
  foreach iterm [$target getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne $direction} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M1"} continue
      if {$bar eq "" || [$rect dy] > [lindex $bar 2]} {
        set bar [list [$rect xMin] [$rect xMax] [$rect dy]]
      }
    }
  }
  if {$bar eq ""} {
    error "revision: the [string tolower $direction] pin of [string map {\\ {}} [$target getName]] has no M1 shape"
  }

  set bottom [expr {[$free yMin] + $pitch / 2}]
  set top [expr {[$free yMax] - $pitch / 2}]
  if {[$free xMin] < [$used xMin]} {
    set wide [list [$free xMin] $bottom [expr {[lindex $bar 0] - $pitch}] $top]
    set gap [list [$free xMax] $bottom [$used xMin] $top]
  } else {
    set wide [list [expr {[lindex $bar 1] + $pitch}] $bottom [$free xMax] $top]
    set gap [list [$used xMax] $bottom [$free xMin] $top]
  }
  set boxes {}
  if {[lindex $gap 2] > [lindex $gap 0]} {
    lappend boxes M1 $gap
  }
  lappend boxes M2 $wide M3 $wide
  return $boxes
}

# Routing obstructions over every pair's unused cell, set before detailed routing and kept through the
# post-route rounds, so that no other net's wire or via lies where a metal fix will route the bit
proc revision_block {pairs} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  dict for {bit pair} $pairs {
    foreach {layer box} [revision_keepout $pair] {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
      incr count
    }
  }
  puts "revision: $count routing obstructions over the unused cells of [dict size $pairs] pairs"
}

# The obstructions come out before the final views, so that the final database holds none and a fix's
# route finds the keep-outs free. The stage stops unless every one of them is found.
proc revision_unblock {pairs} {
  set block [ord::get_db_block]
  set expected [dict create]
  dict for {bit pair} $pairs {
    foreach {layer box} [revision_keepout $pair] {
      dict set expected "$layer $box" $bit
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {![dict exists $expected $key]} continue
    odb::dbObstruction_destroy $obstruction
    dict unset expected $key
    incr removed
  }
  if {[dict size $expected]} {
    error "revision: [dict size $expected] routing obstructions of the pairs are missing (bits [lsort -unique -integer [dict values $expected]])"
  }
  puts "revision: $removed routing obstructions removed, [llength [$block getObstructions]] left in the block"
}
