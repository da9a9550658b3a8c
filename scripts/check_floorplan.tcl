# Holds the placed mstg and the flow's settings to the floorplan and scan targets
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out/4_global_place.odb"}]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

# A miss that the README lists with its figure, reported without failing the check
set misses 0
proc miss {message} {
  puts "check_floorplan: MISS $message"
  incr ::misses
}

# A section passes when it added no failure since the last one
set section_failures 0
proc pass {message} {
  if {$::failures == $::section_failures} {
    puts "check_floorplan: ok   $message"
  }
  set ::section_failures $::failures
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "flow setting $name is not set"
    return ""
  }
  return $::env($name)
}

read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# A planted fault, to show that the check fails
if {[info exists ::env(CHECK_CASE)]} {
  puts "check_floorplan: planting $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Outline and utilization
# The outline is sized from the scan-swapped cells and the macros, so their share of the core is held
# to the target in the database from before placement, which has no repair buffers yet.
set utilization_target 53.0
set aspect_target 1.2
if {[setting FP_UTILIZATION] != $utilization_target || [setting FP_ASPECT] != $aspect_target} {
  fail "flow settings give utilization [setting FP_UTILIZATION]% and aspect [setting FP_ASPECT], not $utilization_target% and $aspect_target"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $aspect_target) > 0.01} {
  fail [format "core aspect %.3f, not %.1f wider than tall" $aspect $aspect_target]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
}

proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
# The outline froze at the target with release 1.0's RTL, and a later RTL keeps it. A starting utilization above
# the target's band but not above FP_UTILIZATION_LISTED is the listed miss of release 4.0's rate terms.
lassign [setting FP_CORE_SIZE] frozen_width frozen_height
if {abs([$core dx] / double($dbu) - $frozen_width) > 0.001 || abs([$core dy] / double($dbu) - $frozen_height) > 0.001} {
  fail [format "core %.3f x %.3f um, not the frozen outline's %s x %s um" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] $frozen_width $frozen_height]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/3_scan.odb
set start [utilization [[$start_db getChip] getBlock]]
set listed [setting FP_UTILIZATION_LISTED]
if {$start < $utilization_target - 0.5 || $start > $listed} {
  fail [format "starting utilization %.2f%%, target %.0f%%" $start $utilization_target]
} elseif {$start > $utilization_target + 0.5} {
  miss [format "starting utilization %.2f%% at the frozen outline, target %.0f%%, listed up to %.1f%%" $start \
    $utilization_target $listed]
} else {
  pass [format "starting utilization %.2f%% after scan swap, %.2f%% in the placed design" $start [utilization $block]]
}

