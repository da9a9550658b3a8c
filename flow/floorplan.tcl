# Floorplan of mstg: outline, pins by interface, SRAMs by data flow, taps
source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_OUT)/synth/mstg.v
link_design $::env(DESIGN_TOP)

# Revision pairs, kept from here on
source [file join [file dirname [info script]] revision.tcl]
revision_keep [revision_pairs]

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Outline
# The core holds the standard cells as they will be after the scan swap, plus the macros, at the target utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {$::env(FP_UTILIZATION) / 100.0}]
set aspect $::env(FP_ASPECT)
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
# Once the outline is frozen, the settings give it and the netlist no longer moves it.
if {$::env(FP_CORE_SIZE) ne ""} {
  lassign $::env(FP_CORE_SIZE) core_width core_height
}
set margin $::env(FP_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 after scan swap, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# SRAM columns
# Every SRAM has its pins on its west edge (M4). The stream columns stand in pairs that share one lane
# of logic: the even stream's SRAMs are mirrored (MY) on the left of the pair with their pins facing east,
# the odd stream's stay upright (R0) on the right facing west. The SDP SRAM on the east edge faces west
# toward its inserter. Tiles sit under the north band, queues on the south band beside the slot multiplexer.
set tiles {}
set queues {}
set sdp {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set stream ""
  regexp {^g_stream\\?\[([0-9]+)\\?\]} $name -> stream
  switch [$master getName] {
    fakeram_256x64 {
      lappend tiles [list $stream $inst]
    }
    fakeregfile_128x64 {
      lappend queues [list $stream $inst]
    }
    fakeram7_64x256 {
      lappend sdp $inst
    }
    default {
      error "floorplan: no place planned for macro $name ([$master getName])"
    }
  }
}
set streams [llength $tiles]
if {$streams == 0 || [llength $queues] != $streams || [llength $sdp] != 1} {
  error "floorplan: expected one tile and one queue SRAM a stream and one SDP SRAM, found [llength $tiles], [llength $queues] and [llength $sdp]"
}
set sdp [lindex $sdp 0]
set sdp_width [um [[$sdp getMaster] getWidth]]
set sdp_height [um [[$sdp getMaster] getHeight]]

set east_strip [expr {$sdp_width + $::env(FP_SDP_LOGIC)}]
set column_width [expr {($core_right - $core_left - $east_strip) / $streams}]
set band_bottom [expr {$core_bottom + $::env(FP_SOUTH_BAND)}]
set band_top [expr {$core_top - $::env(FP_NORTH_BAND)}]
set channel $::env(FP_PIN_CHANNEL)
set halo $::env(FP_MACRO_HALO)

# Pin channels are cut out of the rows after tapcell's uniform halo, so that they get no cells but
# every row segment beside them still ends in a tap.
set pin_channels {}
proc pin_channel {inst orientation channel} {
  set box [$inst getBBox]
  set width [expr {round($channel * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$orientation eq "MY"} {
    return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  }
  return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
}

foreach pair [concat $tiles $queues] {
  lassign $pair stream inst
  if {$stream eq "" || $stream >= $streams} {
    error "floorplan: [$inst getName] belongs to no stream column"
  }
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set column_left [expr {$core_left + $stream * $column_width}]
  if {$stream % 2 == 0} {
    set orientation MY
    set x $column_left
  } else {
    set orientation R0
    set x [expr {$column_left + $column_width - $width}]
  }
  if {[$master getName] eq "fakeram_256x64"} {
    set y [expr {$band_top - $height}]
  } else {
    set y $band_bottom
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend pin_channels [pin_channel $inst $orientation $channel]
}

# The SDP SRAM stands on the south band like the queues, so that the east strip above it holds the inserter
# and no open corner is left below it for other logic to spread into.
set sdp_y $band_bottom
place_macro -macro_name [$sdp getName] -location [list [expr {$core_right - $sdp_width}] $sdp_y] -orientation R0
lappend pin_channels [pin_channel $sdp R0 $::env(FP_SDP_PIN_CHANNEL)]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-45s %-20s %-3s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
}

# Pins by interface
# South carries the PHY interface with lclk at the centre of the edge, and north the host port. West has
# AUX on its northern half, toward the sideband responder in the north-west corner, and scan below it.
set south {}
set north {}
set aux {}
set scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(phy_|lclk_rst_n$)} $name]} {
    lappend south $name
  } elseif {[regexp {^(host_|hclk$|hclk_rst_n$)} $name]} {
    lappend north $name
  } elseif {[regexp {^(aux_|auxclk$|auxclk_rst_n$)} $name]} {
    lappend aux $name
  } elseif {[regexp {^scan_} $name]} {
    lappend scan $name
  } elseif {$name ne "lclk"} {
    error "floorplan: port $name belongs to no interface"
  }
}
set south [lsort -dictionary $south]
set south [linsert $south [expr {[llength $south] / 2}] lclk]

# Ports spread evenly over a stretch of an edge, from one end to the other in list order
proc place_edge {ports edge layer from to} {
  set pitch [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $pitch / 2}]
  set die [[ord::get_db_block] getDieArea]
  set top [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach port $ports {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $top] }
      west { set location [list 0 $position] }
    }
    if {$edge eq "west"} {
      set size {0.192 0.024}
    } else {
      set size {0.024 0.192}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}
set corner $::env(FP_PIN_CORNER)
place_edge $south south M5 $corner [expr {$die_width - $corner}]
place_edge [lsort -dictionary $north] north M5 $corner [expr {$die_width - $corner}]
place_edge [lsort -dictionary $scan] west M4 $corner [expr {$die_height / 2}]
place_edge [lsort -dictionary $aux] west M4 [expr {$die_height / 2}] [expr {$die_height - $corner}]

# Rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
set site_dbu [$site getWidth]
foreach channel $pin_channels {
  lassign $channel left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_left) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_a $site $row_left [lindex $origin 1] $orient HORIZONTAL $sites $site_dbu
    }
    set start [expr {$row_left + (($right - $row_left + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set sites [expr {($row_right - $start) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_b $site $start [lindex $origin 1] $orient HORIZONTAL $sites $site_dbu
    }
  }
}
tapcell -distance $::env(FP_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_stage $::env(FLOW_OUT)/1_floorplan.odb
