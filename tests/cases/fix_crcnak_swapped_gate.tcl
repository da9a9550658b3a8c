# Fix stage case: the base database with the gate that drives D of u_sideband.aux_tx_data[2]_reg turned from
# an AOI21 into an OAI21 of the same pins, so that a query by pin alone would still find a net there
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set flop [$block findInst {u_sideband.aux_tx_data\[2\]_reg}]
if {$flop eq "NULL"} {
  error "case: no u_sideband.aux_tx_data[2]_reg"
}
set gate ""
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set master [[$gate getMaster] getName]
set other [[ord::get_db] findMaster [string map {AOI21 OAI21} $master]]
if {![string match AOI21* $master] || $other eq "NULL"} {
  error "case: the gate before aux_tx_data[2] is a $master"
}
$gate swapMaster $other
write_db $::env(CASE_OUT)
puts "case: [$gate getName] turned from $master into [$other getName]"
