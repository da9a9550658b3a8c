# Worst setup paths at SS or worst hold paths at FF of one mode, with what sets each

set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set report_file $::env(OWN_REPORT)
set sdc_file flow/sdc/mstg.$mode.sdc
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]
set count 5

# One corner a session, with sign-off's parasitics of that corner
suppress_message STA 1212
foreach input [list $::env(OWN_DB) $::env(OWN_SPEF) $sdc_file] {
  if {![file exists $input]} {
    error "worst paths: no $input"
  }
}
foreach lib [expr {$corner eq "ss" ? $::env(FLOW_LIBS) : $::env(BACKEND_FAST_LIBS)}] {
  read_liberty $lib
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "worst paths: the libraries' time unit is not 1 ps"
}
read_db $::env(OWN_DB)
set block [ord::get_db_block]
read_spef $::env(OWN_SPEF)

# Constraints as sign-off reads them
# The parasitics are read again after the constraints, as sign-off does, because the arrivals that the
# constraints ask for leave reduced net models behind that a later set_load does not reach.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(OWN_SPEF)

# A case file may change a constraint.
if {[info exists ::env(OWN_CASE)] && $::env(OWN_CASE) ne ""} {
  source $::env(OWN_CASE)
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# Parasitics
# Every net with routed wires must be annotated, or the SPEF is of another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "worst paths: cannot read report_parasitic_annotation"
}
set bare_routed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net NULL
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $pin_name] getNet]
  } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    incr bare_routed
  }
}
if {$bare_routed} {
  fail "$bare_routed drivers of routed nets have no parasitics in [file tail $::env(OWN_SPEF)]"
}

# Units
# A cell's unit is the instance in the top module that holds it, as in the trunk report. A numbered
# register is counted in the unit that holds most of the registers in the fan-in of its data pin.
set modules [dict create]
set stream [open rtl/mstg.sv]
foreach {- module instance} [regexp -all -inline -line {^\s*(mstg_\w+)\s+(?:#\s*\(.*\)\s*)?(u_\w+)\s*\(} [read $stream]] {
  dict set modules $instance $module
}
close $stream

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc unit_of {name} {
  set path {}
  foreach segment [lrange [split [plain $name] .] 0 end-1] {
    lappend path $segment
    regsub {\[\d+\]$} $segment {} base
    if {[dict exists $::modules $base]} {
      return [join $path .]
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

# Unit and kind of a path's start or end pin
proc place_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list [get_full_name $pin] port]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    set unit [fanin_unit $inst]
  }
  if {$unit eq ""} {
    set unit "mstg (top level)"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind SRAM
  } elseif {[string match ICG* [$master getName]] && [string match */ENA [get_full_name $pin]]} {
    set kind "gate enable"
  } else {
    set kind register
  }
  return [list $unit $kind]
}

# Worst endpoints
# A path end lives only until the next search, so its figures are read at once. Each group gives its
# own worst endpoints, so the worst of all are among them, sorted by slack across the groups.
set found {}
set endpoints [dict create]
foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [$end pin]
  set name [get_full_name $end_pin]
  if {[dict exists $endpoints $name]} continue
  dict set endpoints $name 1
  if {[dict size $endpoints] > $count} break
  set role [$end check_role]
  if {[$end is_path_delay]} {
    set role "$role ([dict get {max max_delay min min_delay} $side])"
  }
  lappend found [dict create end $end_pin start [get_property $end startpoint] role $role \
    slack [sta::time_sta_ui [$end slack]] path_delay [$end is_path_delay]]
}
if {[llength $found] < $count} {
  fail "[llength $found] $check endpoints found, $count asked"
}

# Stages of a path from the timer's report
# The report of the worst path from the start to the end is split at the start pin: the clock lines
# above it give the launch latency, the pins below it the data path, and the lines under the data
# arrival the capture latency, uncertainty, reconvergence credit and check.
proc line_fields {line} {
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((.+)\)\s*$} $line -> incr time edge pin cell]} {
    return [dict create type pin incr $incr time $time pin $pin cell $cell]
  }
  if {[regexp {^\s+(\S+) \(net\)\s*$} $line -> net]} {
    return [dict create type net net $net]
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(\S.*\S)\s*$} $line -> incr time label]} {
    return [dict create type label incr $incr time $time label $label]
  }
  if {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \(\w+\))\s*$} $line -> time label]} {
    return [dict create type total time $time label $label]
  }
  return {}
}

