# Release 1.3 metal-only fix on release 1.2's routed database: a sideband request of the wrong length
# answered with a NAK. Spare cells of the sideband are wired to the logic and only the nets that change
# are routed again, in metal and vias. No cell is added, moved, resized or removed, and fill stays.
source flow/eco_common.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports $out/fix
eco_read_libraries
read_db $::env(FIX_BASE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Queries
# Synthesis numbered the gates, so every point of the fix is reached from a named register through the
# connections, and each step must find exactly one pin.
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps bus brackets of instance names escaped
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "fix: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "fix: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc qn_of {register} {
  return [pin_net [instance u_sideband.$register] QN]
}

proc output_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found [$iterm getNet]
    }
  }
  if {[llength $found] != 1} {
    error "fix: [$inst getName] has [llength $found] output nets"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "fix: net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

# The driver of a net, which must be a gate of the given master (function and drive, any flavour)
proc driver_as {net master} {
  set inst [driver_of $net]
  if {![string match "${master}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
    error "fix: [$net getName] is driven by [$inst getName], a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

# The one gate of a master (function and drive, any flavour) that has the net on the pin, and the other
# nets on their pins where given
proc load_of {net master pin {others {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne $pin} continue
    if {![string match "${master}_ASAP7_75t_*" [[$inst getMaster] getName]]} continue
    set match 1
    foreach {other other_net} $others {
      set other_iterm [$inst findITerm $other]
      if {$other_iterm eq "NULL" || [$other_iterm getNet] ne $other_net} {
        set match 0
      }
    }
    if {$match} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "fix: [llength $found] ${master} gates with [$net getName] on $pin"
  }
  return [lindex $found 0]
}

# Points of the 1.2 netlist
set points [dict create]
proc point {key object} {
  dict set ::points $key $object
  return $object
}

# Request decode: body length bits, the message checks and the two copies of the accept term
set length5 [point length5 [output_of [load_of [qn_of {body_length[5]_reg}] INVx1 A]]]
set broadcast [point broadcast [output_of [load_of [qn_of broadcast_reg] INVx1 A]]]
set length4 [output_of [load_of [qn_of {body_length[4]_reg}] INVx1 A]]
set length_high [point length_high [output_of [load_of $length4 OR4x1 A]]]
set checks_done [point checks_done [output_of [load_of [qn_of crc8_done_reg] OR3x1 A]]]
set eomt_n [point eomt_n [qn_of rx_eomt_reg]]
set link_n [point request_link_n [qn_of request_link_reg]]
set enum_n [point request_enum_n [qn_of request_enum_reg]]
set length0_n [point length0_n [qn_of {body_length[0]_reg}]]
set port3_n [point request_port3_n [qn_of {request_port[3]_reg}]]
set accept_a [point accept_a [load_of $length5 OR5x1 A]]
set accept_b [point accept_b [load_of $length5 OR5x1 B]]
set accept_c [point accept_c [load_of $length_high OR5x1 E]]
set accept_d [point accept_d [load_of $length_high OR5x1 C]]
set length_low [point length_low [load_of $link_n AO21x1 A1]]
set enum [output_of [load_of $enum_n INVx1 A]]
set length_enum [point length_enum [load_of $enum OA211x2 A1]]
set accept_n [point accept_n [output_of $accept_a]]
set port_mux [point port_mux [load_of $port3_n NOR2x1 A [list B $accept_n]]]

# Reply start: the LINK_ADDRESS choice
set reply_link_n [point reply_link_n [qn_of reply_link_reg]]
set reply_port3_n [point reply_port3_n [qn_of {reply_port[3]_reg}]]
set reply_link [point reply_link [output_of [load_of $reply_link_n INVx1 A]]]
set reply_port3 [point reply_port3 [output_of [load_of $reply_port3_n INVx1 A]]]
set layout_a [point layout_a [load_of $reply_link_n AO21x1 A1]]
set layout_b [point layout_b [load_of $reply_link_n AO22x1 A1]]
set layout_c [point layout_c [load_of $reply_link OA21x2 A1]]

# Reply byte: tx_index 3 with the NAK layout, the last byte of a message, and tx_byte bits 0 and 4
set index_high [output_of [load_of [qn_of {tx_index[4]_reg}] AND3x1 A]]
set index1 [output_of [load_of [qn_of {tx_index[1]_reg}] BUFx2 A]]
set index0 [output_of [load_of [qn_of {tx_index[0]_reg}] BUFx2 A]]
set index_low [output_of [load_of $index1 NOR2x1 A [list B $index0]]]
set index3 [point index3 [output_of [load_of $index_high AND2x2 A [list B $index_low]]]]
set layout0 [point layout0 [output_of [load_of [qn_of {msg_layout[0]_reg}] INVx1 A]]]
set layout1 [point layout1 [output_of [load_of [qn_of {msg_layout[1]_reg}] INVx1 A]]]
set last_hold [driver_as [pin_net [driver_as [pin_net [instance u_sideband.aux_tx_last_reg] D] NOR2x1] B] OA21x2]
set final [point final [pin_net [driver_as [pin_net $last_hold B] NAND2x1] B]]
driver_as $final OA211x2
set byte0 [point byte0 [pin_net [driver_as [pin_net [instance {u_sideband.aux_tx_data[0]_reg}] D] OA21x2] A2]]
driver_as $byte0 OA21x2
set byte4_n [point byte4_n [pin_net [driver_as [pin_net [instance {u_sideband.aux_tx_data[4]_reg}] D] AOI21x1] A2]]
driver_as $byte4_n AO32x1

set names {}
dict for {key object} $points {
  lappend names "$key=[$object getName]"
}
puts "fix: points [join $names { }]"

# Spares
# Each spare must still be as the base left it: every input on a tie cell and the output unloaded.
proc spare {name} {
  set inst [instance u_sideband.spare_$name]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match TIE* [[[driver_of $net] getMaster] getName]]} {
        error "fix: spare [$inst getName] input [[$iterm getMTerm] getName] is not tied"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "fix: spare [$inst getName] output is loaded"
    }
  }
  return $inst
}

# Spares and their tie nets are dont_touch in the base, so the mark is lifted for the edit and set again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set new_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_touch
  $inst setDoNotTouch $touch
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] u_sideband.$name]
  if {$net eq "NULL"} {
    error "fix: net u_sideband.$name exists"
  }
  return $net
}

