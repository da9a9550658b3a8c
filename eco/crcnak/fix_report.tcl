# Timing of the fixed layout in one mode at SS and FF, on the fix's own extraction
source flow/eco_common.tcl

set mode $::env(FIX_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FLOW_SDC)}]
eco_read_stage $::env(FLOW_OUT)/fix/fix.odb $::env(FLOW_OUT)/fix/fix.spef $sdc
eco_report_corners "fix report: $mode" "fixed"

# Each path is read before the next search, since a search frees the paths of the one before
proc worst {args} {
  set slack ""
  set end ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $slack $end]
}

# The reply_crc flop's data pins first: SI from crc8_bad, SE from the accept term, D from its own state
set flop [get_cells -of_objects [get_nets u_sideband.crcnak_reply_crc_n] -filter "ref_name =~ SDFH*"]
if {[llength $flop] != 1} {
  error "fix report: [llength $flop] flops drive u_sideband.crcnak_reply_crc_n"
}
foreach pin {SI SE D} {
  foreach {corner check kind} {ss max setup ff min hold ss min hold} {
    lassign [worst -to [get_pins [get_full_name $flop]/$pin] -path_delay $check -corner $corner] slack end
    if {$slack eq ""} {
      error "fix report: no timed path to [get_full_name $flop]/$pin at $corner"
    }
    puts [format "fix report: %s %s %s at reply_crc/%s, slack %.1f ps" $mode $corner $kind $pin $slack]
  }
}

# Every net of the fix that carries logic, by name from the fix stage's list; tie and revision nets are
# constant and have no path
set nets {}
set names {}
foreach list {rerouted moved} {
  set file [open $::env(FLOW_OUT)/fix/$list.txt]
  lappend names {*}[split [string trim [read $file]] "\n"]
  close $file
}
foreach name $names {
  if {[string match *spare_g* $name] || [string match u_cfg.g_revision* $name]} continue
  # a net that lost its only load, such as the output of the gate that the fix bypasses, has no path
  if {[llength [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]] == 0} {
    puts "fix report: $mode $name has no load"
    continue
  }
  lappend nets $name
}
if {[llength $nets] == 0} {
  error "fix report: no net of the fix"
}
foreach corner {ss ff} {
  foreach {check kind} {max setup min hold} {
    set all ""
    set untimed {}
    foreach name $nets {
      lassign [worst -through [get_nets $name] -path_delay $check -corner $corner] slack end
      if {$slack eq ""} {
        lappend untimed $name
        continue
      }
      if {$corner eq "ff" && $check eq "min"} {
        puts [format "fix report: %s ff hold through %s, slack %.1f ps at %s" $mode $name $slack $end]
      }
      if {$all eq "" || $slack < $all} {
        set all $slack
        set all_end $end
        set all_net $name
      }
    }
    if {[llength $untimed]} {
      error "fix report: no timed $kind path through [join $untimed {, }] at $corner"
    }
    puts [format "fix report: %s %s %s through the fix's %d nets, worst slack %.1f ps through %s at %s" \
      $mode $corner $kind [llength $nets] $all $all_net $all_end]
  }
}
report_checks -to [get_pins [get_full_name $flop]/SI] -path_delay min -corner ff -format full_clock_expanded
