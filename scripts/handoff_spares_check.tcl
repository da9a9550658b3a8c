# Read-back of the spare cell list against the final database
#
# Environment: CHECK_DB the final database, CHECK_VIEW the spare list, CHECK_GROUPS the planned number of
# spare groups, REVISION_CELLS and REVISION_BITS the revision pairs, CHECK_METAL_REVISION (hex, optional) the
# metal revision that the layout's release sets, REVISION_BUFFER the master of each bit's buffer. Prints a FAIL line for each miss and the
# line "spares: PASS|FAIL, ...". A spare that the list marks as wired by a fix must have every input on logic
# and its output loaded; every other spare must still be tied and unloaded. Each revision bit must have both
# cells of its pair, side by side in the group, one driving the bit's buffer alone and the other unloaded,
# with the buffer between them in their row and on to the read logic.
source [file join [file dirname [info script]] handoff_spares_common.tcl]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set planned [expr {$::env(CHECK_GROUPS) * [llength $group_cells]}]

# Spares of the database
set in_database [dict create]
foreach inst [$block getInsts] {
  set spare [spare_of $inst]
  if {[llength $spare]} {
    dict set in_database [lindex $spare 0] [list $inst {*}[lrange $spare 1 end]]
  }
}

# Rows of the list
set listed [dict create]
set revision_listed [dict create]
set columns {instance kind group bit cell master unit region x_um y_um orientation clock net fix}
if {![file exists $::env(CHECK_VIEW)]} {
  fail "no spare list $::env(CHECK_VIEW)"
} else {
  set stream [open $::env(CHECK_VIEW)]
  set header ""
  while {[gets $stream line] >= 0} {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {$header ne $columns} {
        fail "the list's columns are $header, not $columns"
      }
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      fail "a row of [llength $fields] fields: $line"
      continue
    }
    set name [lindex $fields 0]
    if {[dict exists $listed $name] || [dict exists $revision_listed $name]} {
      fail "$name is listed twice"
    }
    switch -- [lindex $fields 1] {
      spare {
        dict set listed $name [lrange $fields 2 end]
      }
      revision {
        dict set revision_listed $name [lrange $fields 2 end]
      }
      default {
        fail "$name is listed as kind [lindex $fields 1], neither spare nor revision"
      }
    }
  }
  close $stream
}

# Each listed spare in the database, in its place
set tied 0
set unloaded 0
set clocked 0
set kept 0
set wired 0
set by_group [dict create]
dict for {name row} $listed {
  lassign $row group bit cell master unit region x y orientation clock net fix
  dict lappend by_group $group [cell_kind $cell]
  if {![dict exists $in_database $name]} {
    fail "$name is listed and not in the database"
    continue
  }
  lassign [dict get $in_database $name] inst own_group own_cell own_unit
  set own_master [[$inst getMaster] getName]
  if {$own_group ne $group || $own_unit ne $unit} {
    fail "$name is listed in group $group of $unit, its name gives group $own_group of $own_unit"
  }
  if {$own_master ne $master || [base_cell $own_master] ne $cell || $own_cell ne $cell} {
    fail "$name is listed as $cell ($master), the database has $own_master"
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed ([$inst getPlacementStatus])"
  }
  lassign [$inst getLocation] own_x own_y
  set place [list [um $own_x] [um $own_y] [$inst getOrient]]
  if {$place ne [list $x $y $orientation]} {
    fail "$name is listed at $x $y $orientation, placed at [join $place { }]"
  }
  if {[$inst isDoNotTouch]} {
    incr kept
  }

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin [$mterm getName]
    set net [$iterm getNet]

    # Clock pin on the listed clock, below the listed region and the unit's own
    if {$pin eq "CLK"} {
      if {$net eq "NULL"} {
        fail "the clock pin of $name is open"
        continue
      }
      lassign [clock_region $net] own_region reason
      set own_clock [plain [$net getName]]
      if {$own_region eq ""} {
        fail "the clock of $name on $own_clock reaches no clock pin, it stops at $reason"
      } elseif {$own_clock ne $clock || $own_region ne $region} {
        fail "$name is clocked on $own_clock below $own_region, listed on $clock below $region"
      } elseif {$own_region ni [dict get $unit_regions $own_unit]} {
        fail "$name of $own_unit is clocked below $own_region, not from its unit's clock"
      } else {
        incr clocked
      }
      continue
    }

    # Inputs on a net that only tie cells drive
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail "input $pin of $name is open"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend drivers "port [$bterm getName]"
      }
      if {![llength $drivers]} {
        fail "input $pin of $name is on [plain [$net getName]], which nothing drives"
      } elseif {$fix ne ""} {
        if {[llength [lsearch -all -inline -regexp $drivers {^TIE(LO|HI)x}]]} {
          fail "input $pin of $name is on the tie net [plain [$net getName]], though the list marks it wired by $fix"
        }
      } elseif {[llength [lsearch -all -inline -not -regexp $drivers {^TIE(LO|HI)x}]]} {
        fail "input $pin of $name is on [plain [$net getName]], driven by [join [lsort -unique $drivers] {, }]"
      } else {
        incr tied
      }
      continue
    }

    # Outputs with no load, or for a spare of the fix with loads
    if {$net eq "NULL"} {
      if {$fix ne ""} {
        fail "output $pin of $name is open, though the list marks it wired by $fix"
      } else {
        incr unloaded
      }
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend others "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
    if {$fix ne ""} {
      if {[llength $others]} {
        incr wired
      } else {
        fail "output $pin of $name drives nothing, though the list marks it wired by $fix"
      }
    } elseif {[llength $others]} {
      set count [llength $others]
      fail "output $pin of $name drives [plain [$net getName]], which has $count other pin[expr {$count > 1 ? "s" : ""}] ([lindex $others 0])"
    } else {
      incr unloaded
    }
  }
  if {$clock ne "" && [$inst findITerm CLK] eq "NULL"} {
    fail "$name is listed with clock $clock and has no clock pin"
  }
}

