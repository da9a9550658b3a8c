# Read-back of the spare cell list against the final database
#
# Environment: CHECK_DB the final database, CHECK_VIEW the spare list, CHECK_GROUPS the planned number of
# spare groups. Prints a FAIL line for each miss and the line "spares: PASS|FAIL, ...". A spare that the
# list marks as wired by a fix must have every input on logic and its output loaded; every other spare must
# still be tied and unloaded.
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
set columns {instance group cell master unit region x_um y_um orientation clock fix}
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
    if {[dict exists $listed $name]} {
      fail "$name is listed twice"
    }
    dict set listed $name [lrange $fields 1 end]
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
  lassign $row group cell master unit region x y orientation clock fix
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

set state [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "spares: %s, %d listed and %d in the database (plan %d, %d groups of %d), %d wired by a fix as listed, %d inputs tied, %d outputs unloaded, %d flops on their listed clock and region, %d dont_touch" \
  $state [dict size $listed] [dict size $in_database] $planned $::env(CHECK_GROUPS) [llength $group_cells] \
  $wired $tied $unloaded $clocked $kept]
