# Abstract LEF of mstg for the hand-off
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Signals route on M1 to M7 across the whole block, so every layer that the block uses is blocked whole.
set partial $::env(HANDOFF_OUT)/mstg.lef.partial
write_abstract_lef -bloat_occupied_layers $partial

# Obstructions over the outline
# The bloated obstructions end at the last shape of each layer, which leaves the margin between the core
# and the die edge open on a side without pins. The chip routes over the block on M8 and above only, so
# M1 to M7 are blocked over the whole outline. The pins stay where they are, on the edge.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .
}]
set blocked {M1 M2 M3 M4 M5 M6 M7}
set stream [open $partial]
set text [read $stream]
close $stream
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
  error "handoff: write_abstract_lef wrote no obstructions"
}
set layers {}
set layer ""
foreach line [split [string range $text {*}$body] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    dict set layers $layer {}
  } elseif {[regexp {^\s*RECT\s} $line] && $layer ne ""} {
    dict lappend layers $layer [string trim $line]
  }
}
foreach layer $blocked {
  dict set layers $layer [list "RECT  [join $outline { }] ;"]
}
set lines {}
dict for {layer rects} $layers {
  lappend lines "    LAYER $layer ;"
  foreach rect $rects {
    lappend lines "     $rect"
  }
}
set text [string replace $text {*}$body [join $lines \n]]
set stream [open $partial w]
puts -nonewline $stream $text
close $stream
file rename -force $partial $::env(HANDOFF_OUT)/mstg.lef
puts "handoff: abstract LEF with [llength [$block getBTerms]] pins, $blocked blocked over [join $outline { }]"
