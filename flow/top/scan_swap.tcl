# ============================================================================
# scan_swap.tcl : DFFHQN to SDFH swap in a hierarchical netlist
# ============================================================================

# The top keeps its unit hierarchy, so each scan flop is created in the
# module of the flop it replaces and joins both the flat and the module net
# of every pin. Without that the timer crashes on the first module flop.
# SE goes to scan_en and SI to the flop's own QN until the chains are stitched.
proc scan_swap_hier {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "scan_swap: [$block getName] has no scan_en port"
  }
  set enable_net    [$enable_port getNet]
  set enable_modnet [$enable_port getModNet]

  set swapped 0
  foreach flop [$block getInsts] {
    set old_master [[$flop getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $old_master -> drive flavour]} {
      continue
    }
    # The group clock sequencer stays outside the chains: with SI on its own
    # QN it would toggle while scan_en is high instead of counting.
    if {[regexp {^u_clk_gen[./]} [$flop getName]]} {
      continue
    }
    set new_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$new_master eq "NULL"} {
      error "scan_swap: no SDFH${drive}_ASAP7_75t_$flavour for [$flop getName]"
    }

    # Nets of the old flop, flat and per module
    set name   [$flop getName]
    set module [$flop getModule]
    set nets   {}
    foreach pin {D CLK QN} {
      set iterm [$flop findITerm $pin]
      dict set nets $pin [list [$iterm getNet] [$iterm getModNet]]
    }
    odb::dbInst_destroy $flop

    # New flop in the same module
    set scan_flop [odb::dbInst_create $block $new_master $name 0 $module]
    lassign [dict get $nets QN] out_net out_modnet
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "${name}_qn"]
    }
    foreach pin {D CLK} {
      lassign [dict get $nets $pin] net modnet
      if {$modnet ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net $modnet
      } else {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    foreach pin {QN SI} {
      if {$out_modnet ne "NULL"} {
        [$scan_flop findITerm $pin] connect $out_net $out_modnet
      } else {
        [$scan_flop findITerm $pin] connect $out_net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan_swap: $swapped flops swapped to SDFH"
}

scan_swap_hier