proc path_figures {path side} {
  set start [dict get $path start]
  set end [dict get $path end]
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  sta::redirect_string_begin
  report_checks -path_delay $side -from $from -to $end -format full_clock_expanded -fields {input_pin net} -digits 4 -no_line_splits
  set text [sta::redirect_string_end]

  # The block of this path, by its slack, out of one block for each group
  set chosen ""
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {[regexp -line {^\s*(-?[\d.]+)\s+slack } $block -> value] && abs($value - [dict get $path slack]) < 0.001} {
      set chosen $block
      break
    }
  }
  if {$chosen eq ""} {
    error "no report of the path to [get_full_name $end] with slack [format %.4f [dict get $path slack]]"
  }

  set lines {}
  foreach line [split $chosen \n] {
    set fields [line_fields $line]
    if {[llength $fields]} {
      lappend lines $fields
    }
  }
  set arrival_at -1
  set required_at -1
  foreach fields $lines index [lsearch -all $lines *] {
    if {[dict get $fields type] ne "total"} continue
    if {$arrival_at < 0 && [dict get $fields label] eq "data arrival time"} {
      set arrival_at $index
    } elseif {$arrival_at >= 0 && $required_at < 0 && [dict get $fields label] eq "data required time"} {
      set required_at $index
    }
  }
  if {$arrival_at < 0 || $required_at < 0} {
    error "the report of the path to [get_full_name $end] has no arrival or required time"
  }
  set launch [lrange $lines 0 $arrival_at-1]
  set capture [lrange $lines $arrival_at+1 $required_at-1]
  set arrival [dict get [lindex $lines $arrival_at] time]
  set start_name [get_full_name $start]

  # Launch
  set start_at -1
  foreach fields $launch index [lsearch -all $launch *] {
    if {[dict get $fields type] eq "pin" && [dict get $fields pin] eq $start_name} {
      set start_at $index
      break
    }
  }
  if {$start_at < 0} {
    error "the report of the path to [get_full_name $end] does not show its start $start_name"
  }
  set launch_edge ""
  foreach fields [lrange $launch 0 $start_at-1] {
    if {[dict get $fields type] eq "label" && [regexp {^clock \S+ \((rise|fall) edge\)$} [dict get $fields label]]} {
      set launch_edge [dict get $fields time]
    }
  }
  set external 0.0
  set before [lindex $launch $start_at-1]
  if {$start_at > 0 && [dict get $before type] eq "label" && [dict get $before label] eq "input external delay"} {
    set external [dict get $before incr]
    set base [dict get $before time]
    set clock_time [expr {$base - $external}]
  } elseif {$start_at > 0} {
    set base [dict get $before time]
    set clock_time $base
  } else {
    set base [expr {[dict get [lindex $launch 0] time] - [dict get [lindex $launch 0] incr]}]
    set clock_time ""
  }
  set launch_latency [expr {$launch_edge eq "" || $clock_time eq "" || [dict get $path path_delay] ? "" : $clock_time - $launch_edge}]

  # Data path stages: the start's own arc, then a wire into each cell input and an arc to its output
  set stages {}
  set previous ""
  set net ""
  foreach fields [lrange $launch $start_at end] {
    if {[dict get $fields type] eq "net"} {
      set net [dict get $fields net]
      continue
    }
    if {[dict get $fields type] ne "pin"} continue
    set pin [dict get $fields pin]
    set cell [dict get $fields cell]
    set instance [expr {$cell in {in out} ? "" : [regsub {/[^/]+$} $pin {}]}]
    if {$previous eq ""} {
      set kind [expr {$cell eq "in" ? "drive" : "cell"}]
    } elseif {$instance ne "" && $instance eq $previous} {
      set kind cell
    } else {
      set kind wire
    }
    set label [dict get {cell "cell %s (%s)" wire "net %s" drive "drive of %s"} $kind]
    set label [format $label [expr {$kind eq "cell" ? $instance : ($kind eq "wire" ? $net : $pin)}] $cell]
    lappend stages [list $kind [dict get $fields incr] $label]
    set previous $instance
  }
  set data [expr {$arrival - $base}]
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  foreach stage $stages {
    lassign $stage kind delay
    if {$kind eq "wire"} {
      set wire_delay [expr {$wire_delay + $delay}]
    } else {
      set cell_delay [expr {$cell_delay + $delay}]
      incr cells [expr {$kind eq "cell"}]
    }
  }
  if {abs($cell_delay + $wire_delay - $data) > 0.01} {
    error "the stages of the path to [get_full_name $end] add up to [format %.4f [expr {$cell_delay + $wire_delay}]], not $data"
  }
  set largest [lindex [lsort -real -decreasing -index 1 $stages] 0]

  # Capture
  set capture_edge ""
  set capture_time ""
  set terms [dict create]
  foreach fields $capture {
    if {[dict get $fields type] ne "label"} {
      if {[dict get $fields type] eq "pin" && $capture_edge ne "" && ![dict size $terms]} {
        set capture_time [dict get $fields time]
      }
      continue
    }
    set label [dict get $fields label]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
      set capture_edge [dict get $fields time]
      set capture_time $capture_edge
    } elseif {$label in {"clock source latency" "clock network delay (propagated)" "clock network delay (ideal)"}} {
      set capture_time [dict get $fields time]
    } else {
      dict set terms $label [dict get $fields incr]
    }
  }
  set sign [expr {$side eq "max" ? -1 : 1}]
  set library 0.0
  dict for {label incr} $terms {
    if {$label ni {"clock uncertainty" "clock reconvergence pessimism" "output external delay" max_delay min_delay}} {
      set library [expr {$library + $sign * $incr}]
    }
  }
  set uncertainty [expr {$sign * [expr {[dict exists $terms "clock uncertainty"] ? [dict get $terms "clock uncertainty"] : 0}]}]
  set credit [expr {-$sign * [expr {[dict exists $terms "clock reconvergence pessimism"] ? [dict get $terms "clock reconvergence pessimism"] : 0}]}]
  if {[dict exists $terms "output external delay"]} {
    set external [expr {$external - [dict get $terms "output external delay"]}]
  }
  set capture_latency [expr {$capture_edge eq "" || $capture_time eq "" || [dict get $path path_delay] ? "" : $capture_time - $capture_edge}]

  # The terms must give the slack again.
  set figures [dict create launch $launch_latency capture $capture_latency data $data cell $cell_delay wire $wire_delay \
    cells $cells largest $largest external $external library $library uncertainty $uncertainty credit $credit text $chosen]
  if {$launch_latency ne "" && $capture_latency ne ""} {
    set skew [expr {$capture_latency - $launch_latency}]
    set edges [expr {$capture_edge - $launch_edge}]
    if {$side eq "max"} {
      set slack [expr {$edges + $skew + $credit - $uncertainty - $library - $external - $data}]
    } else {
      set slack [expr {$data + $external - $edges - $skew + $credit - $uncertainty - $library}]
    }
    if {abs($slack - [dict get $path slack]) > 0.01} {
      error "the terms of the path to [get_full_name $end] give [format %.4f $slack] ps, not [format %.4f [dict get $path slack]] ps"
    }
    dict set figures skew $skew
  } else {
    dict set figures skew ""
  }
  return $figures
}