# Macro keep-outs
# No row comes within the halo of an SRAM, nor within the pin channel on its pin edge.
set halo [expr {round([setting FP_MACRO_HALO] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_faces_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}
proc overlaps_rows {block left bottom right top} {
  set count 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
      incr count
    }
  }
  return $count
}
foreach inst $macros {
  set box [$inst getBBox]
  set channel [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [setting FP_SDP_PIN_CHANNEL] : [setting FP_PIN_CHANNEL]}]
  set channel [expr {round($channel * $dbu)}]
  set intruders [overlaps_rows $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[pin_faces_east $inst]} {
    incr intruders [overlaps_rows $block [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    incr intruders [overlaps_rows $block [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {$intruders} {
    fail "$intruders rows enter the keep-out of [$inst getName]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  # Flush with the core edge, or far enough from it for a tapped row
  foreach {gap side} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
      [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
    if {$gap > 0 && $gap < $halo + 5 * $dbu} {
      fail [format "%s stands %.2f um from the %s core edge, too close for a tapped row" [$inst getName] [expr {$gap / double($dbu)}] $side]
    }
  }
}
pass "keep-outs of [llength $macros] SRAMs"

# Legal macros: placed and fixed, on the manufacturing grid, and clear of each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
pass "[llength $macros] SRAMs fixed, on grid and apart"

# Macro orientation
# Every SRAM's pins lie on one edge, which must face its logic: the cells that drive its inputs and those
# that its outputs feed. It fails when turning the macro over would bring its pin edge nearer to them by
# more than a quarter of its width, on average. Ties and nets of more than eight loads are left out,
# since they come from all over the block.
proc edge_distance {x y edge box} {
  set outside [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
  return [expr {abs($x - $edge) + $outside}]
}
set facing 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[pin_faces_east $inst]} {
    set pin_edge [$box xMax]
    set back_edge [$box xMin]
  } else {
    set pin_edge [$box xMin]
    set back_edge [$box xMax]
  }
  set to_pins 0.0
  set to_back 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 9} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      if {[string match TIE* [[$cell getMaster] getName]]} continue
      if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      lassign [$cell getLocation] x y
      set to_pins [expr {$to_pins + [edge_distance $x $y $pin_edge $box]}]
      set to_back [expr {$to_back + [edge_distance $x $y $back_edge $box]}]
      incr count
    }
  }
  if {!$count} {
    fail "[$inst getName] connects to no placed cell"
    continue
  }
  set to_pins [expr {$to_pins / $count / $dbu}]
  set to_back [expr {$to_back / $count / $dbu}]
  if {$to_pins - $to_back > [$box getDX] / 4.0 / $dbu} {
    fail [format "%s (%s) turns its pin edge away from its %d cells: %.1f um from the pin edge on average, %.1f from the back" \
      [$inst getName] [$inst getOrient] $count $to_pins $to_back]
  } else {
    incr facing
  }
}
pass "$facing SRAMs face their logic"

# SRAM columns: each stream's tile above its queue, the SDP SRAM on the east edge
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {g_stream\\?\[([0-9]+)} $name -> stream
      set tile($stream) $box
    }
    fakeregfile_128x64 {
      regexp {g_stream\\?\[([0-9]+)} $name -> stream
      set queue($stream) $box
    }
    fakeram7_64x256 {
      if {[$box xMax] != [$core xMax] || [pin_faces_east $inst]} {
        fail "the SDP SRAM is not on the east edge facing west"
      }
    }
  }
}
foreach stream [lsort -integer [array names tile]] {
  if {![info exists queue($stream)] || [$queue($stream) yMax] >= [$tile($stream) yMin]} {
    fail "stream $stream has no queue SRAM below its tile SRAM"
  }
}
pass "[array size tile] stream columns"

# Pin sides by interface
set expected {
  {^(phy_|lclk$|lclk_rst_n$)} south
  {^(host_|hclk$|hclk_rst_n$)} north
  {^(aux_|auxclk$|auxclk_rst_n$|scan_)} west
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $expected {
    if {[regexp $pattern $name]} {
      set side $edge
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    fail "port $name has no interface edge or no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$on_edge} {
    fail "port $name is not on the $side edge"
    incr misplaced
  }
  if {[scan $layer M%d number] != 1 || $number > 7} {
    fail "port $name is on $layer"
  }
  if {$name eq "lclk"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($centre - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
      fail "lclk is not at the centre of the south edge"
    }
  }
  incr checked
}
pass "$checked ports on their interface edges"

# Routing layers
foreach name {ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS} {
  if {![regexp {^M([0-9])-M([0-9])$} [setting $name] -> low high] || $low < 1 || $high > 7} {
    fail "$name is [setting $name], outside M1 to M7"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires supply wires above M7"
}
pass "signal layers [setting ROUTE_SIGNAL_LAYERS], clock layers [setting ROUTE_CLOCK_LAYERS]"

# Scan flops
# Every flop but the reset synchronizers' is a scan flop whose SE reaches scan_en through buffers only;
# the chains come later.
proc buffered_from {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set plain 0
set scan 0
set loose 0
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr loose
    } elseif {![dict exists $enables $enable]} {
      dict set enables $enable [buffered_from $enable scan_en]
    }
    if {$enable ne "NULL" && ![dict get $enables $enable]} {
      incr loose
    }
  } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQNx1* $master]} {
    incr plain
  }
}
if {$plain || $loose || !$scan} {
  fail "$plain flops without scan and $loose scan flops off scan_en, of $scan"
}
pass "$scan scan flops on scan_en"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts [expr {$misses ? "check_floorplan: PASS with $misses listed miss" : "check_floorplan: PASS"}]
