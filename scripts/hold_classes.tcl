# Hold buffers of a final database with the hold paths through them, in one mode at one corner, for
# scripts/hold_classes.py

set db $::env(HOLD_CLASSES_DB)
set spef $::env(HOLD_CLASSES_SPEF)
set sdc $::env(HOLD_CLASSES_SDC)
set report_file $::env(HOLD_CLASSES_REPORT)
set pattern $::env(HOLD_CLASSES_PATTERN)
set reach $::env(HOLD_CLASSES_REACH)
foreach input [list $db $spef $sdc] {
  if {![file exists $input]} {
    error "hold classes: no $input"
  }
}
file delete $report_file

suppress_message STA 1212
suppress_message STA 1140
foreach lib $::env(BACKEND_FAST_LIBS) {
  read_liberty $lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "hold classes: the libraries' time unit is not 1 ps"
}
read_db $db
set block [ord::get_db_block]

# A case file may plant a fault.
if {[info exists ::env(HOLD_CLASSES_CASE)] && $::env(HOLD_CLASSES_CASE) ne ""} {
  source $::env(HOLD_CLASSES_CASE)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Hold buffers by name, each a buffer of the kit
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp $pattern [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master]} {
    error "hold classes: hold buffer [plain [$inst getName]] is a $master, not a buffer of the kit"
  }
  dict set buffers [$inst getName] $inst
}
if {![dict size $buffers]} {
  error "hold classes: no hold buffer in [file tail $db]"
}

# A run of hold buffers in which each drives the next alone carries the same paths throughout, so each
# such chain is timed once, through its last buffer.
set chain_of [dict create]
set chains [dict create]
dict for {name inst} $buffers {
  set input_net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [dict exists $buffers [$driver getName]] && [llength [[output_net $driver] getITerms]] == 2
      && ![llength [[output_net $driver] getBTerms]]} continue
  set members [list $inst]
  set last $inst
  while {1} {
    set net [output_net $last]
    set sinks [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength $sinks] != 1 || [llength [$net getBTerms]]} break
    set next [[lindex $sinks 0] getInst]
    if {![dict exists $buffers [$next getName]]} break
    lappend members $next
    set last $next
  }
  set id [plain [$last getName]]
  dict set chains $id $members
  foreach member $members {
    dict set chain_of [$member getName] $id
  }
}
if {[dict size $chain_of] != [dict size $buffers]} {
  error "hold classes: [expr {[dict size $buffers] - [dict size $chain_of]}] hold buffers lie in no chain"
}

