# Hand-off check case: the final database with a spare flop of the SDP inserter clocked from the clock net
# of a host interface spare flop
# view: spares.csv
# plant: database
# runner: openroad
# expect: u_sdp\.spare_g\d+_SDFHx1_0 is clocked on
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set moved ""
set host ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$moved eq "" && [regexp {^u_sdp\.spare_g[0-9]+_SDFHx1_0$} $name]} {
    set moved $inst
  } elseif {$host eq "" && [regexp {^u_host_if\.spare_g[0-9]+_SDFHx1_0$} $name]} {
    set host $inst
  }
}
if {$moved eq "" || $host eq ""} {
  error "case: no spare flop in u_sdp or u_host_if"
}
set clock [[$host findITerm CLK] getNet]
$moved setDoNotTouch 0
[$moved findITerm CLK] disconnect
[$moved findITerm CLK] connect $clock
$moved setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "case: CLK of [$moved getName] on [$clock getName]"
