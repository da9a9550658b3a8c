# Read-back of a hand-off SDC (and SPEF) in OpenROAD: the final database timed with the written constraints
#
# Environment: CHECK_DB the final database, CHECK_MODE and CHECK_CORNER (ss or ff), CHECK_SDC the hand-off
# constraints of the mode, CHECK_SPEFS one or two SPEF files, read and timed in turn, HANDOFF_LIBS_SS or
# HANDOFF_LIBS_FF the corner's libraries (sign-off's views).
# The session is set up as sign-off's timing session is: one corner, the constraints read once, clocks
# propagated, on-chip variation, recovery and removal checks and clock gating checks on. After each SPEF it
# prints "timing MODE CORNER SPEF setup S hold H unannotated N" with the worst slacks in ps, so that
# scripts/handoff_check.py can compare them with sign-off's reports.

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Sign-off writes a flat layout's parasitics with '|' as the divider, since '/' is part of its names.
proc read_parasitics {spef} {
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  set count 0
  foreach {all found} [regexp -all -inline {Found (\d+) unannotated} $text] {
    incr count $found
  }
  return $count
}

set spefs $::env(CHECK_SPEFS)
read_parasitics [lindex $spefs 0]
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL: read_sdc $::env(CHECK_SDC): $message"
  exit 1
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

foreach spef $spefs {
  if {$spef ne [lindex $spefs 0]} {
    read_parasitics $spef
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "timing %s %s %s setup %.2f hold %.2f unannotated %d" $mode $corner $spef $setup $hold [unannotated]]
}

# Reference pins
# The written constraints time the host, AUX and scan ports from a -reference_pin: the register that was
# nearest its clock's mean arrival at the file's corner when they were written. Sign-off picks that register
# in each of its sessions with its at_mean_arrival procedure. For each clock this prints "reference CLOCK PIN PICKED LATE EARLY":
# the written pin, the pin that at_mean_arrival picks in this session, and how much later the written pin's late
# and early clock edges arrive, in ps; every budget that counts from the clock moves by that much.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set stream [open $::env(CHECK_SDC)]
set written {}
foreach line [split [read $stream] \n] {
  if {[regexp {\-clock\s+\[get_clocks\s+\{([^\}]+)\}\].*-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> clock pin]} {
    dict set written $clock $pin 1
  }
}
close $stream
proc edge_times {pin clock side} {
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::$side {*}$times] : ""}]
}
dict for {clock pins} $written {
  set picked [get_full_name [lindex [at_mean_arrival $clock] end]]
  foreach pin [dict keys $pins] {
    set shifts {}
    foreach side {max min} {
      set ours [edge_times $pin $clock $side]
      set theirs [edge_times $picked $clock $side]
      if {$ours eq "" || $theirs eq ""} {
        puts "FAIL: no $clock edge at $pin or $picked"
        break
      }
      lappend shifts [format %.3f [expr {($ours - $theirs) * 1e12}]]
    }
    if {[llength $shifts] == 2} {
      puts "reference $clock $pin $picked [join $shifts { }]"
    }
  }
}