# Every spare of the database listed, and the plan's count
foreach name [dict keys $in_database] {
  if {![dict exists $listed $name]} {
    fail "$name of the database is not in the list"
  }
}
if {[dict size $listed] != $planned} {
  fail "[dict size $listed] spares listed, the plan has $planned ($::env(CHECK_GROUPS) groups of [llength $group_cells])"
}
if {[dict size $in_database] != $planned} {
  fail "[dict size $in_database] spares in the database, the plan has $planned"
}
set plan_cells [lsort $group_cells]
dict for {group cells} $by_group {
  if {[llength $cells] != [llength $plan_cells]} {
    fail "group $group lists [llength $cells] spares, the plan has [llength $plan_cells]"
  } elseif {[lsort $cells] ne $plan_cells} {
    fail "group $group lists [join [lsort $cells] { }], not the plan's cells"
  }
}
if {[dict size $by_group] != $::env(CHECK_GROUPS)} {
  fail "[dict size $by_group] groups, the plan has $::env(CHECK_GROUPS)"
}

# A bit net's buffer: the net's one load, a REVISION_BUFFER named u_level_buf, dont_touch and placed in the
# pair's row between its two cells, driving on to the read logic. The result is "" or the fault.
proc buffer_fault {bit net first second} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name [plain [$net getName]]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    set pins [lmap iterm $loads {string cat [plain [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]}]
    return "bit net $name of revision bit $bit has [llength $loads] loads ([join $pins {, }]) and [llength [$net getBTerms]] ports, not its buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  set buffer_name [plain [$buffer getName]]
  set master [[$buffer getMaster] getName]
  if {![string match *.u_level_buf $buffer_name] || $master ne $::env(REVISION_BUFFER)} {
    return "bit net $name of revision bit $bit ends on $buffer_name ($master), not a $::env(REVISION_BUFFER) named u_level_buf"
  }
  if {![$buffer isDoNotTouch] || ![$buffer isPlaced]} {
    return "buffer $buffer_name of revision bit $bit is not dont_touch and placed"
  }
  set box [$buffer getBBox]
  set left [expr {min([$first xMax], [$second xMax])}]
  set right [expr {max([$first xMin], [$second xMin])}]
  if {[$box yMin] != [$first yMin] || [$box yMin] != [$second yMin] || [$box xMin] < $left || [$box xMax] > $right} {
    return "buffer $buffer_name of revision bit $bit is not between the two cells of its pair in their row"
  }
  set out [output_net $buffer]
  if {$out eq "NULL" || [$out getITermCount] < 2} {
    return "buffer $buffer_name of revision bit $bit drives no load"
  }
  return ""
}

