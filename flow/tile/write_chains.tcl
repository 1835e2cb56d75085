# ============================================================================
# write_chains.tcl : scan chain definition traced from the netlist
# ============================================================================

# Each chain is traced from scan_in through buffers and inverters to the SI
# pins and on from each flop's QN. The parity of a flop is the number of
# inversions, modulo 2, between scan_in and the bit that the flop holds, so a
# bit shifted in as v is held as v xor parity. SDFH has only QN, so every flop
# adds one inversion on its way out. The trace passes the scan_out gates as
# they are in the test modes.
read_db $::env(CHAIN_ODB)

set block [ord::get_db_block]

# Loads of a net reached through buffers and inverters: {kind name parity}
proc scan_loads {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop [$inst getName] $parity]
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
      lappend found [list port [$bterm getName] $parity]
    }
  }
  return $found
}

# The scan_out gates pass the chain while test_mode is high
proc test_mode_gate {inst} {
  set net [[$inst findITerm B] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "test_mode"}
}

proc ring_domain {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match *ring_clock_mux* [$cell getName]]} {
      return ring
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return core
}

# Flops of the design
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr flops
  }
}

set out [open $::env(CHAIN_FILE) w]
puts $out "# scan chains of [$block getName], traced from [file tail $::env(CHAIN_ODB)]"
puts $out "# flop CHAIN POSITION PARITY DOMAIN INSTANCE"
puts $out "# chain CHAIN LENGTH IN_PORT OUT_PORT OUT_PARITY"
puts $out "design [$block getName]"
puts $out "flops $flops"

set chain 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net    [$in_port getNet]
  set loads  [expr {$net eq "NULL" ? {} : [scan_loads $net 0]}]
  set length 0
  set seen   [dict create]
  set end    "none"
  set parity 0
  while {1} {
    if {[llength $loads] != 1} {
      set end "fork([llength $loads])"
      break
    }
    lassign [lindex $loads 0] kind name parity
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $seen $name]} {
      set end "loop"
      break
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    puts $out [format "flop %d %d %d %s %s" $chain $length $parity [ring_domain $inst] $name]
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet] [expr {1 - $parity}]]
  }
  puts $out [format "chain %d %d scan_in\[%d\] %s %d" $chain $length $chain $end $parity]
  incr chain
}
close $out
puts "write_chains: $chain chains of $flops flops written to $::env(CHAIN_FILE)"
