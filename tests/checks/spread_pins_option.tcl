# ============================================================================
# spread_pins_option.tcl : spread_pins rejects an option that it does not know
# ============================================================================
# Run: openroad -no_init -exit tests/checks/spread_pins_option.tcl
# A misspelt option must stop spread_pins with FLW-0013 before it places a
# pin. The two known spacings must get past that test; with no database
# loaded they then stop on another error, which is expected here.

source [file join [file dirname [info script]] .. .. flow top pin_procs.tcl]

set status 0
foreach {spacing expect} {-evn reject step accept -even accept} {
  set failed [catch {spread_pins {a b} M7 south 0 1000 $spacing} message]
  set rejected [expr {$failed && [string match "*FLW-0013*" $message]}]
  if {($expect eq "reject") != $rejected} {
    puts "FAIL spread_pins $spacing: expected to $expect, got: $message"
    set status 1
  } else {
    puts "ok   spread_pins $spacing: [expr {$rejected ? {rejected} : {accepted}}]"
  }
}
puts [expr {$status ? "SPREAD_PINS FAIL" : "SPREAD_PINS PASS"}]
exit $status
