# Timing of the fixed layout in one mode at SS and FF, on the fix's own extraction
source flow/eco_common.tcl

set mode $::env(FIX_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FLOW_SDC)}]
eco_read_stage $::env(FLOW_OUT)/fix/fix.odb $::env(FLOW_OUT)/fix/fix.spef $sdc
eco_report_corners "fix report: $mode" "fixed"

# Paths through the fix's nets
set nets [get_nets u_sideband.nak_*]
if {[llength $nets] == 0} {
  error "fix report: no net of the fix"
}
foreach corner {ss ff} {
  foreach {check kind} {max setup min hold} {
    # Slack comes in the constraints' unit (ps); each path is read before the next search
    set worst ""
    foreach net $nets {
      foreach path [find_timing_paths -through $net -path_delay $check -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_end [get_full_name [get_property $path endpoint]]
        }
      }
    }
    if {$worst eq ""} {
      error "fix report: no timed path through the fix's nets at $corner"
    }
    puts [format "fix report: %s %s %s through the fix's nets, worst slack %.1f ps at %s" $mode $corner $kind $worst $worst_end]
  }
}
report_checks -through [lindex $nets 0] -path_delay min -corner ff -format full_clock_expanded
