# Parasitics of the final database for the hand-off, one file for each corner
read_db $::env(HANDOFF_DB)

# Extraction drops the detailed router's patches from the database in memory, so no database is
# written after it.
# The platform has one set of extraction rules, with no corner of its own, and the vias take the
# resistance that the flow gave the cut layers (the platform's setRC.tcl). The SS and FF files are
# therefore one extraction, written twice, each under a comment that says so.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set raw $::env(HANDOFF_OUT)/mstg.spef.partial
write_spef $raw
set stream [open $raw]
set body [read $stream]
close $stream
file delete $raw
foreach {corner other} {ss ff ff ss} {
  set spef $::env(HANDOFF_OUT)/mstg_$corner.spef
  set stream [open $spef.partial w]
  puts $stream "// mstg parasitics for the [string toupper $corner] corner, extracted by OpenRCX from the final layout with\
    [file tail $::env(PLATFORM_DIR)]/rcx_patterns.rules, the platform's only set of rules. It has no corner of its own, so\
    mstg_$other.spef is the same extraction."
  puts -nonewline $stream $body
  close $stream
  file rename -force $spef.partial $spef
}
puts "handoff: [string length $body] bytes of SPEF for each of SS and FF, one extraction"
