# ============================================================================
# write_chains.tcl : top scan chains traced through tiles and latches
# ============================================================================

# The parity of a bit is the number of inversions, modulo 2, between scan_in
# and the place that holds it. A tile segment takes its length and output
# parity from the tile's chain file, so both must come from the same tile.
read_db $::env(CHAIN_ODB)

set block [ord::get_db_block]

# ============================================================================
# Tile chains
# ============================================================================

set tile_chains [dict create]
set tile_file [open $::env(TILE_CHAINS)]
foreach line [split [read $tile_file] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> chain length in_port out_port parity]} {
    if {$in_port eq "scan_in\[$chain\]" && $out_port eq "scan_out\[$chain\]"} {
      dict set tile_chains $chain [list $length $parity]
    }
  }
}
close $tile_file
if {![dict size $tile_chains]} {
  puts "write_chains: no complete chain in $::env(TILE_CHAINS)"
  exit 1
}

# ============================================================================
# Tracing
# ============================================================================

# Scan loads of a net, reached through buffers and inverters:
# {kind instance parity tile_chain}
proc scan_loads {net parity} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $parity -]
    } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> tile_chain]} {
      lappend found [list tile $inst $parity $tile_chain]
    } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
      lappend found [list latch $inst $parity -]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $parity]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    } elseif {[regexp {^AND2} $master] && $pin eq "A" && [test_mode_gate $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity -]
    }
  }
  return $found
}

proc test_mode_gate {inst} {
  set net [[$inst findITerm B] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "test_mode"}
}

# Clock of a pin in the test modes: {source domain}
# The trace runs back through buffers, clock gates and the test side (A1) of
# the AO22 clock muxes, and stops at a group clock mux of u_clk_gen. A source
# seen through an odd number of inverters is returned as inverted.
proc test_clock {iterm} {
  set domain core
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list open $domain]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source undriven
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set source [$bterm getName]
        }
      }
      break
    }
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {u_group_mux(\d)[./]} $name -> group]} {
      set source scan_clk$group
      break
    }
    if {[regexp {ring_cl(oc)?k_mux} $name]} {
      set domain ring
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(CK)?INV} $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {1 - $inverted}]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^AO22} $master]} {
      set iterm [$inst findITerm A1]
    } else {
      set source $name
      break
    }
  }
  if {$step >= 100} {
    set source loop
  }
  if {$inverted} {
    set source "inverted:$source"
  }
  return [list $source $domain]
}

proc clock_group {source} {
  if {[regexp {^scan_clk(\d)$} $source -> group]} {
    return $group
  }
  return none
}

# ============================================================================
# Chains
# ============================================================================

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr flops
  }
}

set out [open $::env(CHAIN_FILE) w]
puts $out "# scan chains of [$block getName], traced from [file tail $::env(CHAIN_ODB)]"
puts $out "# tile chains from [file tail $::env(TILE_CHAINS)]"
puts $out "# flop    CHAIN POSITION PARITY DOMAIN INSTANCE GROUP"
puts $out "# segment CHAIN POSITION INSTANCE TILE_CHAIN LENGTH PARITY GROUP"
puts $out "# latch   CHAIN POSITION INSTANCE FROM_GROUP TO_GROUP ENABLE_CLOCK"
puts $out "# chain   CHAIN LENGTH IN_PORT OUT_PORT OUT_PARITY"
puts $out "# group   GROUP CLOCK MEMBER..."
puts $out "# capture STEP ACTION SIGNAL VALUE STATE GROUPS"
puts $out "# top_segment CHAIN POSITION INDEX LENGTH GROUP"
puts $out "# shift   STEP ACTION SIGNAL VALUE STATE GROUPS"
puts $out "# rise    PHASE STEP CLOCK..."
puts $out "design [$block getName]"
puts $out "flops $flops"

