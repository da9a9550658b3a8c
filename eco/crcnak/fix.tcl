# Release 2.1 metal-only fix on release 2.0's routed database: a sideband request whose body CRC8 fails
# is answered with a NAK of reason 03, and metal revision bit 0 moves to its TIEHI. Spare cells of the
# sideband are wired to the logic and only the nets that change are routed again, in metal and vias. No
# cell is added, moved, resized or removed, and fill stays.
source flow/eco_common.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports $out/fix
eco_read_libraries
read_db $::env(FIX_BASE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Queries
# Registers carry their RTL names, while gates and most nets are numbered, so every point of the fix is
# reached from a named register or net through the connections, and each step must find exactly one pin.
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

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  return $net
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

proc input_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Registers whose D pins a gate's output reaches through combinational gates
proc registers_reached {inst {depth 8}} {
  set found {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach gate $front {
      foreach iterm [input_pins [output_of $gate]] {
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] ne "D"} {
            error "fix: [$inst getName] reaches [$load getName] on [[$iterm getMTerm] getName]"
          }
          lappend found [string map {\\ {}} [$load getName]]
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend next $load
        }
      }
    }
    set front $next
  }
  if {[llength $front]} {
    error "fix: [$inst getName] reaches gates beyond $depth levels"
  }
  return [lsort -unique $found]
}

# Points of the release 2.0 netlist
set points [dict create]
proc point {key object} {
  dict set ::points $key $object
  return $object
}

# Request decode: the accept term, whose one input holds the CRC8 check, and the length bits
set crc8_bad [point crc8_bad [qn_of crc8_good_reg]]
set crc8_good [point crc8_good [output_of [load_of $crc8_bad INVx1 A]]]
set accept_gate [load_of [qn_of message_end_reg] OR5x1 B]
set accept_n [point accept_n [output_of $accept_gate]]
set checks [point checks [load_of $crc8_bad OR5x1 D]]
if {[pin_net $accept_gate C] ne [output_of $checks]} {
  error "fix: [$checks getName] does not drive the C pin of the accept gate [$accept_gate getName]"
}
foreach bit {1 2 3 4 5} {
  set length${bit}_n [point length${bit}_n [qn_of "body_length\[$bit\]_reg"]]
}

# The accept net's loads: the reply registers' enables stay, the answered and dropped counters' move
set reply_loads {}
set counter_loads {}
foreach iterm [input_pins $accept_n] {
  set registers [registers_reached [$iterm getInst]]
  set replies [lsearch -all -inline -regexp $registers {^u_sideband\.reply_(pending|link|seqno|port\[[0-3]\])_reg$}]
  set counters [lsearch -all -inline -regexp $registers {^u_sideband\.(answered|dropped)\[[0-7]\]_reg$}]
  if {[llength $replies] == [llength $registers]} {
    lappend reply_loads $iterm
  } elseif {[llength $counters] == [llength $registers]} {
    lappend counter_loads $iterm
  } else {
    error "fix: accept load [[$iterm getInst] getName] reaches [join $registers {, }]"
  }
}
puts "fix: accept [$accept_n getName] has [llength $reply_loads] loads toward the reply registers and\
  [llength $counter_loads] toward the counters"
if {![llength $counter_loads] || ![llength $reply_loads]} {
  error "fix: the accept net does not feed both the reply registers and the counters"
}

# reply_port[3] at accept: the AO21 of its D pin takes the accept term through a NOR2 with the NAK term
set port3_hold [driver_as [pin_net [instance {u_sideband.reply_port[3]_reg}] D] AO21x1]
set port3_take [driver_as [pin_net $port3_hold B] NOR2x1]
set accept_buffered [point accept_buffered [pin_net $port3_take A]]
set port3_keep_n [point port3_keep_n [pin_net $port3_take B]]
if {[pin_net $port3_hold A2] ne $accept_buffered} {
  error "fix: [$port3_hold getName] does not hold reply_port\[3\] on the accept net"
}
if {[pin_net [driver_as $accept_buffered BUFx2] A] ne $accept_n} {
  error "fix: [$accept_buffered getName] is not the buffered accept net"
}

