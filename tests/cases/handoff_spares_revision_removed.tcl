# Hand-off check case: the final database without the unloaded cell of revision bit 5, as tie repair would leave it
# view: spares.csv
# plant: database
# runner: openroad
# expect: revision bit 5 has u_cfg\.g_revision\[5\]\.u_bit\.u_tie\w+ in the database, not one TIEHI and one TIELO
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]] || ![string match $::env(REVISION_CELLS) $name]} continue
  if {![string match {*\[5\].*} $name]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    set removed $inst
  }
}
if {$removed eq ""} {
  error "case: no unloaded revision cell of bit 5"
}
set name [$removed getName]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
write_db $::env(CASE_OUT)
puts "case: $name removed"