# Revision pairs
# Both cells of a pair stand within 1 um of each other (centre to centre) and the whole group within a
# square of 5 um, so that a metal-only fix moves each bit net over a short distance inside one group.
set pair_reach 1.0
set group_reach 5.0
set revision_pairs 0
set metal_revision 0
set revision_value ""
if {![info exists ::env(REVISION_CELLS)] || ![info exists ::env(REVISION_BITS)] || ![info exists ::env(REVISION_BUFFER)]} {
  fail "REVISION_CELLS, REVISION_BITS and REVISION_BUFFER are not all set, so the revision pairs cannot be found"
} else {
  set owner [lindex [split $::env(REVISION_CELLS) .] 0]
  set revision [revision_cells]
  set in_revision [dict create]
  dict for {bit cells} $revision {
    foreach inst $cells {
      dict set in_revision [plain [$inst getName]] $bit
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  dict for {bit cells} $revision {
    if {![string is integer -strict $bit] || $bit < 0 || $bit >= $::env(REVISION_BITS)} {
      fail "revision cells [join [lmap inst $cells {plain [$inst getName]}] {, }] belong to no bit from 0 to [expr {$::env(REVISION_BITS) - 1}]"
    }
  }
  for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
    set cells [expr {[dict exists $revision $bit] ? [dict get $revision $bit] : {}}]
    set masters [lsort [lmap inst $cells {regsub {x1_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}}]]
    if {$masters ne {TIEHI TIELO}} {
      fail "revision bit $bit has [expr {[llength $cells] ? [join [lmap inst $cells {plain [$inst getName]}] {, }] : "no cell"}] in the database, not one TIEHI and one TIELO"
      continue
    }

    # Each cell listed as it stands, and kept
    set loaded {}
    foreach inst $cells {
      set name [plain [$inst getName]]
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] own_x own_y
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      set loads [output_loads $inst]
      set own_net [expr {[llength $loads] ? [plain [[output_net $inst] getName]] : ""}]
      if {[llength $loads]} {
        lappend loaded $inst
      }
      if {![dict exists $revision_listed $name]} {
        fail "revision cell $name of bit $bit is not in the list"
      } else {
        lassign [dict get $revision_listed $name] group listed_bit cell listed_master unit region x y orientation clock net fix
        if {$listed_bit ne $bit || $listed_master ne $master || $cell ne [base_cell $master]} {
          fail "$name is listed as $cell ($listed_master) of bit $listed_bit, the database has $master of bit $bit"
        }
        set place [list [um $own_x] [um $own_y] [$inst getOrient]]
        if {$place ne [list $x $y $orientation]} {
          fail "$name is listed at $x $y $orientation, placed at [join $place { }]"
        }
        if {$net ne $own_net} {
          fail "$name is listed with bit net '$net', its output drives '$own_net'"
        }
      }
      if {![$inst isPlaced]} {
        fail "revision cell $name is not placed ([$inst getPlacementStatus])"
      }
      if {![$inst isDoNotTouch]} {
        fail "revision cell $name is not dont_touch"
      }
    }

    # The pair side by side
    lassign $cells first second
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    set apart [expr {(abs(([$first_box xMin] + [$first_box xMax]) - ([$second_box xMin] + [$second_box xMax])) \
      + abs(([$first_box yMin] + [$first_box yMax]) - ([$second_box yMin] + [$second_box yMax]))) / 2.0 / $dbu}]
    if {$apart > $pair_reach} {
      fail [format "revision bit %d is split: %s and %s stand %.2f um apart, more than %.1f um" \
        $bit [plain [$first getName]] [plain [$second getName]] $apart $pair_reach]
    }

    # Exactly one cell on the read logic of the owner, the other unloaded
    if {[llength $loaded] != 1} {
      fail "revision bit $bit has [llength $loaded] loaded cells, not one"
      continue
    }
    set net [output_net [lindex $loaded 0]]
    if {![$net isDoNotTouch]} {
      fail "bit net [plain [$net getName]] of revision bit $bit is not dont_touch"
    }

    # The bit's buffer, the bit net's one load, between the two cells
    set fault [buffer_fault $bit $net $first_box $second_box]
    if {$fault ne ""} {
      fail $fault
      set whole 0
    } else {
      set whole 1
    }
    set registers [read_registers $net]
    set outside [lsearch -all -inline -not -glob $registers $owner.*]
    if {![llength $registers]} {
      fail "bit net [plain [$net getName]] of revision bit $bit reaches no register within 20 gates"
    } elseif {[llength $outside]} {
      fail "bit net [plain [$net getName]] of revision bit $bit reaches [join $outside {, }], outside $owner"
    } elseif {[llength [lsearch -all -inline -glob [output_loads [lindex $loaded 0]] {port *}]]} {
      fail "bit net [plain [$net getName]] of revision bit $bit reaches a port"
    } elseif {$whole} {
      incr revision_pairs
    }
    if {[string match TIEHI* [[[lindex $loaded 0] getMaster] getName]]} {
      set metal_revision [expr {$metal_revision | (1 << $bit)}]
    }
  }
  foreach name [dict keys $revision_listed] {
    if {![dict exists $in_revision $name]} {
      fail "revision cell $name is listed and not in the database"
    }
  }
  if {[llength $xs]} {
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set tall [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$wide > $group_reach || $tall > $group_reach} {
      fail [format "the revision cells spread over %.2f x %.2f um, more than one group of %.1f um" $wide $tall $group_reach]
    }
  }
  set revision_value [format "8'h%02x" $metal_revision]
  if {[info exists ::env(CHECK_METAL_REVISION)] && $::env(CHECK_METAL_REVISION) ne ""
      && $metal_revision != [scan $::env(CHECK_METAL_REVISION) %x]} {
    fail "metal revision $revision_value, the layout's release has 8'h$::env(CHECK_METAL_REVISION)"
  }
}

set state [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "spares: %s, %d listed and %d in the database (plan %d, %d groups of %d), %d wired by a fix as listed, %d inputs tied, %d outputs unloaded, %d flops on their listed clock and region, %d dont_touch, %d of %s revision pairs whole (metal revision %s)" \
  $state [dict size $listed] [dict size $in_database] $planned $::env(CHECK_GROUPS) [llength $group_cells] \
  $wired $tied $unloaded $clocked $kept $revision_pairs [expr {[info exists ::env(REVISION_BITS)] ? $::env(REVISION_BITS) : "?"}] $revision_value]