# Reply byte: the three low bits of tx_byte, each the net that feeds its aux_tx_data flop's D gate and the
# reply CRC8, the NAK layout at body index 17, and tx_final
set byte0_load [driver_as [pin_net [instance {u_sideband.aux_tx_data[0]_reg}] D] OA21x2]
set byte0 [point byte0 [pin_net $byte0_load A2]]
set byte1_n [point byte1_n [pin_net [driver_as [pin_net [instance {u_sideband.aux_tx_data[1]_reg}] D] AOI21x1] A2]]
set byte2_n [point byte2_n [pin_net [driver_as [pin_net [instance {u_sideband.aux_tx_data[2]_reg}] D] AOI21x1] A2]]
set layout0_n [qn_of {msg_layout[0]_reg}]
set nak17 {}
foreach iterm [input_pins [qn_of {msg_layout[1]_reg}]] {
  set gate [$iterm getInst]
  if {![string match OR3x1_* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
  set buffer [driver_of [pin_net $gate B]]
  set inverter [driver_of [pin_net $gate C]]
  if {![string match BUFx2_* [[$buffer getMaster] getName]] || [pin_net $buffer A] ne $layout0_n} continue
  if {![string match INVx1_* [[$inverter getMaster] getName]]} continue
  if {![string match AND2x2_* [[[driver_of [pin_net $inverter A]] getMaster] getName]]} continue
  lappend nak17 $gate
}
if {[llength $nak17] != 1} {
  error "fix: [llength $nak17] gates of the NAK layout at body index 17"
}
set nak17_n [point nak17_n [output_of [lindex $nak17 0]]]
set last_hold [driver_as [pin_net [driver_as [pin_net [instance u_sideband.aux_tx_last_reg] D] NOR2x1] B] OA21x2]
set tx_final [point tx_final [pin_net [driver_as [pin_net $last_hold B] NAND2x1] B]]
driver_as $tx_final AND4x1
foreach net [list $byte0 $byte1_n $byte2_n] {
  if {[llength [input_pins $net]] != 3} {
    error "fix: [$net getName] has [llength [input_pins $net]] loads, not its flop's gate and two of the reply CRC8"
  }
}

# Revision bit 0: the loaded TIELO and the unloaded TIEHI of its pair
set revision_low [instance {u_cfg.g_revision[0].u_bit.u_tielo}]
set revision_high [instance {u_cfg.g_revision[0].u_bit.u_tiehi}]
set revision_level [point revision_level [named_net {u_cfg.g_revision[0].u_bit.level}]]
set revision_unused [named_net {u_cfg.g_revision[0].u_bit.tie_high}]
if {[pin_net $revision_low L] ne $revision_level || [llength [input_pins $revision_unused]]} {
  error "fix: revision bit 0 is not on its TIELO with the TIEHI unloaded"
}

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
    if {$type in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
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

# Spares, the revision cells and their tie nets are dont_touch in the base, so the mark is lifted for the
# edit and set again.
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
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "fix: net $name exists"
  }
  return $net
}

proc wire_spare {name inputs output} {
  set inst [spare $name]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set pin [expr {[string match *SDFH* $name] ? "QN" : "Y"}]
  set old [[$inst findITerm $pin] getNet]
  connect $inst $pin $output
  if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
    $old setDoNotTouch 0
    odb::dbNet_destroy $old
  }
  lappend ::used_spares [$inst getName]
}

set before [eco_connections]
global_route -start_incremental
set used_spares {}

# The sideband's spare groups nearest the accept term (g44) and the reply registers (g46)
set accept_group g44
set reply_group g46
set group $accept_group

# Accept: the CRC8 check of the accept term passes a bad CRC8 when the body holds a request
# The term's input becomes !crc8_good & body_length < 2, so the accept net takes the CRC-bad request too.
# crc8_good and crc8_bad reach the spares through cells of the group, since the register's QN and its
# INVx1 would otherwise drive some 150 um of new wire to both groups
set crc8_good_far [new_net u_sideband.crcnak_crc8_good]
set crc8_bad_far [new_net u_sideband.crcnak_crc8_bad]
wire_spare ${group}_INVx2_1 [list A $crc8_bad] $crc8_good_far
wire_spare ${group}_BUFx2_0 [list A $crc8_bad] $crc8_bad_far

set length13 [new_net u_sideband.crcnak_length13]
set length45 [new_net u_sideband.crcnak_length45]
set crc8_fault [new_net u_sideband.crcnak_crc8_fault]
wire_spare ${group}_NAND3x1_0 [list A $length1_n B $length2_n C $length3_n] $length13
wire_spare ${group}_NAND2x1_0 [list A $length4_n B $length5_n] $length45
wire_spare ${group}_NOR3x1_0 [list A $length13 B $length45 C $crc8_good_far] $crc8_fault
connect $checks D $crc8_fault

# The counters keep the accept of release 2.0, which is the new one with a good CRC8, so that a CRC-bad
# request counts only as a CRC8 error
set accept [new_net u_sideband.crcnak_accept]
set accept_good_n [new_net u_sideband.crcnak_accept_good_n]
wire_spare ${group}_INVx2_0 [list A $accept_n] $accept
wire_spare ${group}_NAND2x1_1 [list A $accept B $crc8_good_far] $accept_good_n
foreach iterm $counter_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $accept_good_n
}

# reply_port[3] at accept is set for a bad CRC8 too
set group $reply_group
set port3_take_crc [new_net u_sideband.crcnak_port3_take]
wire_spare ${group}_AOI21x1_0 [list A1 $port3_keep_n A2 $crc8_good_far B $accept_buffered] $port3_take_crc
connect $port3_hold B $port3_take_crc

