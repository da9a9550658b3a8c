# Spare cell list of the hand-off (spares.csv), from the final database
source [file join [file dirname [info script]] handoff_spares_common.tcl]
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Spares that a metal-only fix wired, from the fix stage's own list
set used [dict create]
if {[info exists ::env(HANDOFF_FIX_USED)] && $::env(HANDOFF_FIX_USED) ne ""} {
  set stream [open $::env(HANDOFF_FIX_USED)]
  foreach line [split [read $stream] "\n"] {
    if {$line ne "" && ![string match #* $line]} {
      dict set used $line $::env(HANDOFF_FIX_NAME)
    }
  }
  close $stream
}

# One row a spare
set rows {}
set flops 0
foreach inst [$block getInsts] {
  set spare [spare_of $inst]
  if {![llength $spare]} continue
  lassign $spare name group cell unit
  if {$unit eq ""} {
    error "handoff spares: $name belongs to no unit"
  }
  set master [[$inst getMaster] getName]
  if {[base_cell $master] ne $cell} {
    error "handoff spares: $name is a $master"
  }
  set region ""
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      error "handoff spares: the clock pin of $name is open"
    }
    lassign [clock_region $net] region reason
    if {$region eq ""} {
      error "handoff spares: the clock of $name stops at $reason"
    }
    set clock [plain [$net getName]]
    incr flops
  }
  lassign [$inst getLocation] x y
  set fix [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]
  dict unset used $name
  lappend rows [list $name spare $group "" $cell $master $unit $region [um $x] [um $y] [$inst getOrient] $clock "" $fix]
}
if {[dict size $used]} {
  error "handoff spares: the fix's list names [join [dict keys $used] {, }], which is no spare of the database"
}
if {![llength $rows]} {
  error "handoff spares: no spare cell in $::env(HANDOFF_DB)"
}

# One row a revision cell, with the bit net on the loaded one
set revision_rows {}
set metal_revision 0
dict for {bit cells} [revision_cells] {
  foreach inst $cells {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set unit ""
    foreach {prefix label} $spare_units {
      if {[string first $prefix $name] == 0} {
        set unit $label
      }
    }
    set net ""
    if {[llength [output_loads $inst]]} {
      set net [plain [[output_net $inst] getName]]
      if {[string match TIEHI* $master] && [string is integer -strict $bit]} {
        set metal_revision [expr {$metal_revision | (1 << $bit)}]
      }
    }
    lassign [$inst getLocation] x y
    lappend revision_rows [list $name revision "" $bit [base_cell $master] $master $unit "" [um $x] [um $y] [$inst getOrient] "" $net ""]
  }
}

set view $::env(HANDOFF_OUT)/spares.csv
set stream [open $view.partial w]
puts $stream "# mstg spare cells of [file tail $::env(HANDOFF_DB)], written by scripts/handoff_spares.tcl (make handoff)"
puts $stream "instance,kind,group,bit,cell,master,unit,region,x_um,y_um,orientation,clock,net,fix"
foreach row [lsort -index 2 [lsort -index 0 $rows]] {
  puts $stream [join $row ,]
}
foreach row [lsort -dictionary -index 3 [lsort -index 0 $revision_rows]] {
  puts $stream [join $row ,]
}
close $stream
file rename -force $view.partial $view
set groups [llength [lsort -unique [lmap row $rows {lindex $row 2}]]]
set wired [llength [lsearch -all -not -exact [lmap row $rows {lindex $row end}] ""]]
puts [format "handoff spares: %d spares in %d groups, %d flops, %d wired by a fix, %d revision cells (metal revision 8'h%02x), written to %s" \
  [llength $rows] $groups $flops $wired [llength $revision_rows] $metal_revision $view]
