# Shift-mode timing of the database that the functional ECO round wrote, on its extraction
source [file join [file dirname [info script]] eco_common.tcl]

eco_read_stage $::env(FLOW_OUT)/9_eco.odb $::env(FLOW_OUT)/9_eco.spef $::env(SHIFT_SDC)
eco_report_corners "eco report" "shift mode after both rounds"
eco_sram_hold_report "eco report" "shift mode after both rounds"
report_checks -path_delay min -corner ff -group_path_count 3 -format end

# The flow stops here on a shift-mode hold miss, ahead of the final views
foreach corner {ss ff} {
  set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
  if {$slack < $::env(ECO_REPORT_MIN_HOLD)} {
    set message [format "eco report: shift-mode hold at %s is %.1f ps, under %.1f ps" $corner $slack $::env(ECO_REPORT_MIN_HOLD)]
    puts $message
    error $message
  }
}
