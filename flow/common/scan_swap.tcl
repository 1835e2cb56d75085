# ============================================================================
# scan_swap.tcl : swap DFFHQN flops for SDFH scan flops
# ============================================================================

# SDFH keeps the QN output and the D polarity of DFFHQN, so the swap needs no
# inverter. SE goes to scan_en. SI is tied to the flop's own QN until the chains
# are stitched, so that no SI pin floats and every QN carries its chain load.
# In a hierarchical database each scan flop is created in the module of the
# flop it replaces and joins the module net of every pin, because the timer
# crashes on a module flop that has flat nets alone.
proc scan_swap {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Scan enable net
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "scan_swap: [$block getName] has no scan_en port"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
  }

  # Swap
  set swapped        0
  set sequencer      {}
  set module_enables [dict create]
  foreach flop [$block getInsts] {
    set old_master [[$flop getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $old_master -> drive flavour]} {
      continue
    }

    # The top's group clock sequencer stays outside the chains. With SI on its
    # own QN it would toggle while scan_en is high instead of counting.
    set name [$flop getName]
    if {[regexp {^u_clk_gen[./]} $name]} {
      lappend sequencer $name
      continue
    }

    set new_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$new_master eq "NULL"} {
      error "scan_swap: no SDFH${drive}_ASAP7_75t_$flavour for $name"
    }

    # Flat nets and, in a hierarchical database, module nets
    set module      [$flop getModule]
    set nets        [dict create]
    set module_pins 0
    foreach pin {D CLK QN} {
      set iterm [$flop findITerm $pin]
      dict set nets $pin [list [$iterm getNet] [$iterm getModNet]]
      if {[$iterm getModNet] ne "NULL"} {
        incr module_pins
      }
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $new_master $name 0 $module]
    if {[lindex [dict get $nets QN] 0] eq "NULL"} {
      dict set nets QN [list [odb::dbNet_create $block "${name}_qn"] NULL]
    }
    dict set nets SI [dict get $nets QN]
    dict for {pin pair} $nets {
      lassign $pair net module_net
      if {$module_net eq "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      } else {
        [$scan_flop findITerm $pin] connect $net $module_net
      }
    }

    # Inside a module with module nets, scan_en comes down through one new
    # port per module. The top's units are modules without module nets, and
    # a port there splits scan_en into new flat nets, so their SE stays flat.
    set enable_pin [$scan_flop findITerm SE]
    if {$module eq "NULL" || [$module isTop] || $module_pins == 0} {
      $enable_pin connect $enable_net
    } elseif {[dict exists $module_enables $module]} {
      $enable_pin connect $enable_net [dict get $module_enables $module]
    } else {
      $enable_net hierarchicalConnect $enable_port $enable_pin
      dict set module_enables $module [$enable_pin getModNet]
    }
    incr swapped
  }

  # Every other flop must now be a scan flop
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL)} $master] && [$inst getName] ni $sequencer} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin: [lrange $left 0 9]"
  }

  puts "scan_swap: $swapped flops swapped to SDFH, [llength $sequencer] sequencer flops kept"
}

scan_swap
