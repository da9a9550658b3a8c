# Scan chains of mstg, stitched by placement on the placed database
source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_OUT)/5_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Clock sources
# Each flop is traced from its CLK pin back to a clock port, noting the regional gate on the way.
proc clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan stitch: clock net [$net getName] reaches no clock port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock and region
# A unit is one flop, or a synchronizer's two stages in order. The second stage then takes its SI from the
# first stage's QN, so the first stage drives nothing outside its synchronizer and never ends a chain.
# Spare flops stay off the chains, with SE and SI tied low.
set by_name [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match *.spare_g* [$inst getName]]} {
    incr spare_flops
    continue
  }
  dict set by_name [$inst getName] $inst
}
set first_stage {^(.*_sync)\.meta((\\?\[[0-9]+\\?\])?)_reg$}
set second_stages [dict create]
dict for {name inst} $by_name {
  if {[regexp $first_stage $name -> sync bit]} {
    set partner "$sync.q${bit}_reg"
    if {![dict exists $by_name $partner]} {
      error "scan stitch: synchronizer stage $name has no second stage $partner"
    }
    dict set second_stages $partner $name
  }
}

set regions [dict create]
set synchronizers 0
dict for {name inst} $by_name {
  if {[dict exists $second_stages $name]} continue
  set unit [list $inst]
  if {[regexp $first_stage $name -> sync bit]} {
    lappend unit [dict get $by_name "$sync.q${bit}_reg"]
    incr synchronizers
  }
  set sources {}
  foreach member $unit {
    lappend sources [clock_source [[$member findITerm CLK] getNet]]
  }
  if {[llength [lsort -unique $sources]] != 1} {
    error "scan stitch: the stages of $name are clocked from [join $sources { and }]"
  }
  lassign [lindex $sources 0] clock gate
  if {$clock eq "lclk" && $gate eq ""} {
    set region [expr {[string match u_phy_port.* $name] ? "phy" : "ungated"}]
  } else {
    set region $gate
  }
  dict lappend regions "$clock $region" [concat [centre $inst] [list $unit]]
}

