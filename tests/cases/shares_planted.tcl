# Planted shares: every gate bypassed and the commonest scan flop and logic cell in SLVT, each of which must give a FAIL line

set planted_block [ord::get_db_block]
foreach inst [$planted_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst || [[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $clock
  }
}

foreach inst [$planted_block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in {SDFHx1_ASAP7_75t_L AO21x1_ASAP7_75t_L} && ![$inst isDoNotTouch]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_L _SL} $name]]
  }
}
