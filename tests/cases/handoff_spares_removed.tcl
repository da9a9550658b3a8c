# Hand-off check case: the final database without the first XOR2x2 spare of the tile-load path
# view: spares.csv
# plant: database
# runner: openroad
# expect: u_cfg\.spare_g\d+_XOR2x2_0 is listed and not in the database
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set removed ""
foreach inst [$block getInsts] {
  if {[regexp {^u_cfg\.spare_g[0-9]+_XOR2x2_0$} [$inst getName]]} {
    set removed [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
if {$removed eq ""} {
  error "case: no XOR2x2 spare in u_cfg"
}
write_db $::env(CASE_OUT)
puts "case: $removed removed"