# Figures of every path
set rows {}
set texts {}
foreach path $found {
  lassign [place_of [dict get $path start]] start_unit start_kind
  lassign [place_of [dict get $path end]] end_unit end_kind
  set figures [path_figures $path $side]
  set at {}
  if {$start_kind in {port SRAM}} {
    lappend at "from $start_kind"
  }
  if {$end_kind in {port SRAM "gate enable"}} {
    lappend at "to $end_kind"
  }
  lappend rows [dict merge $path $figures [dict create start_name [get_full_name [dict get $path start]] \
    end_name [get_full_name [dict get $path end]] unit [expr {$start_unit eq $end_unit ? $end_unit : "$start_unit to $end_unit"}] \
    at [expr {[llength $at] ? [join $at ", "] : "-"}]]]
  lappend texts "Startpoint: [dict get $figures text]"
}

# Tables
proc format_ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]]}]
}
proc column_widths {headings table} {
  set widths {}
  foreach heading $headings index [lsearch -all $headings *] {
    lappend widths [tcl::mathfunc::max [string length $heading] {*}[lmap row $table {string length [lindex $row $index]}]]
  }
  return $widths
}
proc table_lines {headings table left} {
  set widths [column_widths $headings $table]
  set lines {}
  foreach row [linsert $table 0 $headings] {
    set cells {}
    foreach value $row width $widths index [lsearch -all $headings *] {
      lappend cells [format [expr {$index in $left ? "%-${width}s" : "%${width}s"}] $value]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return $lines
}

set title "[string totitle $check] paths, [string toupper $corner], mode $mode"
set lines [list "worst paths: [file tail $::env(OWN_DB)], corner $corner, mode $mode, parasitics [file tail $::env(OWN_SPEF)] ($unannotated drivers without), constraints $sdc_file" \
  "" $title [string repeat - [string length $title]] ""]
set paths_table {}
set causes_table {}
set rank 0
foreach row $rows {
  incr rank
  lappend paths_table [list $rank [format_ps [dict get $row slack]] [dict get $row role] [dict get $row start_name] [dict get $row end_name] [dict get $row unit]]
  lassign [dict get $row largest] - delay label
  lappend causes_table [list $rank [format_ps [dict get $row launch]] [format_ps [dict get $row capture]] [format_ps [dict get $row skew]] [format_ps [dict get $row data]] \
    [format_ps [dict get $row cell]] [format_ps [dict get $row wire]] [dict get $row cells] [format_ps [dict get $row external]] [format_ps [dict get $row library]] \
    [format_ps [dict get $row uncertainty]] [format_ps [dict get $row credit]] "$label [format_ps $delay]" [dict get $row at]]
}
lappend lines {*}[table_lines {# "Slack (ps)" Check Start End Unit} $paths_table {2 3 4 5}] ""
lappend lines {*}[table_lines {# Launch Capture Skew Data Cell Wire Cells External Library Uncertainty CRPR "Largest stage" At} $causes_table {12 13}] ""
lappend lines "Times in ps. Launch and capture are the clock latencies at the launching and capturing register (or at the" \
  "reference pin of a port's external delay), and skew is capture less launch. Data runs from the launching clock pin, or" \
  "from the port after its external delay, and is split into cell delay (the driving cell of an input port included) and" \
  "wire delay. Cells counts the cells on it, the launching register or SRAM included. External is the input and output" \
  "delay of the ports, Library the setup or hold time of the capturing cell, and CRPR the credit for the shared clock path." \
  "The timer's report of each path is in [file tail [file rootname $report_file]].paths.rpt."
if {$side eq "max"} {
  lappend lines "Setup slack = period + skew + CRPR - uncertainty - library - external - data."
} else {
  lappend lines "Hold slack = data + external - skew + CRPR - uncertainty - library."
}

foreach failure $failures {
  lappend lines "FAIL: $failure"
}
set worst [expr {[llength $rows] ? [format "worst %.3f ps at %s" [dict get [lindex $rows 0] slack] [dict get [lindex $rows 0] end_name]] : "no path"}]
lappend lines "" "worst paths $corner $mode: [expr {[llength $failures] ? "FAIL, [llength $failures] misses, " : ""}][llength $rows] $check paths, $worst"

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
set stream [open [file rootname $report_file].paths.rpt w]
puts $stream [join $texts \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
