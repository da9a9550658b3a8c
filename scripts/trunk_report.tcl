# Per-region lclk trunk report of one corner and mode

set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set report_file $::env(OWN_REPORT)
array set limit {insertion 350 skew 80 phy_early 60 phy_late 140 enable_setup 0 enable_hold 0 sram_gates 13}
array set limit {lead_low 10 lead_high 30 sdp_lead_low 0 read_early 140 read_late 215}

# One corner a session, the SRAMs' typical view with it
suppress_message STA 1212
foreach lib [expr {$corner eq "ss" ? $::env(FLOW_LIBS) : $::env(BACKEND_FAST_LIBS)}] {
  read_liberty $lib
}
if {![file exists $::env(OWN_DB)]} {
  error "trunk report: no database $::env(OWN_DB)"
}
read_db $::env(OWN_DB)
set block [ord::get_db_block]

# A case file may plant faults in the database or tighten the limits above.
if {[info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
  source $::env(OWN_CASE)
}

# Parasitics: extracted where the database is routed, estimated from placement before that
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[[[$block findBTerm lclk] getNet] getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted (OpenRCX, platform rules)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no routed wires in the database"
}

set ::clock_tree_built 1
read_sdc flow/sdc/mstg.$mode.sdc
set_propagated_clock [all_clocks]
sta::find_requireds

set lines [list "trunk report: [file tail $::env(OWN_DB)], corner $corner, mode $mode, parasitics $parasitics"]
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Early or late arrival of the rising edge at a pin, in ps from the edge at the lclk pin. The shift
# mode's scan_clk enters at the same pin.
proc arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (?:lclk|scan_clk) \^ \(clock prop\)} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "trunk report: no propagated lclk edge at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# SRAM gates
# An SRAM's wrapper holds its macro (u_macro) and the clock gates of its clock pins (u_gate, u_gate_write,
# u_gate_read), so an ICG two levels below the wrapper of a macro is an SRAM gate. Every other ICG is a
# regional gate.
set wrappers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set wrappers [join [lrange [split [$inst getName] .] 0 end-1] .] [$inst getName]
  }
}
proc wrapper_of_gate {name} {
  return [join [lrange [split $name .] 0 end-2] .]
}
proc sram_gate {name} {
  return [dict exists $::wrappers [wrapper_of_gate $name]]
}

# Clock tree walk
# Every sink below the lclk pin, through the tree's buffers and the gates, with the drivers on its way,
# the regional gate above it and the nearest gate of any kind. A sink below an SRAM gate stays in the
# region of the regional gate above that. The pin itself is the first driver, with no pessimism of its own.
set sinks {}
set pending [list [list [[$block findBTerm lclk] getNet] lclk "" ""]]
set gate_pins {}
set credit [dict create lclk 0.0]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net path gate nearest
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    set below $gate
    set closest $nearest
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set output Y
    } elseif {[string match ICG* $master]} {
      set output GCLK
      set closest [$inst getName]
      if {![sram_gate $closest]} {
        set below $closest
      }
      dict set gate_pins $closest [pin_of $iterm]
    }
    if {$output eq ""} {
      set pin [pin_of $iterm]
      lappend sinks [list [$inst getName] $pin $path $gate [arrival $pin min] [arrival $pin max] \
        [[$inst getMaster] isBlock] $nearest]
      continue
    }
    set driven [$inst findITerm $output]
    if {[$driven getNet] eq "NULL"} continue
    set node [get_full_name [pin_of $driven]]
    dict set credit $node [expr {[arrival [pin_of $driven] max] - [arrival [pin_of $driven] min]}]
    lappend pending [list [$driven getNet] [concat $path [list $node]] $below $closest]
  }
}
if {[dict size $gate_pins] == 0} {
  error "trunk report: no ICG on the lclk tree"
}

# Worst skew among sinks
# Each pair of sinks gets the timer's credit for the clock path that they share, that is the late less
# the early arrival at the output of their last common driver. Returns the latest late arrival, the
# earliest early one and the worst pair below the driver at position depth of the paths.
proc subtree {members depth} {
  set node [lindex $members 0 2 $depth]
  set children {}
  set groups [dict create]
  foreach member $members {
    lassign $member name pin path gate early late
    if {[llength $path] == $depth + 1} {
      lappend children [list $late $early 0.0]
    } else {
      dict lappend groups [lindex $path $depth+1] $member
    }
  }
  foreach key [dict keys $groups] {
    lappend children [subtree [dict get $groups $key] [expr {$depth + 1}]]
  }
  set skew [tcl::mathfunc::max {*}[lmap child $children {lindex $child 2}]]
  if {[llength $children] > 1} {
    set by_late [lsort -real -decreasing -index 0 $children]
    set by_early [lsort -real -index 1 $children]
    set latest [lindex $by_late 0]
    set earliest [lindex $by_early 0]
    if {$latest ne $earliest} {
      set pair [expr {[lindex $latest 0] - [lindex $earliest 1]}]
    } else {
      set pair [expr {max([lindex $latest 0] - [lindex $by_early 1 1], [lindex $by_late 1 0] - [lindex $earliest 1])}]
    }
    set skew [expr {max($skew, $pair - [dict get $::credit $node])}]
  }
  set late [tcl::mathfunc::max {*}[lmap child $children {lindex $child 0}]]
  set early [tcl::mathfunc::min {*}[lmap child $children {lindex $child 1}]]
  return [list $late $early $skew]
}