# Clock region of a clock pin (the nearest regional gate or named lclk branch above it, else the clock
# port) and its clock port
proc clock_source {iterm} {
  set net [$iterm getNet]
  set region ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    # Every lclk sink hangs below a gate or a named branch of the tree stage, so an lclk pin without one is
    # a tree that this script does not know.
    foreach bterm [$net getBTerms] {
      if {$region eq "" && [$bterm getName] eq "lclk"} {
        error "hold classes: the lclk clock of [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] passes no regional gate or named branch"
      }
      return [list [expr {$region eq "" ? [$bterm getName] : $region}] [$bterm getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set name [plain [$driver getName]]
    set master [[$driver getMaster] getName]
    if {$region eq ""} {
      if {[regexp {^u_gate_ctl\.(g_gate\[([0-9]+)\]\.u_gate|u_gate_(sdp|load))\.u_icg$} $name -> - stream unit]} {
        set region [expr {$stream ne "" ? "stream$stream" : $unit}]
      } elseif {[regexp {^clock_(phy)_(west|east)$|^clock_(mux|cross|gates)$|^clock_(run)_([0-9]+)$} $name -> phy - branch run stream]} {
        set region [expr {$phy ne "" ? "phy" : ($branch ne "" ? $branch : "run$stream")}]
      }
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "hold classes: the clock of [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] passes $name ($master)"
    }
  }
  error "hold classes: the clock of [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] reaches no port"
}

# Earliest or latest rising clock edge at a clock pin, in ps, with the session's derates
proc clock_arrival {pin side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [format %.2f [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]]
}

# Parasitics before the constraints, as at sign-off
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
sta::find_requireds
set mode [expr {[string match *shift* [file tail $sdc]] ? "shift" : "func"}]

set lines [list [join [list session $mode [file tail $db] [file tail $spef] [file tail $sdc]] \t]]

# Clock pins of the registers, the clock gates and the SRAMs
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
set registers 0
dict for {name pin} $clock_pins {
  lassign [clock_source [sta::sta_to_db_pin $pin]] region port
  lappend lines [join [list register $name $region $port [clock_arrival $pin min] [clock_arrival $pin max]] \t]
  incr registers
}

# Kind of a path's start and end pins
proc end_kind {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set port [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  }
  set cell [$master getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell] && $port in {D SI SE}} {
    return [string tolower $port]
  }
  if {[string match ICG* $cell] && $port in {ENA SE}} {
    return [expr {$port eq "ENA" ? "enable" : "se"}]
  }
  error "hold classes: a hold path ends at [get_full_name $pin], pin $port of $cell, of no known kind"
}

proc start_of {path_end} {
  set pin [[[$path_end path] start_path] pin]
  if {[$pin is_top_level_port]} {
    return [list [get_full_name $pin] port]
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    set clock [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$clock ne "" && [dict exists $::clock_pins [get_full_name $clock]]} {
      return [list [get_full_name $clock] [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]]
    }
  }
  error "hold classes: a hold path starts at [get_full_name $pin], which has no clock pin"
}

proc path_line {chain role path_end} {
  set end [get_property $path_end endpoint]
  lassign [start_of $path_end] start start_kind
  set target [$path_end target_clk_path]
  set capture [expr {$target eq "NULL" || $target eq "" ? "" : [get_full_name [$target pin]]}]
  return [join [list path $chain $role [format %.2f [get_property $path_end slack]] $start $start_kind \
    [get_full_name $end] [end_kind $end] $capture] \t]
}

# Per chain the worst hold path through it, each buffer's delay on that path, and every endpoint's worst
# path through the chain within reach of the chain's delay, since only those could lose their margin
# without it
set paths 0
dict for {id members} $chains {
  set through [get_pins "[[lindex $members end] getName]/Y"]
  set worst [lindex [lsort -real -index 1 [lmap path_end [find_timing_paths -path_delay min -through $through] \
    {list $path_end [get_property $path_end slack]}]] 0 0]
  set arrivals [dict create]
  if {$worst ne ""} {
    foreach point [get_property $worst points] {
      dict set arrivals [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]
    }
  }
  set delay 0.0
  foreach inst $members {
    set name [plain [$inst getName]]
    set own ""
    if {[dict exists $arrivals $name/A] && [dict exists $arrivals $name/Y]} {
      set own [format %.2f [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]]
      set delay [expr {$delay + $own}]
    } elseif {$worst ne ""} {
      error "hold classes: the worst hold path through chain $id passes by its buffer $name"
    }
    lappend lines [join [list buffer $name [[$inst getMaster] getName] $id $own] \t]
  }
  if {$worst eq ""} {
    lappend lines [join [list none $id] \t]
    continue
  }
  lappend lines [path_line $id worst $worst]
  incr paths
  if {[get_property $worst slack] >= $reach + $delay} continue
  foreach path_end [find_timing_paths -path_delay min -through $through -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$reach + $delay}]] {
    lappend lines [path_line $id near $path_end]
    incr paths
  }
}

lappend lines [join [list count [dict size $buffers] [dict size $chains] $registers $paths] \t] end
set stream [open $report_file.partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $report_file.partial $report_file
puts "hold classes: $mode, [dict size $buffers] hold buffers in [dict size $chains] chains, $registers clock pins, $paths paths"
