# Read-back of the hand-off abstract in OpenROAD, and the final database's pins for the layout check
#
# Environment: CHECK_DB the final database, CHECK_LEF the abstract to read, CHECK_REFERENCE the file
# to write the database's pins, outline and cells to (read by scripts/handoff_layout.py).
# The abstract must hold the block's outline, every pin of the database with the same direction, use,
# layer and shape, each signal pin on the edge and layer of its interface, and obstructions over the
# whole outline on M1 to M7, with nothing on M8 and above. Prints a FAIL line for each miss and the line
# "lef openroad: PASS|FAIL, ...".

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc um {value} {
  return [string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .]
}

# Interfaces: port patterns, edge and layer, as the architecture plan and the integration notes give them
set plan {
  {phy_* lclk lclk_rst_n} south M5
  {host_* hclk hclk_rst_n} north M5
  {aux_* auxclk auxclk_rst_n scan_*} west M4
}
set power_layer M6
set blocked {M1 M2 M3 M4 M5 M6 M7}
set free {M8 M9 Pad}

proc planned {name} {
  foreach {patterns side layer} $::plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $side $layer]
      }
    }
  }
  return {}
}

# Edge of a shape, by the die edge that it touches
proc side_of {box} {
  lassign $box x1 y1 x2 y2
  lassign $::die_box dx1 dy1 dx2 dy2
  if {$x1 <= $dx1} { return west }
  if {$x2 >= $dx2} { return east }
  if {$y1 <= $dy1} { return south }
  if {$y2 >= $dy2} { return north }
  return inside
}

# The database's pins, relative to the die's origin as in the abstract
proc shapes_of_bterm {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [lindex $::die_box 0]}] \
        [expr {[$box yMin] - [lindex $::die_box 1]}] [expr {[$box xMax] - [lindex $::die_box 0]}] [expr {[$box yMax] - [lindex $::die_box 1]}]]
    }
  }
  return [lsort $shapes]
}

set reference [open $::env(CHECK_REFERENCE).partial w]
puts $reference "block [$block getName]"
puts $reference "die [join [lmap value $die_box {um $value}] { }]"
set pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes [shapes_of_bterm $bterm]
  dict set pins $name [list [$bterm getIoType] [$bterm getSigType] $shapes]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set side [expr {[$bterm getSigType] in {POWER GROUND} ? "straps" : [side_of [lrange $shape 1 end]]}]
    puts $reference "pin $name [$bterm getIoType] [$bterm getSigType] $side $layer [um $x1] [um $y1] [um $x2] [um $y2]"
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
puts $reference "instances [llength [$block getInsts]]"
dict for {master count} $masters {
  set type [[[ord::get_db] findMaster $master] getType]
  puts $reference "master $master $type $count"
}
close $reference
file rename -force $::env(CHECK_REFERENCE).partial $::env(CHECK_REFERENCE)

# Pins of the database against the plan
set sides [dict create]
dict for {name entry} $pins {
  lassign $entry direction use shapes
  if {$use in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne $power_layer} {
      fail "the database's $name is on $layers, not on $power_layer"
    }
    continue
  }
  set expected [planned $name]
  if {![llength $expected]} {
    fail "the database's pin $name belongs to no interface of the plan"
    continue
  }
  if {[llength $shapes] != 1} {
    fail "the database's pin $name has [llength $shapes] shapes"
    continue
  }
  set found [list [side_of [lrange [lindex $shapes 0] 1 end]] [lindex $shapes 0 0]]
  if {$found ne $expected} {
    fail "the database's pin $name is on the [join $found { edge on }], planned on the [join $expected { edge on }]"
  }
  dict lappend sides [join $found " "] $name
}

# The abstract
if {[catch {read_lef $::env(CHECK_LEF)} message]} {
  fail "read_lef $::env(CHECK_LEF): $message"
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fail "the abstract holds no macro [$block getName]"
} else {
  if {[$master getType] ne "BLOCK"} {
    fail "macro [$master getName] is of class [$master getType], not BLOCK"
  }
  set width [expr {[lindex $die_box 2] - [lindex $die_box 0]}]
  set height [expr {[lindex $die_box 3] - [lindex $die_box 1]}]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "macro size [um [$master getWidth]] x [um [$master getHeight]], the die [um $width] x [um $height]"
  }

  # Every pin, with its direction, use, layer and shape
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
  }
  dict for {name entry} $pins {
    if {![dict exists $lef_pins $name]} {
      fail "pin $name of the database is missing from the abstract"
    } elseif {[dict get $lef_pins $name] ne $entry} {
      lassign [dict get $lef_pins $name] direction use shapes
      fail "pin $name is $direction $use with [llength $shapes] shapes on [lsort -unique [lmap shape $shapes {lindex $shape 0}]]\
        in the abstract, not as in the database"
    }
  }
  dict for {name entry} $lef_pins {
    if {![dict exists $pins $name]} {
      fail "pin $name of the abstract is not in the database"
    }
  }

  # Obstructions: the whole outline on M1 to M7, nothing above
  set covered {}
  set above {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $free} {
      lappend above $layer
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered $layer
    }
  }
  foreach layer $blocked {
    if {$layer ni $covered} {
      fail "the abstract's obstructions on $layer do not cover the outline"
    }
  }
  dict for {name entry} $lef_pins {
    foreach shape [lindex $entry 2] {
      if {[lindex $shape 0] in $free} {
        lappend above [lindex $shape 0]
      }
    }
  }
  if {[llength $above]} {
    fail "the abstract has shapes on [lsort -unique $above], which the chip routes on"
  }
}

set counts [join [lmap key [lsort [dict keys $sides]] {format "%d %s" [llength [dict get $sides $key]] $key}] ", "]
set verdict [expr {[llength $failures] ? "FAIL, [llength $failures] misses" : "PASS"}]
if {$master ne "NULL"} {
  puts "lef openroad: $verdict, macro [$master getName] class [$master getType] [um [$master getWidth]] x [um [$master getHeight]],\
    [llength [dict keys $lef_pins]] pins (signal pins by edge and layer: $counts; power $power_layer),\
    obstructions over the outline on [join $blocked {, }]"
} else {
  puts "lef openroad: $verdict"
}
exit [expr {[llength $failures] ? 1 : 0}]
