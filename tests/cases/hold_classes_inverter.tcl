# The first hold buffer of the final database by name, as the session's pattern finds them, swapped for an
# inverter of the same pins. The buffer is taken from the database, so that the case holds on any layout.
set planted ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $::env(HOLD_CLASSES_PATTERN) [$inst getName]]} continue
  if {$planted eq "" || [string compare [$inst getName] [$planted getName]] < 0} {
    set planted $inst
  }
}
if {$planted eq ""} {
  error "case: no hold buffer in the database"
}
set was [[$planted getMaster] getName]
$planted swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
puts "case: [$planted getName] is now [[$planted getMaster] getName], was $was"
