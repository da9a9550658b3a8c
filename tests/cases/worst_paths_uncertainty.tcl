# 100 ps more setup uncertainty on every clock, on top of what the constraints set

set written [file rootname $::env(OWN_REPORT)].case.sdc
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set constraints [split [read $stream] \n]
close $stream
file delete $written

set raised 0
foreach line $constraints {
  if {[regexp {^set_clock_uncertainty -setup (\S+) (?:\[get_clocks \{?)?([^\s\]\}]+)\}?\]?$} $line -> value clock]} {
    set_clock_uncertainty -setup [expr {$value + 100}] [get_clocks $clock]
    incr raised
  }
}
if {!$raised} {
  error "worst paths case: the constraints set no setup uncertainty"
}
puts "worst paths case: setup uncertainty of $raised clocks raised by 100 ps"
