# Planted clock faults for the trunk report, each of which must give a FAIL line

set planted_block [ord::get_db_block]
set planted_gates {}
set planted_sram_gates {}
foreach inst [$planted_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_gate_ctl.* [$inst getName]]} {
    lappend planted_gates $inst
  } else {
    lappend planted_sram_gates $inst
  }
}
set planted_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $planted_gates]

# The first register below a gate, through the buffers of its tree
proc planted_register {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        return $iterm
      }
    }
  }
  error "no register below [$gate getName]"
}

proc planted_delay {iterm count name {cell BUFx2_ASAP7_75t_L}} {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for {set step 1} {$step <= $count} {incr step} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name ${name}_$step -net_name ${name}_net_$step
  }
}

# The SRAM clock pin below an SRAM gate, through the buffers of its branch
proc planted_sram_pin {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        return $iterm
      }
    }
  }
  error "no SRAM clock pin below [$gate getName]"
}

proc planted_sram_gate {name} {
  foreach gate $::planted_sram_gates {
    if {[string map {\\ {}} [$gate getName]] eq $name} {
      return $gate
    }
  }
  error "trunk planted: no SRAM gate $name in the database"
}

# Skew: a register of the first gate's region taken off its leaf and hung on the gate's output
set early_clock [planted_register [lindex $planted_gates 0]]
set leaf_net [$early_clock getNet]
$early_clock disconnect
$early_clock connect [[[lindex $planted_gates 0] findITerm GCLK] getNet]

# PHY row: a port register on that gated leaf
foreach inst [$planted_block getInsts] {
  if {[string match u_phy_port.* [$inst getName]] && ![$inst isDoNotTouch] && [$inst findITerm CLK] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf_net
    break
  }
}

# Insertion: twelve buffers ahead of a register of the second gate's region
planted_delay [planted_register [lindex $planted_gates 1]] 12 planted_insertion

# Enable: twenty buffers ahead of the third gate's enable
planted_delay [[lindex $planted_gates 2] findITerm ENA] 20 planted_enable

# SRAM pin off its gate: the tile SRAM of stream 3 clocked from its gate's clock pin
set planted_gate [planted_sram_gate {g_stream[3].u_stream.u_tile_ram.u_gate.u_icg}]
set planted_pin [planted_sram_pin $planted_gate]
$planted_pin disconnect
$planted_pin connect [[$planted_gate findITerm CLK] getNet]

# SRAM insertion: six hold buffers ahead of the queue read clock of stream 1
planted_delay [planted_sram_pin [planted_sram_gate {g_stream[1].u_stream.u_queue_ram.u_gate_read.u_icg}]] 6 planted_sram_insertion \
  HB4xp67_ASAP7_75t_L

# SRAM enable: twenty hold buffers ahead of the SDP SRAM gate's enable
planted_delay [[planted_sram_gate {u_sdp.u_sdp_ram.u_gate.u_icg}] findITerm ENA] 20 planted_sram_enable HB4xp67_ASAP7_75t_L

# SRAM lead: three pads ahead of the queue write clock of stream 2, which leave it behind its region
planted_delay [planted_sram_pin [planted_sram_gate {g_stream[2].u_stream.u_queue_ram.u_gate_write.u_icg}]] 3 planted_sram_lead