proc wire_spare {name inputs output} {
  set inst [spare $name]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  connect $inst Y $output
  lappend ::used_spares [$inst getName]
}

set before [eco_connections]
global_route -start_incremental
set used_spares {}

# Accept: any LINK_ADDRESS or ENUM_PATH_RESOURCES request
# Both copies of the accept term lose their length terms, each pin taking a net that its gate already
# has, and the low length bit's term becomes (!request_link & !request_enum) with the enum term forced on.
connect $accept_a A $broadcast
connect $accept_b B $broadcast
connect $accept_c E $eomt_n
connect $accept_d C $checks_done
connect $length_low A2 $enum_n
connect $length_enum A2 $enum_n

# The top port bit at accept: request_port[3] & !request_link, or the wrong length
set port3 [new_net nak_request_port3]
set port_kept_n [new_net nak_port_kept_n]
set length0 [new_net nak_length0]
set length0_right_n [new_net nak_length0_right_n]
set refused [new_net nak_refused]
set nak_n [new_net nak_port3_n]
wire_spare g43_INVx2_0 [list A $port3_n] $port3
wire_spare g43_NAND2x1_0 [list A $port3 B $link_n] $port_kept_n
wire_spare g43_INVx2_1 [list A $length0_n] $length0
wire_spare g43_AOI22x1_0 [list A1 $link_n A2 $length0_n B1 $enum_n B2 $length0] $length0_right_n
wire_spare g43_NAND2x1_1 [list A $length0_right_n B $port_kept_n] $refused
wire_spare g43_NOR3x1_0 [list A $length5 B $length_high C $refused] $nak_n
connect $port_mux A $nak_n

# LINK_ADDRESS layout only with the top port bit clear
set link_layout_n [new_net nak_link_layout_n]
set link_layout [new_net nak_link_layout]
wire_spare g49_NAND2x1_0 [list A $reply_link B $reply_port3_n] $link_layout_n
wire_spare g49_NOR2x1_0 [list A $reply_link_n B $reply_port3] $link_layout
connect $layout_a A1 $link_layout_n
connect $layout_b A1 $link_layout_n
connect $layout_c A1 $link_layout

# First NAK byte 81 for LINK_ADDRESS: bit 0 set and bit 4 cleared
set nak_first_n [new_net nak_first_n]
set nak_link_first [new_net nak_link_first]
set tx_byte0 [new_net nak_tx_byte0]
set tx_byte4_n [new_net nak_tx_byte4_n]
wire_spare g49_NAND3x1_0 [list A $index3 B $layout0 C $layout1] $nak_first_n
wire_spare g49_NOR3x1_0 [list A $nak_first_n B $final C $reply_link_n] $nak_link_first
set byte0_loads {}
foreach iterm [$byte0 getITerms] {
  if {[$iterm isInputSignal]} { lappend byte0_loads $iterm }
}
set byte4_loads {}
foreach iterm [$byte4_n getITerms] {
  if {[$iterm isInputSignal]} { lappend byte4_loads $iterm }
}
wire_spare g49_AO22x1_0 [list A1 $nak_link_first A2 $nak_link_first B1 $byte0 B2 $byte0] $tx_byte0
wire_spare g46_AO22x1_0 [list A1 $nak_link_first A2 $nak_link_first B1 $byte4_n B2 $byte4_n] $tx_byte4_n
foreach iterm $byte0_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $tx_byte0
}
foreach iterm $byte4_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $tx_byte4_n
}
puts "fix: [llength $used_spares] spares wired: [join $used_spares { }]"
puts "fix: tx_byte[0] loads moved [llength $byte0_loads], tx_byte[4] loads moved [llength $byte4_loads]"

# Routing of the changed nets
set after [eco_connections]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set file [open $out/fix/rerouted.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file
set file [open $out/fix/spares_used.txt w]
puts $file "# spares wired by the release 1.3 fix, written by flow/fix.tcl"
puts $file [join $used_spares "\n"]
close $file
puts "fix: [llength $rerouted] nets to route again"
if {[info exists ::env(FIX_STOP_BEFORE_ROUTE)]} {
  write_db $out/fix/unrouted.odb
  exit
}
global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt
detailed_route -output_drc $reports/fix_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "fix: some nets are not routed"
}
set violations 0
if {[file exists $reports/fix_drc.rpt]} {
  set file [open $reports/fix_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
puts "fix: detailed route left $violations violations"
if {$violations} {
  error "fix: $violations routing violations, see $reports/fix_drc.rpt"
}
check_placement -verbose
global_connect
check_supplies

# Database, then the extraction, which drops the router's patches from the database in memory
write_stage $out/fix/fix.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/fix/fix.spef.partial
file rename -force $out/fix/fix.spef.partial $out/fix/fix.spef
puts "fix: routed database $out/fix/fix.odb"
