# Hand-off check case: the final database with revision bit 5's buffer removed and the read logic back on the bit net
# view: spares.csv
# plant: database
# runner: openroad
# expect: bit net u_cfg\.g_revision\[5\]\.u_bit\.level of revision bit 5 (has [0-9]+ loads .* not its buffer alone|ends on .*, not a BUFx2_ASAP7_75t_L named u_level_buf)
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set buffer ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_cfg.g_revision[5].u_bit.u_level_buf}} {
    set buffer $inst
  }
}
if {$buffer eq ""} {
  error "case: no buffer of revision bit 5"
}
set level [[$buffer findITerm A] getNet]
set out [[$buffer findITerm Y] getNet]
$buffer setDoNotTouch 0
$level setDoNotTouch 0
$out setDoNotTouch 0
foreach iterm [$out getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  $iterm disconnect
  $iterm connect $level
}
odb::dbInst_destroy $buffer
odb::dbNet_destroy $out
$level setDoNotTouch 1
write_db $::env(CASE_OUT)
puts "case: the buffer of revision bit 5 removed, its loads on [string map {\\ {}} [$level getName]]"
