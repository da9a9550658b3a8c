# Planted SRAM clock branches for the ECO round's branch tracing: a repeater above a gate must be traced
# through, and a branch whose clock no buffer path brings from a gate must stop the round.
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc hooks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_gate_ctl.* [$inst getName]]} {
      lappend found [$inst findITerm CLK]
    }
  }
  return $found
}

# As built
set roots {}
foreach input [hooks] {
  set root [eco_sram_branch_root $input]
  lappend roots [expr {$root eq "multiplexer" ? $root : [$root getName]}]
}
puts "case: [llength $roots] SRAM gates, roots [lsort -unique $roots]"
if {[llength $roots] != 13} {
  error "case: [llength $roots] SRAM gates, not 13"
}

# A repeater above the tile gate of stream 1
set input ""
foreach hook [hooks] {
  if {[string match {g_stream\\\[1\\\].u_stream.u_tile_ram.*} [[$hook getInst] getName]]} {
    set input $hook
  }
}
set above [eco_sram_branch_root $input]
set net [$input getNet]
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] case_repeater]
set below [odb::dbNet_create $block case_repeated]
[$repeater findITerm A] connect $net
[$repeater findITerm Y] connect $below
$input disconnect
$input connect $below
set traced [eco_sram_branch_root $input]
if {$traced ne $above} {
  error "case: through a repeater the branch traced to $traced, not [$above getName]"
}
puts "case: through a repeater the tile gate of stream 1 traced to [$traced getName]"

# The same branch cut from its clock
set open [odb::dbNet_create $block case_open]
$input disconnect
$input connect $open
if {[catch {eco_sram_branch_root $input} message]} {
  puts "case: FAIL as planted: $message"
  exit 0
}
error "case: a branch with no clock driver passed"
