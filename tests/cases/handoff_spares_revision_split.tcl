# Hand-off check case: the final database with the unloaded cell of revision bit 3 moved 10 um east of its pair
# view: spares.csv
# plant: database
# runner: openroad
# expect: revision bit 3 is split: .* stand [0-9.]+ um apart, more than 1\.0 um
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]] || ![string match $::env(REVISION_CELLS) $name]} continue
  if {![string match {*\[3\].*} $name]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "case: no unloaded revision cell of bit 3"
}
lassign [$moved getLocation] x y
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$moved setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "case: [$moved getName] moved 10 um east"
