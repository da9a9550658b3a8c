# Clock trees of mstg: the lclk trunk and its branches, a tree below each gate and branch, hclk and auxclk
source [file join [file dirname [info script]] common.tcl]

# Libraries at SS and FF, the SRAMs' typical view at both
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(BACKEND_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(FLOW_OUT)/6_stitch.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Spare flops are freed while the trees are built, since the tree builder stops on a dont_touch sink.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match *.spare_g* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
puts "cts: [llength $spare_flops] spare flops on their units' clocks"

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer placed at x y, driven by net, driving a new net of the given name
proc clock_buffer {name master net x y output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set driven [odb::dbNet_create $block $output]
  $driven setSigType CLOCK
  [$inst findITerm Y] connect $driven
  return $driven
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The SRAM clock pin behind an SRAM gate, or "" for a regional gate
proc sram_of_gate {inst} {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return ""
  }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

# lclk sinks by branch
# The crossing branch takes the lclk halves of the FIFOs and handshakes and the lclk reset synchronizers,
# the multiplexer branch the rest of the ungated logic. SRAM gates and any SRAM clock pin without one
# leave their nets until the trees are built, since the tree builder would give the SRAMs a macro tree of
# their own and balance the gates against the registers.
set lclk [[$block findBTerm lclk] getNet]
set phy_sinks {}
set gate_sinks {}
set cross_sinks {}
set mux_sinks {}
set run_sinks [dict create]
set sram_pins {}
foreach iterm [$lclk getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [list $iterm mux $iterm]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set sram [sram_of_gate $inst]
    if {$sram ne ""} {
      lappend sram_pins [list $iterm mux $sram]
    } else {
      lappend gate_sinks $iterm
    }
  } elseif {[string match u_phy_port.* $name]} {
    lappend phy_sinks $iterm
  } elseif {[regexp {^u_(ingress_fifo|response_fifo|topo_handshake|count_handshake|[lha]rst_lclk)\.} $name]} {
    lappend cross_sinks $iterm
  } elseif {[regexp {^g_stream\\?\[([0-9]+)\\?\]\.u_stream\.run_copy} $name -> stream]
            || [regexp {^u_gate_ctl\.run_gate\\?\[([0-9]+)\\?\]} $name -> stream]} {
    dict lappend run_sinks $stream $iterm
  } else {
    lappend mux_sinks $iterm
  }
}
set gates {}
foreach iterm $gate_sinks {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  lappend gates [list $gate $gated]
  foreach sink [$gated getITerms] {
    set inst [$sink getInst]
    if {$inst eq $gate || ![$sink isInputSignal]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins [list $sink [$gate getName] $sink]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set sram [sram_of_gate $inst]
      if {$sram eq ""} {
        error "cts: [$inst getName] is a gate below [$gate getName] that clocks no SRAM"
      }
      lappend sram_pins [list $sink [$gate getName] $sram]
    }
  }
}
foreach pin $sram_pins {
  [lindex $pin 0] disconnect
}
set sram_gates [llength [lsearch -all -inline -not [lmap pin $sram_pins {expr {[lindex $pin 0] eq [lindex $pin 2]}}] 1]]
set run_count [llength [concat {*}[dict values $run_sinks]]]
puts [format "cts: lclk sinks: %d PHY row, %d gates, %d multiplexer branch, %d crossing branch, %d run copies, %d SRAM clock pins (%d behind SRAM gates)" \
  [llength $phy_sinks] [llength $gate_sinks] [llength $mux_sinks] [llength $cross_sinks] $run_count [llength $sram_pins] $sram_gates]

# Root buffer at the lclk pin
set pin_box [[lindex [[$block findBTerm lclk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [$core yMin]
set root [clock_buffer clock_root $::env(CTS_TRUNK_BUFFER) $lclk $pin_x $root_y lclk_root]

# PHY row branch
# The row lies along the south edge, so the branch is built here rather than by the tree builder: from the
# root, one spine buffer for each half of the row, and a leaf buffer for every CTS_PHY_CLUSTER registers
# in order of x. The halves keep the spines short, so the row's own spread stays small.
set ordered [lsort -integer -index 0 [lmap iterm $phy_sinks {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
set west {}
set east {}
foreach item $ordered {
  lassign $item x iterm
  if {$x < $pin_x} {
    lappend west $iterm
  } else {
    lappend east $iterm
  }
}
set halves [list west $west east $east]
set leaf 0
set phy_nets {}
foreach {side members} $halves {
  if {![llength $members]} continue
  lassign [centroid $members] x y
  set spine [clock_buffer clock_phy_$side $::env(CTS_TRUNK_BUFFER) $root $x $root_y lclk_phy_$side]
  lappend phy_nets $spine
  for {set first 0} {$first < [llength $members]} {incr first $::env(CTS_PHY_CLUSTER)} {
    set group [lrange $members $first [expr {$first + $::env(CTS_PHY_CLUSTER) - 1}]]
    lassign [centroid $group] x y
    set leaf_net [clock_buffer clock_phy_leaf_$leaf $::env(CTS_PHY_LEAF_BUFFER) $spine $x [expr {$y - $y % $row_height}] lclk_phy_$leaf]
    move_sinks $group $leaf_net
    incr leaf
  }
}

# Trunk
# The trunk runs north from the root to the tap at the mean height of the ungated sinks, with a buffer at
# most every CTS_TRUNK_PITCH um. At the tap, one buffer feeds the six regional gates, which are moved
# beside it, and one each the multiplexer and crossing branches.
lassign [centroid [concat $mux_sinks $cross_sinks]] - tap_y
set tap_y [expr {$tap_y - $tap_y % $row_height}]
set steps [expr {max(1, int(ceil(double($tap_y - $root_y) / [microns $::env(CTS_TRUNK_PITCH)])))}]
set trunk $root
set trunk_nets [list $root]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {$root_y + ($tap_y - $root_y) * $step / $steps}]
  set y [expr {$y - $y % $row_height}]
  set trunk [clock_buffer clock_trunk_$step $::env(CTS_TRUNK_BUFFER) $trunk $pin_x $y lclk_trunk_$step]
  lappend trunk_nets $trunk
}

set gate_net [clock_buffer clock_gates $::env(CTS_BRANCH_BUFFER) $trunk [expr {$pin_x + [microns 4]}] $tap_y lclk_gates]
set mux_net [clock_buffer clock_mux $::env(CTS_BRANCH_BUFFER) $trunk [expr {$pin_x - [microns 4]}] $tap_y lclk_mux]
set cross_net [clock_buffer clock_cross $::env(CTS_BRANCH_BUFFER) $trunk $pin_x [expr {$tap_y + $row_height}] lclk_cross]
lappend trunk_nets $gate_net {*}$phy_nets
move_sinks $gate_sinks $gate_net
move_sinks $mux_sinks $mux_net
move_sinks $cross_sinks $cross_net

# Run copies
# Each stream's copies of its run decision are ungated flops whose loads lie in the stream's gated region.
# They and the gate's own copy, whose input paths come from that region too, hang on a buffer of their own
# from the gates' branch, which is padded below to the region's mean
# arrival, so that the paths from the copies to their loads need no long hold delay.
# A stream's copies spread over its whole region, so the branch's buffer drives one leaf buffer for every
# CTS_RUN_CLUSTER copies, grouped by halving the longer side of their box.
proc bisect {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap item [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]] {lindex $item 1}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [bisect [lrange $ordered 0 $half-1] $limit] [bisect [lrange $ordered $half end] $limit]]
}
dict for {stream sinks} $run_sinks {
  lassign [centroid $sinks] x y
  set run_net [clock_buffer clock_run_$stream $::env(CTS_RUN_BUFFER) $gate_net $x [expr {$y - $y % $row_height}] lclk_run_$stream]
  set group 0
  foreach members [bisect $sinks $::env(CTS_RUN_CLUSTER)] {
    lassign [centroid $members] x y
    move_sinks $members [clock_buffer clock_run_${stream}_$group $::env(CTS_RUN_BUFFER) $run_net $x [expr {$y - $y % $row_height}] lclk_run_${stream}_$group]
    incr group
  }
}

set index 0
foreach entry $gates {
  set gate [lindex $entry 0]
  set x [expr {$pin_x + [microns [expr {($index % 3 - 1) * 4.0}]]}]
  set y [expr {$tap_y + ($index / 3 + 2) * $row_height}]
  $gate setLocation $x $y
  incr index
}

# Upper-layer rule for the trunk: double spacing at the default width. The kit's rules forbid M4 to M7
# wires whose width is an even multiple of the minimum (M4.W.3 to M7.W.3), so a double width fails DRC.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
}
detailed_placement
puts [format "cts: root at (%.1f, %.1f) um, %d trunk buffers to the tap at (%.1f, %.1f) um, %d PHY row leaves" \
  [expr {$pin_x / double($dbu)}] [expr {$root_y / double($dbu)}] $steps [expr {$pin_x / double($dbu)}] [expr {$tap_y / double($dbu)}] $leaf]

# Trees
# Only the branch and gated nets are listed, so the trunk above them stays as placed.
set tree_nets [list [$mux_net getName] [$cross_net getName]]
foreach entry $gates {
  lappend tree_nets [[lindex $entry 1] getName]
}
lappend tree_nets hclk auxclk
set_max_transition -clock_path $::env(CTS_MAX_SLEW) [all_clocks]
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_BRANCH_BUFFER) \
  -sink_clustering_enable -no_obstruction_aware -apply_ndr none -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_reach.tcl]

# Arrivals
# Clock arrivals are read late at SS. The constraints derate every cell and net of the clock path by 5%,
# so the nominal arrival that the plan gives is the late one divided by 1.05.
proc arrival {pin {side max}} {
  sta::find_requireds
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \^\S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "cts: no propagated rising clock at [get_full_name $pin]"
  }
  return $found
}