set members      [dict create]
set top_segments {}
set seen         [dict create]
set broken  0
set chain   0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set loads    [scan_loads [$in_port getNet] 0]
  set position 0
  set parity   0
  set end      none
  set elements {}

  # Elements in chain order: {kind position name group extra}
  while {1} {
    if {[llength $loads] != 1} {
      set end "fork([llength $loads])"
      break
    }
    lassign [lindex $loads 0] kind inst parity tile_chain
    if {$kind eq "port"} {
      set end $inst
      break
    }
    set name [$inst getName]
    if {[dict exists $seen $name/$tile_chain]} {
      set end loop
      break
    }
    dict set seen $name/$tile_chain 1

    switch $kind {
      flop {
        lassign [test_clock [$inst findITerm CLK]] source domain
        set group [clock_group $source]
        lappend elements [list flop $position $name $group [list $parity $domain]]
        dict set members $group msched_top 1
        incr position
        set loads [scan_loads [[$inst findITerm QN] getNet] [expr {1 - $parity}]]
      }
      tile {
        if {![dict exists $tile_chains $tile_chain]} {
          set end "no_tile_chain($name:$tile_chain)"
          break
        }
        lassign [dict get $tile_chains $tile_chain] length out_parity
        set group [clock_group [lindex [test_clock [$inst findITerm clk]] 0]]
        lappend elements [list segment $position $name $group [list $tile_chain $length $parity]]
        dict set members $group $name 1
        incr position $length
        set scan_out [$inst findITerm "scan_out\[$tile_chain\]"]
        if {$scan_out eq "NULL"} {
          set end "open($name)"
          break
        }
        set loads [scan_loads [$scan_out getNet] [expr {$parity ^ $out_parity}]]
      }
      latch {
        set enable [lindex [test_clock [$inst findITerm CLK]] 0]
        lappend elements [list latch $position $name none $enable]
        set loads [scan_loads [[$inst findITerm Q] getNet] $parity]
      }
    }
  }

  # Runs of top flops between tile segments and latches
  set run {}
  foreach element [concat $elements {{end}}] {
    lassign $element kind start name group
    if {$kind eq "flop"} {
      lappend run $group
      if {[llength $run] == 1} {
        set run_start $start
      }
      continue
    }
    if {[llength $run]} {
      set run_group [lindex $run 0]
      if {[llength [lsort -unique $run]] > 1} {
        set run_group mixed
      }
      lappend top_segments [list $chain $run_start [llength $run] $run_group]
      set run {}
    }
  }

  # A latch joins the group before it to the group after it
  set count [llength $elements]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $elements $index] kind start name group extra
    switch $kind {
      flop {
        lassign $extra flop_parity domain
        puts $out [format "flop %d %d %d %s %s %s" $chain $start $flop_parity $domain $name $group]
      }
      segment {
        lassign $extra tile_chain length segment_parity
        puts $out [format "segment %d %d %s %d %d %d %s" $chain $start $name $tile_chain $length \
          $segment_parity $group]
      }
      latch {
        set from [expr {$index > 0 ? [lindex $elements $index-1 3] : "none"}]
        set to   [expr {$index < $count - 1 ? [lindex $elements $index+1 3] : "none"}]
        puts $out [format "latch %d %d %s %s %s %s" $chain $start $name $from $to $extra]
      }
    }
  }
  puts $out [format "chain %d %d scan_in\[%d\] %s %d" $chain $position $chain $end $parity]
  if {$end ne "scan_out\[$chain\]"} {
    puts "write_chains: chain $chain ends at $end after $position bits"
    set broken 1
  }
  incr chain
}

# ============================================================================
# Top segments
# ============================================================================

# INDEX counts the top's own segments over all chains in chain order, so
# chain c holds segments 2c and 2c+1 when the stitching is as planned.
set index 0
foreach entry $top_segments {
  lassign $entry segment_chain start length group
  puts $out [format "top_segment %d %d %d %d %s" $segment_chain $start $index $length $group]
  incr index
}

# ============================================================================
# Groups and test phases
# ============================================================================

foreach group [lsort [dict keys $members]] {
  set names [lsort [dict keys [dict get $members $group]]]
  if {"msched_top" in $names} {
    set names [concat msched_top [lsearch -all -inline -not -exact $names msched_top]]
  }
  set clock [expr {[string is integer $group] ? "scan_clk$group" : "none"}]
  puts $out "group $group $clock [join $names]"
}

# Capture sequence: action, sequencer state and scan_clk0 to scan_clk3 after
# each step. The pulse in step 3 is the capture edge. scan_en rises in S1, so
# the sequencer keeps groups 1 to 3 low until group 0 has shifted.
set capture_steps {
  {stop  clk     0 S0 0011}
  {set   scan_en 0 S0 0011}
  {pulse clk     1 S0 0000}
  {pulse clk     1 S1 1111}
  {set   scan_en 1 S1 1111}
  {pulse clk     1 S2 1000}
  {pulse clk     1 S3 0000}
  {pulse clk     1 S0 0000}
}
set step 0
foreach entry $capture_steps {
  puts $out [format "capture %d %-5s %-7s %s %s %s" $step {*}$entry]
  incr step
}

# Shift round from S0 with groups 2 and 3 high and scan_en high
set shift_steps {
  {stop  clk 0 S0 0011}
  {pulse clk 1 S1 1001}
  {pulse clk 1 S2 1100}
  {pulse clk 1 S3 0110}
  {pulse clk 1 S0 0011}
}
set step 0
foreach entry $shift_steps {
  puts $out [format "shift   %d %-5s %-7s %s %s %s" $step {*}$entry]
  incr step
}

# Group clocks that rise in each step, from the levels of the step before
foreach {phase steps} [list shift $shift_steps capture $capture_steps] {
  set levels [lindex $steps 0 4]
  set step 0
  foreach entry $steps {
    set next   [lindex $entry 4]
    set clocks {}
    for {set group 0} {$group < 4} {incr group} {
      if {[string index $levels $group] eq "0" && [string index $next $group] eq "1"} {
        lappend clocks scan_clk$group
      }
    }
    if {[llength $clocks]} {
      puts $out [format "rise    %-7s %d %s" $phase $step [join $clocks]]
    }
    set levels $next
    incr step
  }
}
close $out

puts "write_chains: $chain chains, $flops top flops, written to $::env(CHAIN_FILE)"
if {$broken || $chain == 0} {
  exit 1
}
