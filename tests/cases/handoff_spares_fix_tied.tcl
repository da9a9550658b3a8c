# Hand-off check case: the final database with input A of the first inverter spare that the fix wired
# put back on its group's tie net, while the list still marks it as wired by the fix
# view: spares.csv
# plant: database
# runner: openroad
# expect: input A of u_sideband\.spare_g43_INVx2_0 is on the tie net u_sideband\.spare_g43_\w+, though the list marks it wired by release 1\.3
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set spare [$block findInst u_sideband.spare_g43_INVx2_0]
if {$spare eq "NULL"} {
  error "case: no spare u_sideband.spare_g43_INVx2_0"
}

# A tie net of the same group
set tie ""
foreach inst [$block getInsts] {
  if {[string match u_sideband.spare_g43_* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tie [$iterm getNet]
      }
    }
  }
}
if {$tie eq ""} {
  error "case: no tie net in group 43"
}
# The spare and the tie net are dont_touch, and OpenDB edits neither while they are
set logic [[$spare findITerm A] getNet]
$spare setDoNotTouch 0
$logic setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $tie
$tie setDoNotTouch 1
$spare setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "case: input A of [$spare getName] on [$tie getName]"
