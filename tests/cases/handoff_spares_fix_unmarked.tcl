# Hand-off check case: the final database with the first NOR3x1 spare of the sideband responder wired as a fix
# would wire it (inputs on the output of the nearest inverter, output on input A of the next one), while the
# list, written without a fix, does not mark it
# view: spares.csv
# plant: database
# runner: openroad
# expect: input A of u_sideband\.spare_g\d+_NOR3x1_0 is on \S+, driven by INVx
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^u_sideband\.spare_g[0-9]+_NOR3x1_0$} [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "case: no NOR3x1 spare in u_sideband"
}

# The two inverters of the logic nearest the spare
lassign [$spare getLocation] x y
set inverters {}
foreach inst [$block getInsts] {
  if {[string match *spare_g* [$inst getName]] || ![string match INVx* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
  lassign [$inst getLocation] ix iy
  lappend inverters [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
}
lassign [lsort -integer -index 0 $inverters] source load
set source [lindex $source 1]
set load [lindex $load 1]

# The spare and its tie net are dont_touch, and OpenDB edits neither while they are
set logic [[$source findITerm Y] getNet]
$spare setDoNotTouch 0
foreach pin {A B C} {
  set tie [[$spare findITerm $pin] getNet]
  $tie setDoNotTouch 0
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $logic
  $tie setDoNotTouch 1
}
set output [[$spare findITerm Y] getNet]
if {$output ne "NULL"} {
  $output setDoNotTouch 0
  [$spare findITerm Y] disconnect
}
set net [odb::dbNet_create $block planted_fix_out]
[$load findITerm A] disconnect
[$load findITerm A] connect $net
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "case: [$spare getName] wired from [$source getName] to A of [$load getName]"