# reply_crc: a spare flop of the group on auxclk, off the scan chains, loaded through SE with SI at
# accept and holding its state through D
# The flop stores reply_crc, as every flop of the base stores its register, so its QN carries !reply_crc.
# The QN net does not take the register's name: sign-off's equiv then takes the flop's state for the
# register and its rtl check the net's value, which differ on a QN-only flop. Unnamed, both pair the flop
# by function.
set reply_crc_n [new_net u_sideband.crcnak_reply_crc_n]
set reply_crc [new_net u_sideband.crcnak_reply_crc]
wire_spare ${group}_SDFHx1_0 [list SE $accept SI $crc8_bad_far D $reply_crc] $reply_crc_n
wire_spare ${group}_INVx2_0 [list A $reply_crc_n] $reply_crc

# Reason 03 for a bad CRC8: bits 0 and 1 of the reply byte set and bit 2 cleared at body index 17 of the
# NAK layout. In every state with the term set, the byte is 8'h04, so each bit is its net XOR the term.
set group $reply_group
set reason [new_net u_sideband.crcnak_reason]
set reason_n [new_net u_sideband.crcnak_reason_n]
wire_spare ${group}_NOR3x1_0 [list A $reply_crc_n B $nak17_n C $tx_final] $reason
wire_spare ${group}_INVx2_1 [list A $reason] $reason_n
set byte0_loads [input_pins $byte0]
set byte1_loads [input_pins $byte1_n]
set byte2_loads [input_pins $byte2_n]
set tx_byte0 [new_net u_sideband.crcnak_tx_byte0]
set tx_byte1_n [new_net u_sideband.crcnak_tx_byte1_n]
set tx_byte2_n [new_net u_sideband.crcnak_tx_byte2_n]
wire_spare ${group}_XOR2x2_0 [list A $byte0 B $reason] $tx_byte0
wire_spare ${group}_XNOR2x2_0 [list A $byte1_n B $reason_n] $tx_byte1_n
wire_spare ${group}_AO22x1_0 [list A1 $reason A2 $reason B1 $byte2_n B2 $byte2_n] $tx_byte2_n
foreach {loads net} [list $byte0_loads $tx_byte0 $byte1_loads $tx_byte1_n $byte2_loads $tx_byte2_n] {
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
}

# Revision bit 0: the bit net moves from the TIELO to the TIEHI, and the TIELO keeps a net of its own
set revision_tie_low [new_net {u_cfg.g_revision\[0\].u_bit.tie_low}]
$revision_level setDoNotTouch 0
connect $revision_low L $revision_tie_low
connect $revision_high H $revision_level
$revision_level setDoNotTouch 1
$revision_tie_low setDoNotTouch 1
if {[llength [$revision_unused getITerms]] == 0} {
  $revision_unused setDoNotTouch 0
  odb::dbNet_destroy $revision_unused
}
puts "fix: [llength $used_spares] spares wired: [join $used_spares { }]"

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
set removed {}
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set file [open $out/fix/rerouted.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file
set file [open $out/fix/removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file
set file [open $out/fix/spares_used.txt w]
puts $file "# spares wired by the release 2.1 fix, written by eco/crcnak/fix.tcl"
puts $file [join $used_spares "\n"]
close $file
puts "fix: [llength $rerouted] nets to route again, [llength $removed] nets removed ([join $removed {, }])"
if {[info exists ::env(FIX_STOP_BEFORE_ROUTE)]} {
  write_db $out/fix/unrouted.odb
  exit
}
global_route -end_incremental -congestion_report_file $reports/fix_congestion.rpt

# Wire shapes of a net, for the comparison around the detailed route
proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set point [$step cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend found [list [$via getName] [$point getX] [$point getY]]
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $found]
}

# The TIEHI of revision bit 0 drove no wire in the base, and an M2 wire of another net crosses its H pin,
# so the detailed router moves that wire, and any other it must, to reach the pin. Every other net's wire
# is compared before and after, and the nets that moved are listed (fix/moved.txt) for sign-off's frozen
# check. Holding the other nets as special wiring left the router blind to their corner spacing and gave
# the released ones new patches, so they are not held.
set fix_nets [dict create]
foreach name $rerouted {
  dict set fix_nets $name 1
}
set shapes_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $fix_nets [$net getName]] || [$net getWire] eq "NULL"} continue
  dict set shapes_before [$net getName] [wire_shapes $net]
}
detailed_route -output_drc $reports/fix_drc.rpt -verbose 1
set moved {}
dict for {name shapes} $shapes_before {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    lappend moved $name
  }
}
set file [open $out/fix/moved.txt w]
puts $file [join [lsort $moved] "\n"]
close $file
puts "fix: [llength $moved] nets outside the fix moved in the detailed route: [join $moved {, }]"
if {![design_is_routed]} {
  design_is_routed -verbose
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