proc nominal {pin} {
  return [expr {[arrival $pin] / 1.05}]
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Register and gate clock pins below a net, through the clock buffers of its tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads are inverters that drive nothing.
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# The clock buffer nets of a tree, from its root down
proc tree_nets {net} {
  set found [list $net]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend nets $below
          lappend found $below
        }
      }
    }
  }
  return $found
}

proc spread {pins} {
  set times [lsort -real [lmap pin $pins {nominal $pin}]]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [lindex $times 0] [expr {$sum / [llength $times]}] [lindex $times end]]
}

# Tree report at SS, nominal and with the derates
proc report_group {label pins} {
  set nominal [lmap pin $pins {nominal $pin}]
  set late [lmap pin $pins {arrival $pin max}]
  set early [lmap pin $pins {arrival $pin min}]
  puts [format "cts: %-22s %5d sinks, nominal %6.1f to %6.1f ps (spread %5.1f), derated %6.1f to %6.1f ps" $label \
    [llength $pins] [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal] \
    [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc report_tree {title} {
  global block gates
  puts "cts: $title"
  report_group "PHY row" [concat [tree_sinks [$block findNet lclk_phy_west]] [tree_sinks [$block findNet lclk_phy_east]]]
  report_group "gate clock pins" [tree_sinks [$block findNet lclk_gates]]
  report_group "multiplexer branch" [tree_sinks [$block findNet lclk_mux]]
  report_group "crossing branch" [tree_sinks [$block findNet lclk_cross]]
  foreach entry $gates {
    set gate [lindex $entry 0]
    report_group [lindex [split [$gate getName] .] end-1] [tree_sinks [[$gate findITerm GCLK] getNet]]
  }
  foreach net [lsort [lmap net [$block getNets] {expr {[regexp {^lclk_run_[0-9]+$} [$net getName]] ? [$net getName] : [continue]}}]] {
    report_group "run copies [string range $net 9 end]" [tree_sinks [$block findNet $net]]
  }
  foreach clock {hclk auxclk} {
    report_group $clock [tree_sinks [[$block findBTerm $clock] getNet]]
  }
}
report_tree "arrivals from the tree builder"

# Branch padding
# The trees below the branches differ in depth, so each branch gets delay buffers while its mean arrival
# stays more than half a buffer's delay below its planned arrival. A buffered branch is padded at the input of its own buffer,
# where each step adds a small fixed delay, and a gated branch between its gate and the tree. The trunk
# is sized so that no branch comes out late.
proc pad_branch {label driver target {cell ""}} {
  if {$cell eq ""} {
    set cell $::env(CTS_PAD_BUFFER)
  }
  set gate [string match ICG* [[$driver getMaster] getName]]
  set step 0
  set delay 20.0
  set previous ""
  while {1} {
    set net [[$driver findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
    lassign [spread [tree_sinks $net]] early mean late
    if {$previous ne ""} {
      set delay [expr {max(5.0, $mean - $previous)}]
    }
    if {$mean >= $target - $delay / 2 || $step >= $::env(CTS_PAD_LIMIT)} break
    set previous $mean
    incr step
    if {$gate} {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name "${label}_pad_$step" -net_name "${label}_padded_$step"
    } else {
      insert_buffer -buffer_cell $cell -load_pins [get_pins "[$driver getName]/A"] \
        -buffer_name "${label}_pad_$step" -net_name "${label}_padded_$step"
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %-22s %d pad buffers, sinks %.1f to %.1f ps, mean %.1f ps (plan %s)" $label $step $early $late $mean $target]
}

pad_branch phy_west [$block findInst clock_phy_west] $::env(CTS_PLAN_PHY)
pad_branch phy_east [$block findInst clock_phy_east] $::env(CTS_PLAN_PHY)
pad_branch multiplexer [$block findInst clock_mux] $::env(CTS_PLAN_UNGATED)
pad_branch crossings [$block findInst clock_cross] $::env(CTS_PLAN_UNGATED)
pad_branch gates [$block findInst clock_gates] $::env(CTS_PLAN_GATE)
foreach entry $gates {
  set gate [lindex $entry 0]
  regsub {^u_gate_ctl\.} [$gate getName] {} label
  regsub {\.u_icg$} $label {} label
  regsub -all {\\|\[|\]} $label {} label
  pad_branch $label $gate $::env(CTS_PLAN_GATED)
}
# Early sinks
# The tree builder can hang a lone far register on an upper buffer of a regional tree, and that register
# then arrives well ahead of its region. It widens the skew under the gate and leaves the region's SRAM pin
# no room for its lead (the SDP region reached 73.5 ps of skew, and its SRAM pin -7 ps of lead, in a
# development build). Each register more than CTS_EARLY_SPREAD ps ahead of its region's mean gets pads in
# front of its clock pin, one for every CTS_EARLY_PAD_DELAY ps that it is short, from one timing pass.
proc pad_early_sinks {label net} {
  set pins [tree_sinks $net]
  set times [lmap pin $pins {nominal $pin}]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [llength $times]}]
  set floor [expr {$mean - $::env(CTS_EARLY_SPREAD)}]
  set padded 0
  set sinks 0
  foreach pin $pins time $times {
    if {$time >= $floor} continue
    set count [expr {min($::env(CTS_EARLY_PADS), int(ceil(($floor - $time) / $::env(CTS_EARLY_PAD_DELAY))))}]
    for {set step 0} {$step < $count} {incr step} {
      incr padded
      insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins $pin \
        -buffer_name "${label}_early_$padded" -net_name "${label}_early_net_$padded"
    }
    incr sinks
  }
  estimate_parasitics -placement
  puts [format "cts: %-22s %d early sinks padded with %d buffers, region mean %.1f ps" $label $sinks $padded $mean]
}
foreach entry $gates {
  set gate [lindex $entry 0]
  regsub {^u_gate_ctl\.} [$gate getName] {} label
  regsub {\.u_icg$} $label {} label
  regsub -all {\\|\[|\]} $label {} label
  pad_early_sinks $label [lindex $entry 1]
}

foreach entry $gates {
  set gate [lindex $entry 0]
  if {![regexp {g_gate\\?\[([0-9]+)\\?\]} [$gate getName] -> stream] || ![dict exists $run_sinks $stream]} continue
  lassign [spread [tree_sinks [lindex $entry 1]]] - mean -
  pad_branch run_$stream [$block findInst clock_run_$stream] [format %.1f $mean] $::env(CTS_RUN_PAD_BUFFER)
}

# SRAM clock branches
# Each SRAM gate (or SRAM clock pin without one) gets a branch of its own from the root of its region, so
# that the SRAM can sit at the early end of the region without loading the region's tree: a buffer beside
# the root's driver, padded like the branches above. The queue read clocks on the multiplexer branch aim at
# CTS_PLAN_QUEUE_READ. The SRAMs under the gates take their hold margin from the clock and are padded to a
# lead on their region's earliest register (flow/sram_lead.tcl).
source [file join [file dirname [info script]] sram_lead.tcl]

# Each SRAM gate stands beside its region's root driver, with a leaf buffer beside it that drives the wire to
# a pin buffer beside the SRAM's clock pin. The ICG cannot drive the SRAM's 25 fF clock pin within the slew
# limit (136 ps at SS), and a branch buffer from the root to a gate beside the SRAM cost 24 ps more at the
# pin (run cts_03_sram_gates). A leaf buffer that drove the pin itself over 70 to 150 um of wire left the
# tile SRAMs only 11 to 23 ps ahead of their regions (run signoff_07_recovery), most of it the wire's
# resistance into the pin's 25 fF.
proc pin_site {iterm} {
  set box [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [microns 3]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - $gap - [microns 1]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [list $x [expr {$y - $y % $row}]]
}

set hooks {}
set sram_gates {}
foreach entry $sram_pins {
  lassign $entry iterm region sram
  if {$region eq "mux"} {
    set driver [$block findInst clock_mux]
    set root [[$driver findITerm Y] getNet]
  } else {
    set driver [$block findInst $region]
    set root [[$driver findITerm GCLK] getNet]
  }
  set inst [$sram getInst]
  regsub -all {\\|\[|\]|\.} "[$inst getName]_[[$sram getMTerm] getName]" {_} label
  lassign [$driver getLocation] x y
  set y [expr {$y + $row_height}]
  if {$iterm eq $sram} {
    set output [clock_buffer ${label}_clock $::env(CTS_SRAM_BUFFER) $root $x $y $label]
    $iterm connect $output
    set hook [$block findInst ${label}_clock]/A
  } else {
    set gate [$iterm getInst]
    $gate setLocation $x $y
    $iterm connect $root
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    $sram disconnect
    set wire [clock_buffer ${label}_leaf $::env(CTS_SRAM_LEAF_BUFFER) $gated $x $y ${label}_wire]
    lassign [pin_site $sram] px py
    $sram connect [clock_buffer ${label}_pin $::env(CTS_SRAM_PIN_BUFFER) $wire $px $py ${label}_gated]
    set hook [$gate getName]/CLK
    lappend sram_gates [list $gate $driver]
  }
  lappend hooks [list $hook [get_pins "[$inst getName]/[[$sram getMTerm] getName]"] $region $label]
}
source [file join [file dirname [info script]] cts_reach.tcl]
# Each target is taken after the mending above, which moves the regions' registers too.
estimate_parasitics -placement
# The routed wires move an SRAM pin's lead by some ps either way, and the ECO round can only pad, so the
# branch is padded here only to a lead well over the final band (CTS_SRAM_LEAD), and the ECO round pads the
# rest with routed parasitics. Each pad's flavour is chosen for the step, so steps are finer than one pad.
set ::lead_refresh {estimate_parasitics -placement}
foreach hook $hooks {
  lassign $hook input pin region label
  if {$region eq "mux"} {
    set step 0
    while {1} {
      estimate_parasitics -placement
      set arrival [nominal $pin]
      if {$arrival >= $::env(CTS_PLAN_QUEUE_READ) || $step >= $::env(CTS_PAD_LIMIT)} break
      incr step
      insert_buffer -buffer_cell $::env(CTS_SRAM_PAD_BUFFER) -load_pins [get_pins $input] \
        -buffer_name "${label}_pad_$step" -net_name "${label}_padded_$step"
    }
    puts [format "cts: SRAM clock %-52s %d pad buffers, %.1f ps (plan %s)" [get_full_name $pin] $step $arrival $::env(CTS_PLAN_QUEUE_READ)]
    continue
  }
  set gate [$block findInst $region]
  set registers {}
  foreach sink [tree_sinks [[$gate findITerm GCLK] getNet]] {
    if {![string match ICG* [get_property [get_cells -of_objects $sink] ref_name]]} {
      lappend registers $sink
    }
  }
  set times [lead_region $registers]
  set gclk [get_pins [$gate getName]/GCLK]
  set credit [expr {[lead_arrival $gclk max] - [lead_arrival $gclk min]}]
  set first_lead [expr {[lindex $times 0] - [lead_arrival $pin min]}]
  # The skew limit is left to the ECO round, since the estimates read the regions' latest registers some
  # 20 ps late.
  lassign [lead_trim ${label}_pad [get_pins $input] $pin $times $credit $::env(CTS_SRAM_LEAD) 1000 \
    $::env(SRAM_PAD_CELLS) {} $::env(CTS_PAD_LIMIT)] lead pads - top
  puts [format "cts: SRAM clock %-52s %d pad buffers (%s), lead %.1f ps from %.1f (band %s, top %.1f), region's registers %.1f to %.1f ps" \
    [get_full_name $pin] [llength $pads] [join $pads {, }] $lead $first_lead $::env(CTS_SRAM_LEAD) $top {*}$times]
}
unset ::lead_refresh
detailed_placement
estimate_parasitics -placement

# Each SRAM gate must have stayed by its root driver through legalization.
foreach entry $sram_gates {
  lassign $entry gate driver
  lassign [$gate getLocation] gx gy
  lassign [$driver getLocation] dx dy
  set far [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($dbu)}]
  puts [format "cts: SRAM gate %-52s %.1f um from %s" [$gate getName] $far [$driver getName]]
  if {$far > $::env(CTS_SRAM_GATE_REACH)} {
    error "cts: [$gate getName] is [format %.1f $far] um from [$driver getName], over $::env(CTS_SRAM_GATE_REACH) um"
  }
}

report_tree "arrivals with the SRAM clock pins hung"

# Timing repair at both corners
# The constraints are read again, now that the tree is built, so that the host, AUX and scan budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
sram_hold_projection "cts" [expr {$::env(ROUTE_SRAM_HOLD_MARGIN) - $::env(ROUTE_HOLD_MARGIN)}]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 20
sram_hold_projection_clear
puts "cts: [llength [get_cells -quiet hold*]] hold buffers"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tree "arrivals after repair"
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_design_area
global_connect
check_supplies
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
write_stage $::env(FLOW_OUT)/7_cts.odb
