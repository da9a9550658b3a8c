# Spare cells of the database and the clock region above a spare flop, for the spare list and its read-back

# Units by the prefix of a spare's name
set spare_units {
  {g_stream[0].u_stream.} stream0
  {g_stream[1].u_stream.} stream1
  {g_stream[2].u_stream.} stream2
  {g_stream[3].u_stream.} stream3
  u_slot_mux. multiplexer
  u_gate_ctl. control
  u_phy_port. phy
  u_sdp. sdp
  u_cfg. load
  u_host_if. host
  u_sideband. sideband
}

# Where each unit's spare flops may be clocked from
# Before the trees the multiplexer and the PHY row hang on lclk itself, afterwards on their own branch.
set unit_regions {
  stream0 {u_gate_ctl.g_gate[0].u_gate.u_icg}
  stream1 {u_gate_ctl.g_gate[1].u_gate.u_icg}
  stream2 {u_gate_ctl.g_gate[2].u_gate.u_icg}
  stream3 {u_gate_ctl.g_gate[3].u_gate.u_icg}
  multiplexer {clock_mux lclk}
  control {clock_mux lclk}
  phy {clock_phy_west clock_phy_east lclk}
  sdp {u_gate_ctl.u_gate_sdp.u_icg}
  load {u_gate_ctl.u_gate_load.u_icg}
  host {hclk}
  sideband {auxclk}
}
set branch_buffers {clock_mux clock_phy_west clock_phy_east clock_cross}

# One group, flops by kind only, since the PHY row's spare flops are of a larger drive
set group_cells {
  INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1
  XOR2x2 XNOR2x2 AO22x1 TIEHIx1 SDFH SDFH
}

proc cell_kind {cell} {
  regsub {^SDFHx[0-9]+$} $cell SDFH cell
  return $cell
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# A spare's name, group, cell (from its name) and unit, or {} for any other instance. The tie cells of the
# spares are not spares.
proc spare_of {inst} {
  set name [plain [$inst getName]]
  if {![regexp {^(.*\.)?spare_g([0-9]+)_([A-Za-z0-9]+)_[0-9]+$} $name -> prefix group cell]} {
    return {}
  }
  if {$cell eq "tie"} {
    return {}
  }
  set unit ""
  foreach {unit_prefix label} $::spare_units {
    if {$prefix eq $unit_prefix} {
      set unit $label
    }
  }
  return [list $name $group $cell $unit]
}

proc base_cell {master} {
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> master
  return $master
}

# Region above a clock net, walking up through buffers, inverters and clock gates: the nearest regional
# gate or branch buffer, else the clock pin. Returns {region pin}, or {"" reason} where the walk stops.
proc clock_region {net} {
  set region ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$region eq ""} {
          set region [$bterm getName]
        }
        return [list $region [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" "undriven net [plain [$net getName]]"]
    }
    set name [plain [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$region eq "" && [string match u_gate_ctl.* $name]} {
        set region $name
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKBUF)} $master]} {
      if {$region eq "" && $name in $::branch_buffers} {
        set region $name
      }
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" "$name ($master)"]
    }
    if {$net eq "NULL"} {
      return [list "" "$name with its clock input open"]
    }
  }
  return [list "" "no clock pin within 64 stages"]
}

# Revision cells by bit: the TIEHI and TIELO of each mstg_revision_bit instance, found by master and by the
# instance path of REVISION_CELLS. A cell whose path has no bit index is filed under "".
proc revision_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]} continue
    set name [plain [$inst getName]]
    if {![string match $::env(REVISION_CELLS) $name]} continue
    set bit ""
    regexp {\[([0-9]+)\][^\[]*$} [join [lrange [split $name .] 0 end-1] .] -> bit
    dict lappend cells $bit $inst
  }
  return $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Pins that a cell's output drives, as INSTANCE/PIN or "port NAME"
proc output_loads {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port [$bterm getName]"
  }
  return $loads
}

# Registers that a net reaches forward through logic, at most 20 gates deep. A bit's read path crosses the read
# select, the OR of the units' read data and the response register's input logic, 13 cells for bit 6 of
# release 4.0's layout.
proc read_registers {net} {
  set frontier [list $net]
  set seen [dict create]
  set registers {}
  for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
          lappend registers [plain [$inst getName]]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -dictionary $registers]
}
