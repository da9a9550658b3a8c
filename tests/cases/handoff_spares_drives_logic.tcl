# Hand-off check case: the final database with a BUFx2 spare of stream 1 driving input A of the inverter
# nearest it, as a fix would connect it, and the spare's inputs still tied
# view: spares.csv
# plant: database
# runner: openroad
# expect: output Y of g_stream\[1\]\.u_stream\.spare_g\d+_BUFx2_0 drives planted_spare_out, which has 1 other pin
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^g_stream\\\[1\\\]\.u_stream\.spare_g[0-9]+_BUFx2_0$} [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "case: no BUFx2 spare in stream 1"
}

# Nearest inverter of the logic
lassign [$spare getLocation] x y
set load ""
foreach inst [$block getInsts] {
  if {[string match *spare_g* [$inst getName]] || ![string match INVx* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if {$load eq "" || $distance < $nearest} {
    set load $inst
    set nearest $distance
  }
}

set net [odb::dbNet_create $block planted_spare_out]
[$load findITerm A] disconnect
[$load findITerm A] connect $net
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "case: [$spare getName] drives A of [$load getName]"
