# Hand-off check case: the final database with input B of a NOR2x1 spare of the host interface left open
# view: spares.csv
# plant: database
# runner: openroad
# expect: input B of u_host_if\.spare_g\d+_NOR2x1_1 is open
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set opened ""
foreach inst [$block getInsts] {
  if {[regexp {^u_host_if\.spare_g[0-9]+_NOR2x1_1$} [$inst getName]]} {
    set input [$inst findITerm B]
    set tie [$input getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    set opened [$inst getName]
    break
  }
}
if {$opened eq ""} {
  error "case: no NOR2x1 spare in u_host_if"
}
write_db $::env(CASE_OUT)
puts "case: input B of $opened open"