# Serpentine order: stripes of 20 rows from south to north, alternately west to east and back
proc serpentine {units} {
  set stripe [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A run of units turned so that it starts near the given unit
proc facing {units after} {
  if {[llength $units] > 1 && [distance [lindex $units end] $after] < [distance [lindex $units 0] $after]} {
    return [lreverse $units]
  }
  return $units
}

proc mean_x {units} {
  set sum 0
  foreach unit $units {
    incr sum [lindex $unit 0]
  }
  return [expr {$sum / max(1, [llength $units])}]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Chains
# Five lclk chains, one hclk chain and two auxclk chains give the shortest longest chain that eight ports
# allow when no chain mixes clocks. Each lclk chain takes one gated region, west to east, and shares of the
# ungated branch and of the tile-load region, both sorted by x, since the tile-load region lies along the
# north band over the whole width. The region is cut in two around the ungated share, and the tile-load band
# follows from the region's north end, so both ends of the chain lie in gated regions, whose registers sit
# near the mean lclk arrival that the scan ports count from. The PHY row, which is clocked earliest, runs in
# one piece at the head of the share of the smallest region. Between branches a chain passes from a late to
# an early branch at most twice, which leaves hold repair a few places to pad. The step into the tile-load
# band stays between gated regions, which the tree builds to one planned arrival.
set gated {}
set ungated {}
set phy {}
set load {}
dict for {key units} $regions {
  lassign $key clock region
  if {$clock ne "lclk"} continue
  switch -glob $region {
    ungated { set ungated $units }
    phy { set phy $units }
    *u_gate_load* { set load $units }
    default { lappend gated [list [mean_x $units] $region $units] }
  }
}
set lclk_chains 5
if {[llength $gated] != $lclk_chains || ![llength $load]} {
  error "scan stitch: [llength $gated] gated lclk regions besides [llength $load] tile-load units, planned $lclk_chains"
}
set gated [lsort -integer -index 0 $gated]
set pool [expr {[flop_count $ungated] + [flop_count $phy] + [flop_count $load]}]
set total $pool
set smallest 0
for {set index 0} {$index < $lclk_chains} {incr index} {
  set units [lindex $gated $index 2]
  incr total [flop_count $units]
  if {[flop_count $units] < [flop_count [lindex $gated $smallest 2]]} {
    set smallest $index
  }
}
set target [expr {double($total) / $lclk_chains}]

# Each chain's tile-load band is its part of the shares, counted from the west, and the ungated band fills the rest.
set ungated [lsort -integer -index 0 $ungated]
set load [lsort -integer -index 0 $load]
set chains {}
set taken 0
set load_taken 0
set load_count 0
set shared 0
for {set index 0} {$index < $lclk_chains} {incr index} {
  lassign [lindex $gated $index] x region units
  set units [serpentine $units]
  set half [expr {[llength $units] / 2}]
  set head [lrange $units 0 [expr {$half - 1}]]
  set tail [lrange $units $half end]

  set quota [expr {round(($index + 1) * $target) - round($index * $target) - [flop_count $units]}]
  incr shared $quota
  set load_quota [expr {round(double([flop_count $load]) * $shared / $pool)}]
  set load_band {}
  while {$load_taken < [llength $load] && ($load_count < $load_quota || $index == $lclk_chains - 1)} {
    lappend load_band [lindex $load $load_taken]
    incr load_count [llength [lindex $load $load_taken 2]]
    incr load_taken
  }
  incr quota -[flop_count $load_band]

  set share {}
  if {$index == $smallest} {
    set share [serpentine $phy]
    incr quota -[flop_count $phy]
  }
  set band {}
  set count 0
  while {$taken < [llength $ungated] && ($count < $quota || $index == $lclk_chains - 1)} {
    lappend band [lindex $ungated $taken]
    incr count [llength [lindex $ungated $taken 2]]
    incr taken
  }
  set share [facing $share [lindex $head end]]
  set band [facing [serpentine $band] [lindex [concat [list [lindex $head end]] $share] end]]
  set share [concat $share $band]
  set load_band [facing [serpentine $load_band] [lindex $tail end]]
  lappend chains [list lclk $region [concat $head $share $tail $load_band]]
}

# The hclk and auxclk chains are cut from one serpentine of their clock's flops, in runs of equal length.
foreach {clock count} {hclk 1 auxclk 2} {
  set units {}
  dict for {key members} $regions {
    if {[lindex $key 0] eq $clock} {
      set units [concat $units $members]
    }
  }
  set units [serpentine $units]
  set size [expr {double([flop_count $units]) / $count}]
  set next 0
  set flops 0
  for {set part 0} {$part < $count} {incr part} {
    set run {}
    while {$next < [llength $units] && ($flops < round(($part + 1) * $size) || $part == $count - 1)} {
      lappend run [lindex $units $next]
      incr flops [llength [lindex $units $next 2]]
      incr next
    }
    lappend chains [list $clock "" $run]
  }
}
dict for {key units} $regions {
  if {[lindex $key 0] ni {lclk hclk auxclk}} {
    error "scan stitch: [flop_count $units] flops on clock [lindex $key 0], which has no chain"
  }
}

# Stitching
# SDFH has only QN, so every flop inverts: flop k of a chain holds the scan input inverted k times, and the
# scan output gives it inverted as many times as the chain has flops. The chain list records both.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  lassign $location x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

file mkdir $::env(FLOW_OUT)/scan
set listing [open $::env(FLOW_OUT)/scan/mstg.scan_chains.txt w]
puts $listing "# chain scan_in scan_out clock flops inverting, then position instance inversions"
set chain 0
set scan_wire 0
foreach entry $chains {
  lassign $entry clock region units
  set flops {}
  foreach unit $units {
    set flops [concat $flops [lindex $unit 2]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan ports for chain $chain"
  }

  # Input buffer at the pin
  set in_net [$scan_in getNet]
  set in_buffer [port_buffer "scan_in${chain}_buffer" [pin_location $scan_in]]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
  [$in_buffer findITerm Y] connect $previous

  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }

  # Output buffer at the pin, in place of the tie that held the port low
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not by a tie"
    }
    odb::dbInst_destroy $inst
  }
  set out_buffer [port_buffer "scan_out${chain}_buffer" [pin_location $scan_out]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  # Scan wire by placement, pin to pin
  set wire 0
  set from [centre $in_buffer]
  foreach inst [concat $flops [list $out_buffer]] {
    set to [centre $inst]
    incr wire [distance $from $to]
    set from $to
  }
  incr scan_wire $wire

  set length [llength $flops]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $length [expr {$length % 2}]"
  set position 0
  foreach flop $flops {
    puts $listing "$position [$flop getName] [expr {$position % 2}]"
    incr position
  }
  puts [format "scan stitch: chain %d on %s%s, %d flops, %s, %.0f um" $chain $clock \
    [expr {$region eq "" ? "" : " ($region, ungated and tile-load shares)"}] $length \
    [expr {$length % 2 ? "inverting" : "not inverting"}] [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
  incr chain
}
close $listing
if {$chain != 8} {
  error "scan stitch: $chain chains, planned 8"
}

# Every scan flop is on exactly one chain
set stitched 0
foreach entry $chains {
  foreach unit [lindex $entry 2] {
    incr stitched [llength [lindex $unit 2]]
  }
}
if {$stitched != [dict size $by_name]} {
  error "scan stitch: $stitched flops on chains, of [dict size $by_name] scan flops"
}
puts [format "scan stitch: %d flops on %d chains, %d synchronizers kept whole, %.0f um of scan wire by placement, %d spare flops left off" \
  $stitched $chain $synchronizers [expr {double($scan_wire) / [$block getDbUnitsPerMicron]}] $spare_flops]

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_verilog -remove_cells {TAPCELL*} $::env(FLOW_OUT)/scan/mstg.scan.v
write_stage $::env(FLOW_OUT)/6_stitch.odb
