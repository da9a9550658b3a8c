# One hold buffer of the final database swapped for an inverter of the same pins
set planted [[ord::get_db_block] findInst hold10302]
if {$planted eq "NULL"} {
  error "case: no hold10302 in the database"
}
$planted swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
puts "case: hold10302 is now [[$planted getMaster] getName]"
