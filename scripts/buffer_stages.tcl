# Instance names of one database for scripts/buffer_stages.py: every buffer and delay cell, and with
# STAGE_CHAINS set, each SRAM input's chain of buffers and delay cells back to its driver
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set out [open $::env(STAGE_OUT) w]
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts $out "cell [$inst getName]"
  }
}
if {[info exists ::env(STAGE_CHAINS)]} {
  set srams 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    incr srams
    foreach iterm [$sram getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {[regexp {^[rw]?clk$} [$mterm getName]]} continue
      set net [$iterm getNet]
      set chain {}
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        lappend chain [$driver getName]
        set net [[$driver findITerm A] getNet]
      }
      if {$driver eq ""} {
        error "buffer stages: [$sram getName]/[$mterm getName] has no driver"
      }
      if {[string match TIE* [[$driver getMaster] getName]]} continue
      puts $out "input [$sram getName]/[$mterm getName] $chain"
    }
  }
  if {$srams == 0} {
    error "buffer stages: no SRAM in $::env(STAGE_DB)"
  }
}
close $out