# Regions
# The PHY row by its unit, each regional gate's sinks by the gate above them, and the rest of the ungated
# sinks by the first driver below the path that they all share.
set regions [dict create]
set ungated {}
foreach sink $sinks {
  lassign $sink name pin path gate
  if {[string match u_phy_port.* $name]} {
    dict lappend regions "PHY row" $sink
  } elseif {$gate ne ""} {
    dict lappend regions $gate $sink
  } else {
    lappend ungated $sink
  }
}
set common 0
while {[llength [lsort -unique [lmap sink $ungated {lindex $sink 2 $common+1}]]] == 1} {
  incr common
}
foreach sink $ungated {
  dict lappend regions "ungated [lindex $sink 2 $common+1]" $sink
}

set labels [dict create]
foreach region [dict keys $regions] {
  set label [plain $region]
  regsub {^ungated (\S+)/\S+$} $label {ungated below \1} label
  regsub {^u_gate_ctl\.(.*)\.u_icg$} $label {gate \1} label
  dict set labels $region $label
}

# Units
# A sink's unit is the instance in the top module that holds it, named with its module from the top
# module's source. Synthesis leaves a few flops without an instance path (the address register that it
# splits off a memory read, for example), so such a sink is counted in the unit that holds most of the
# registers in the fan-in of its data pin.
set modules [dict create]
set stream [open rtl/mstg.sv]
foreach {- module instance} [regexp -all -inline -line {^\s*(mstg_\w+)\s+(?:#\s*\(.*\)\s*)?(u_\w+)\s*\(} [read $stream]] {
  dict set modules $instance $module
}
close $stream

proc unit_of {name} {
  set path {}
  foreach segment [lrange [split [plain $name] .] 0 end-1] {
    lappend path $segment
    regsub {\[\d+\]$} $segment {} base
    if {[dict exists $::modules $base]} {
      return "[join $path .] ([dict get $::modules $base])"
    }
  }
  return ""
}

proc fanin_unit {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return ""
  }
  set nets [list [$data getNet]]
  set seen [dict create]
  set counts [dict create]
  while {[llength $nets] && [dict size $seen] < 20000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[dict exists $seen $driver]} continue
      dict set seen $driver 1
      if {[$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
        set unit [unit_of [$driver getName]]
        if {$unit ne ""} {
          dict incr counts $unit
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  if {![dict size $counts]} {
    return ""
  }
  return [lindex [lsort -integer -decreasing -index 1 [lmap {unit count} $counts {list $unit $count}]] 0 0]
}

set inferred [dict create]
foreach region [dict keys $regions] {
  set members {}
  foreach member [dict get $regions $region] {
    set unit [unit_of [lindex $member 0]]
    if {$unit eq ""} {
      set unit [fanin_unit [$block findInst [lindex $member 0]]]
      if {$unit eq ""} {
        set unit "mstg (top level)"
      }
      dict lappend inferred $region $unit
    }
    lappend members [linsert $member end $unit]
  }
  dict set regions $region $members
}

# Region table
# Insertion, skew and the PHY row's window are the specification's figures at SS in the functional mode.
if {$corner eq "ss" && $mode eq "func"} {
  lappend lines "" [format "%-34s %6s %9s %9s %9s %9s  %s" Region Sinks "Gate pin" Earliest Latest Skew Units]
  foreach region [lsort [dict keys $regions]] {
    set members [dict get $regions $region]
    set label [dict get $labels $region]
    lassign [subtree $members 0] late early skew
    set units {}
    foreach member $members {
      dict incr units [lindex $member end]
    }
    set units [lrange [lmap entry [lsort -integer -decreasing -index 1 [lmap {unit count} $units {list $unit $count}]] {lindex $entry 0}] 0 2]
    set gate_late ""
    if {[dict exists $gate_pins $region]} {
      set gate_late [format %.1f [arrival [dict get $gate_pins $region] max]]
      if {$skew > $limit(skew)} {
        fail [format "skew under %s is %.1f ps, over %s ps" $label $skew $limit(skew)]
      }
    } elseif {$region eq "PHY row"} {
      if {$early < $limit(phy_early) || $late > $limit(phy_late)} {
        fail [format "PHY row at %.1f to %.1f ps, outside %s to %s ps" $early $late $limit(phy_early) $limit(phy_late)]
      }
    }
    if {$late > $limit(insertion)} {
      fail [format "insertion of %s is %.1f ps, over %s ps" $label $late $limit(insertion)]
    }
    lappend lines [format "%-34s %6d %9s %9.1f %9.1f %9.1f  %s" $label [llength $members] $gate_late $early $late $skew [join $units ", "]]
  }
  lappend lines "" "Arrivals are in ps from the edge at the lclk pin, early at x 0.95 and late at x 1.05. Skew is the worst late" \
    "less early arrival over every pair of sinks, less the pessimism of the clock path that the pair shares." \
    "An SRAM clock pin counts in the region of the regional gate or branch above its SRAM gate."
  if {[dict size $inferred]} {
    lappend lines "Sinks without an instance path (synthesis numbered them) are counted in the unit that holds most of the" \
      "registers in the fan-in of their data pins:"
    foreach region [lsort [dict keys $inferred]] {
      lappend lines [format "  %d of %s, in %s" [llength [dict get $inferred $region]] [dict get $labels $region] \
        [join [lsort -unique [dict get $inferred $region]] ", "]]
    }
  }
}

# Enable slack of a gate, in ps, or the text of a missing path
proc enable_slack {gate} {
  set pin [get_pins $gate/ENA]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    return [list "" "$setup, $hold"]
  }
  return [list $setup $hold]
}

# Every ICG by its master, the SRAM gates apart
set sram_gates {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[sram_gate [$inst getName]]} {
      lappend sram_gates [$inst getName]
    } else {
      lappend gates [$inst getName]
    }
  }
}
set sram_gates [lsort $sram_gates]

# SRAM clock pins by the SRAM gate above them, each with the earliest and latest register of its region
set sram_pins [dict create]
foreach region [lsort [dict keys $regions]] {
  set registers [lsearch -all -inline -index 6 [dict get $regions $region] 0]
  set register_early [expr {[llength $registers] ? [tcl::mathfunc::min {*}[lmap member $registers {lindex $member 4}]] : ""}]
  set register_late [expr {[llength $registers] ? [tcl::mathfunc::max {*}[lmap member $registers {lindex $member 5}]] : ""}]
  foreach member [lsort -index 0 [lsearch -all -inline -index 6 [dict get $regions $region] 1]] {
    lassign $member name pin path gate early late - nearest
    set label [plain [get_full_name $pin]]
    if {$nearest eq "" || ![sram_gate $nearest]} {
      fail "SRAM clock pin $label has no SRAM gate above it"
      continue
    }
    if {[wrapper_of_gate $nearest] ne [join [lrange [split $name .] 0 end-1] .]} {
      fail "SRAM clock pin $label is below [plain $nearest], the SRAM gate of another wrapper"
    }
    dict lappend sram_pins $nearest [list $label $region $early $late $register_early $register_late]
  }
}

set leads {}

# SRAM gate table
# Each SRAM gate with its region, the arrivals at its clock pin and at the SRAM clock pin below it, the
# SRAM pin's lead on the registers of its region, and its enable's slack
set row "%-46s %-24s %8s %8s %8s %8s %8s %8s %8s %8s"
lappend lines "" [format "%-46s %-24s %17s %17s %17s %17s" "SRAM gate ($corner, $mode)" Region "Gate CLK (ps)" "SRAM pin (ps)" \
  "Lead (ps)" "Enable (ps)"] [format $row "" "" early late early late earliest latest setup hold]
foreach gate $sram_gates {
  set name [string range [plain $gate] 0 end-[string length .u_icg]]
  lassign [enable_slack $gate] setup hold
  if {$setup eq ""} {
    fail "SRAM gate $name/ENA has no timed path ($hold)"
    set setup -
    set hold -
  } else {
    if {$setup < $limit(enable_setup)} {
      fail [format "SRAM gate %s/ENA setup slack %.1f ps" $name $setup]
    }
    if {$hold < $limit(enable_hold)} {
      fail [format "SRAM gate %s/ENA hold slack %.1f ps" $name $hold]
    }
    set setup [format %.1f $setup]
    set hold [format %.1f $hold]
  }
  if {![dict exists $gate_pins $gate]} {
    fail "SRAM gate $name is not on the lclk tree"
    lappend lines [format $row $name - - - - - - - $setup $hold]
    continue
  }
  set clock [dict get $gate_pins $gate]
  set clock_early [format %.1f [arrival $clock min]]
  set clock_late [format %.1f [arrival $clock max]]
  if {![dict exists $sram_pins $gate]} {
    fail "SRAM gate $name clocks no SRAM clock pin"
    lappend lines [format $row $name - $clock_early $clock_late - - - - $setup $hold]
    continue
  }
  foreach entry [dict get $sram_pins $gate] {
    lassign $entry label region early late register_early register_late
    if {$late > $limit(insertion)} {
      fail [format "SRAM clock pin %s: insertion %.1f ps, over %s ps" $label $late $limit(insertion)]
    }
    set first [expr {$register_early eq "" ? "-" : [format %.1f [expr {$register_early - $early}]]}]
    set last [expr {$register_late eq "" ? "-" : [format %.1f [expr {$register_late - $late}]]}]
    lappend lines [format $row $name [dict get $labels $region] $clock_early $clock_late [format %.1f $early] [format %.1f $late] \
      $first $last $setup $hold]
    lappend leads [list $label $early $late $first]
  }
}
if {[llength $sram_gates] < $limit(sram_gates)} {
  fail "fewer than $limit(sram_gates) SRAM gates: [llength $sram_gates] found"
}
lappend lines "" "The SRAM pin's late arrival is its insertion. Its lead is the early arrival of the region's earliest register" \
  "less its own early arrival, and the late arrival of the region's latest register less its own late arrival."

# SRAM lead table
# The tile and queue write pins lead their region's earliest register by lead_low to lead_high, the SDP pin
# leads its region's by at least sdp_lead_low, and the queue read pins on the ungated branch stand at
# read_early to read_late nominal (late arrival without the 5% derate). Judged at SS only.
set lead_row "%-50s %-12s %10s  %-14s %s"
lappend lines "" [format $lead_row "SRAM clock pin ($corner, $mode)" Kind "Figure" "Band (ps)" Verdict]
foreach entry [lsort -index 0 $leads] {
  lassign $entry label early late first
  if {[string match *u_queue_ram.u_macro/rclk $label]} {
    set kind "queue read"
    set figure [expr {$late / 1.05}]
    set low $limit(read_early)
    set high $limit(read_late)
    set band "$low to $high"
  } elseif {[string match u_sdp.* $label]} {
    set kind "SDP"
    set figure $first
    set low $limit(sdp_lead_low)
    set high ""
    set band "$low or more"
  } else {
    set kind [expr {[string match *u_tile_ram.* $label] ? "tile" : "queue write"}]
    set figure $first
    set low $limit(lead_low)
    set high $limit(lead_high)
    set band "$low to $high"
  }
  if {$figure eq "-"} {
    fail "SRAM clock pin $label: no register in its region to lead"
    lappend lines [format $lead_row $label $kind - $band "no region"]
    continue
  }
  set inside [expr {$figure >= $low && ($high eq "" || $figure <= $high)}]
  set verdict [expr {$inside ? "in band" : "outside"}]
  if {$corner ne "ss"} {
    set verdict "not judged at $corner"
  } elseif {!$inside} {
    fail [format "SRAM clock pin %s (%s): %.1f ps, outside %s ps" $label $kind $figure $band]
  }
  lappend lines [format $lead_row $label $kind [format %.1f $figure] $band $verdict]
}
lappend lines "" "The figure is the lead on the region's earliest register at early arrivals, and for a queue read pin its" \
  "nominal arrival (late arrival / 1.05)."

# Gate enables
# The regional gates with the setup and hold slack at their enable pins
set gates [lsort $gates]
if {![llength $gates]} {
  error "trunk report: no regional ICG in the database"
}
lappend lines "" [format "%-34s %12s %12s" "Gate enable ($corner, $mode)" "Setup (ps)" "Hold (ps)"]
foreach gate $gates {
  set name [plain $gate]
  lassign [enable_slack $gate] setup hold
  if {$setup eq ""} {
    fail "$name/ENA has no timed path ($hold)"
    lappend lines [format "%-34s %12s" $name $hold]
    continue
  }
  if {$setup < $limit(enable_setup)} {
    fail [format "%s/ENA setup slack %.1f ps" $name $setup]
  }
  if {$hold < $limit(enable_hold)} {
    fail [format "%s/ENA hold slack %.1f ps" $name $hold]
  }
  lappend lines [format "%-34s %12.1f %12.1f" $name $setup $hold]
}

foreach failure $failures {
  lappend lines "FAIL: $failure"
}
lappend lines "" "trunk report $corner $mode: [expr {[llength $failures] ? "FAIL, [llength $failures] misses" : "PASS"}]"
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
