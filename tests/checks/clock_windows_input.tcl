# ============================================================================
# clock_windows_input.tcl : the top ECO's clock windows reject unreadable input
# ============================================================================
# Run: openroad -no_init -exit tests/checks/clock_windows_input.tcl
# The clock session of flow/top/eco.tcl reads the tile's pin latency file and
# the test modes' window files. A missing file, a missing clk line and a line
# that is not understood must each stop it with its error; well-formed files
# must be read back as written.

source [file join [file dirname [info script]] .. .. flow top clock_windows.tcl]

set work [file join [pwd] build ci clock_windows]
file mkdir $work
proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
write_text $work/good.pin_latency "clk 179.8 201.5 224.3\nring_clk 75.3 76.3 77.3\n"
write_text $work/no_clk.pin_latency "ring_clk 75.3 76.3 77.3\n"
write_text $work/short.pin_latency "clk 179.8 224.3\n"
write_text $work/good.windows "top scan_clk0 614.5 668.7\npin scan_clk0 u_tile0 385.9\npin scan_clk3 u_tile3 453.5\n"
write_text $work/bad.windows "top scan_clk0 614.5 668.7\npin scan_clk0 u_tile0\n"

set status 0
proc expect {label script pattern} {
  global status
  set failed [catch {uplevel #0 $script} message]
  if {$pattern eq ""} {
    set ok [expr {!$failed}]
  } else {
    set ok [expr {$failed && [string match "*$pattern*" $message]}]
  }
  puts [format "%-4s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $label [expr {$failed ? $message : "read"}]]
  if {!$ok} {
    set status 1
  }
}

expect "missing pin latency file" [list windows::pin_latency $work/none.pin_latency] FLW-0140
expect "no clk line"              [list windows::pin_latency $work/no_clk.pin_latency] FLW-0141
expect "clk line of three fields" [list windows::pin_latency $work/short.pin_latency] FLW-0141
expect "missing window file"      [list windows::load $work/none.windows] FLW-0142
expect "line not understood"      [list windows::load $work/bad.windows] FLW-0143
expect "good pin latency file"    [list windows::pin_latency $work/good.pin_latency] ""
expect "good window file"         [list windows::load $work/good.windows] ""

if {[windows::pin_latency $work/good.pin_latency] ne {179.8 224.3}} {
  puts "FAIL pin latency read back as [windows::pin_latency $work/good.pin_latency]"
  set status 1
}
set found [windows::load $work/good.windows]
set spans [windows::spans [dict get $found scan_clk0] {179.8 224.3} [dict create u_tile0 20.0]]
if {$spans ne {{top 614.5 668.7} {u_tile0 585.7 630.2}}} {
  puts "FAIL spans of scan_clk0: $spans"
  set status 1
}
puts [expr {$status ? "CLOCK_WINDOWS FAIL" : "CLOCK_WINDOWS PASS"}]
exit $status
