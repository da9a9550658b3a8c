# Hold slack of every endpoint in func mode at one corner, for scripts/hold_gap.py

set db $::env(HOLD_GAP_DB)
set spef $::env(HOLD_GAP_SPEF)
set report_file $::env(HOLD_GAP_REPORT)
set corner [expr {[info exists ::env(HOLD_GAP_CORNER)] ? $::env(HOLD_GAP_CORNER) : "ff"}]
foreach input [concat [list $db $::env(FLOW_SDC)] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $input]} {
    error "hold gap: no $input"
  }
}
file delete $report_file

# Libraries, database and parasitics as the flow's routing and ECO stages read them
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(BACKEND_FAST_LIBS) {
  read_liberty -corner ff $lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "hold gap: the libraries' time unit is not 1 ps"
}
read_db $db
set block [ord::get_db_block]

# Nets that the tree stage named like their repeater
# The extraction names such a net and its cell alike, so OpenSTA reads the net's inner nodes (name:index)
# as pins of the cell and drops the net's parasitics. With HOLD_GAP_RENAME_NETS the nets take the suffix
# that the shift ECO round gives them, and the SPEF must be a copy renamed to match (scripts/hold_gap.py).
set like_cells {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend like_cells $net
  }
}
set renamed 0
if {[info exists ::env(HOLD_GAP_RENAME_NETS)] && $::env(HOLD_GAP_RENAME_NETS) ne ""} {
  foreach net $like_cells {
    $net rename "[$net getName]_net"
    incr renamed
  }
}

# The ECO round reads its extraction before the constraints, so that the port budgets pick their
# reference register from routed latencies; global routing reads the constraints first.
if {$spef ne ""} {
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
if {$spef eq ""} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set parasitics "SPEF [file tail $spef]"
  if {$renamed} {
    append parasitics ", $renamed nets named like a cell renamed"
  }
}

# A case file may take a check away.
if {[info exists ::env(HOLD_GAP_CASE)] && $::env(HOLD_GAP_CASE) ne ""} {
  source $::env(HOLD_GAP_CASE)
}

set lines [list [join [list session [file tail $db] $parasitics $corner func [file tail $::env(FLOW_SDC)]] \t] \
  [join {columns endpoint kind master slack arrival required launch capture startpoint} \t]]

# Parasitics
# A SPEF that leaves the driver of a routed net bare is of another layout.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "hold gap: cannot read report_parasitic_annotation"
  }
  set bare 0
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr bare
    }
  }
  if {$bare} {
    set cause ""
    if {[llength $like_cells] && !$renamed} {
      set cause ", and [llength $like_cells] nets are named like a cell (first [[lindex $like_cells 0] getName])"
    }
    error "hold gap: $bare drivers of routed nets have no parasitics in [file tail $spef]$cause"
  }
}

# SRAM inputs by kind; a tied input does not switch and has no check
proc sram_kind {name} {
  foreach {pattern kind} {wmask_in* mask *addr_in* address *wd_in* data wdata_in* data ce_in enable we_in enable ren_in enable wen_in enable} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

set sram_pins [dict create]
set tied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set kind [sram_kind [$mterm getName]]
    if {$kind eq ""} {
      error "hold gap: SRAM input [$inst getName]/[$mterm getName] of [[$inst getMaster] getName] has no kind"
    }
    set pin [get_pins "[$inst getName]/[$mterm getName]"]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
      continue
    }
    dict set sram_pins [get_full_name $pin] [list $kind [[$inst getMaster] getName]]
  }
}
if {![dict size $sram_pins]} {
  error "hold gap: no switching SRAM input in [file tail $db]"
}

# Every endpoint's worst hold path at the corner
set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30]
if {![llength $paths]} {
  error "hold gap: no hold path at $corner"
}

# A pin checked against two clocks keeps its worst path.
set seen [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {[dict exists $seen $name] && [lindex [dict get $seen $name] 0] <= $slack} continue
  if {[$pin is_top_level_port]} {
    set kind output
    set master ""
  } elseif {[dict exists $sram_pins $name]} {
    lassign [dict get $sram_pins $name] kind master
    set kind sram_$kind
  } else {
    set kind cell
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  }
  set times [lmap value [list [$path data_arrival_time] [$path data_required_time] [[[$path path] start_path] arrival] \
    [$path target_clk_delay]] {format %.3f [expr {$value * 1e12}]}]
  dict set seen $name [list $slack [join [list endpoint $name $kind $master [format %.3f $slack] {*}$times \
    [get_full_name [get_property $path startpoint]]] \t]]
}
dict for {name entry} $seen {
  lappend lines [lindex $entry 1]
}

# Every switching SRAM input must end a hold path.
dict for {name entry} $sram_pins {
  if {![dict exists $seen $name]} {
    error "hold gap: SRAM input $name switches but ends no hold path at $corner"
  }
}
lappend lines [join [list srams [dict size $sram_pins] $tied] \t]
lappend lines [join [list count [dict size $seen]] \t]
lappend lines end

set stream [open $report_file.partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $report_file.partial $report_file
puts "hold gap: [file tail $db], $parasitics, $corner: [dict size $seen] endpoints, [dict size $sram_pins] SRAM inputs, $tied tied"
