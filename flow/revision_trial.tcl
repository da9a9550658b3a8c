# Revision trial: one metal-revision bit moved alone to the other cell of its pair, as a metal fix moves it
source [file join [file dirname [info script]] revision.tcl]

set out $::env(TRIAL_OUT)
set bit $::env(TRIAL_BIT)
file mkdir $out
read_db $::env(TRIAL_BASE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trial: [plain $inst] has no output pin"
}

# The pair, and the keep-outs that the layout must have left free
set pairs [revision_pairs]
if {![dict exists $pairs $bit]} {
  error "trial: no revision pair of bit $bit"
}
lassign [dict get $pairs $bit] loaded unloaded level
set boxes [revision_keepout [dict get $pairs $bit]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach {layer keepout} $boxes {
    lassign $keepout x0 y0 x1 y1
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "trial: a routing obstruction on $layer lies over the pair of bit $bit"
    }
  }
}
puts "trial: bit $bit on [plain $loaded] ([[$loaded getMaster] getName]), moved to [plain $unloaded] ([[$unloaded getMaster] getName])"

# The move, as a fix stage makes it
# The cells and the bit net are dont_touch in the base, so the mark is lifted for the edit and set again.
global_route -start_incremental
set loaded_pin [output_pin $loaded]
set unloaded_pin [output_pin $unloaded]
set unused [$unloaded_pin getNet]
set kind [expr {[string match TIEHI* [[$loaded getMaster] getName]] ? "tie_high" : "tie_low"}]
set parent [join [lrange [split [$loaded getName] .] 0 end-1] .]
foreach object [list $loaded $unloaded $level] {
  $object setDoNotTouch 0
}
$loaded_pin disconnect
if {$unused ne "NULL"} {
  $unused setDoNotTouch 0
  $unloaded_pin disconnect
  if {[llength [$unused getITerms]] == 0} {
    odb::dbNet_destroy $unused
  }
}
$unloaded_pin connect $level
set own [odb::dbNet_create $block $parent.$kind]
if {$own eq "NULL"} {
  error "trial: net $parent.$kind exists"
}
$loaded_pin connect $own
foreach object [list $loaded $unloaded $level $own] {
  $object setDoNotTouch 1
}
odb::dbWire_destroy [$level getWire]

# Route of the bit net alone
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1
if {![design_is_routed]} {
  design_is_routed -verbose
  error "trial: some nets are not routed"
}
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}

# Trial database and the bit's own nets for the frozen check
write_db $out/trial.odb.partial
file rename -force $out/trial.odb.partial $out/trial.odb
set file [open $out/own_nets.txt w]
puts $file [plain $level]
close $file
puts "trial: bit $bit routed with $violations violations, bit net [plain $level], [plain $loaded] now on [plain $own]"
