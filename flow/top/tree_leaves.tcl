# ============================================================================
# tree_leaves.tcl : registers on leaf nets, no repair buffer on a clock net
# ============================================================================
# Sourced by cts.tcl on the built tree, with the clocks propagated.

# ----------------------------------------------------------------------------
# Registers on inner tree nets
# ----------------------------------------------------------------------------
# The tree builder can hang a register on a net that also drives tree
# buffers. Run 017's u_mod_match/tie_first[0] sat on
# clknet_3_4__leaf_clk_tap_2_out, 41 um from its BUFx12 driver and one leaf
# stage early, and sign-off read 61.9 ps of clock slew there at TT (limit
# 60). Each such register moves to the nearest leaf buffer below its net.
proc tree_register {master} {
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

# Output net of a tree buffer, or NULL. The tree builder's dummy loads
# (clkload*) are buffers too, with nothing on their outputs.
proc tree_buffer_out {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal]} {
          return [$term getNet]
        }
      }
    }
  }
  return NULL
}

# Leaf nets below a tree net: {net x y} of each buffer that drives registers
# and no tree buffer
proc leaf_nets {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set buffer [$pin getInst]
    set out    [tree_buffer_out $buffer]
    if {$out eq "NULL"} {
      continue
    }
    set registers 0
    set buffers   0
    foreach load [$out getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      incr registers [tree_register [[$load getInst] getMaster]]
      incr buffers   [expr {[tree_buffer_out [$load getInst]] ne "NULL"}]
    }
    if {$buffers} {
      lappend leaves {*}[leaf_nets $out]
    } elseif {$registers} {
      lappend leaves [list $out {*}[$buffer getLocation]]
    }
  }
  return $leaves
}

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_reach  [expr {15 * $dbu}]
set moved 0
foreach net [lmap net [[ord::get_db_block] getNets] {expr {[string match clknet_* [$net getName]] ? $net : [continue]}}] {
  set registers {}
  set buffers   0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[tree_register [[$pin getInst] getMaster]]} {
      lappend registers $pin
    }
    incr buffers [expr {[tree_buffer_out [$pin getInst]] ne "NULL"}]
  }
  if {!$buffers || ![llength $registers]} {
    continue
  }
  set leaves [leaf_nets $net]
  if {![llength $leaves]} {
    utl::error FLW 73 "[$net getName] drives registers and tree buffers but no leaf buffer"
  }
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] x y
    set best [lindex [lsort -integer -index 1 [lmap leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      list $leaf_net [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] 0]
    lassign $best leaf_net distance
    # A register far from every leaf gets a leaf buffer of its own, placed
    # on the register (the detailed placement after the tree legalizes it),
    # so that the long branch is the inner net's, driven by a tree buffer,
    # and the leaf wire is short. Run 017's register lay 44 um from the
    # nearest leaf buffer. In run 022 its own BUFx4 stood beside the inner
    # net's driver, 40 um away: 70 um of leaf wire, 68.5 ps of clock-pin
    # slew at SS in flat timing, and the latest arrival of clk (skew
    # 100.8 ps against 100 ps).
    if {$distance > $leaf_reach} {
      set buffer [odb::dbInst_create $block $leaf_master clk_leaf_$moved]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block clk_leaf_${moved}_out]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      set distance 0
    }
    $pin disconnect
    $pin connect $leaf_net
    incr moved
    utl::info FLW 74 [format "%s moved from %s to leaf net %s, %.1f um from its buffer" \
      [[$pin getInst] getName] [$net getName] [$leaf_net getName] [expr {$distance / $dbu}]]
  }
}
utl::info FLW 75 "$moved registers moved from inner tree nets to leaf nets"

# ----------------------------------------------------------------------------
# No repair buffer on a clock net
# ----------------------------------------------------------------------------
# The tree builder's long-net repair names its buffers wire* and
# max_length*. Every clock net is built here or by the tree builder itself
# (run 017's ring_clk pins of u_tile1 to u_tile7 hung on such buffers).
estimate_parasitics -placement
set repair_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [sta::is_clock [get_pins [$inst getName]/[[$term getMTerm] getName]]]} {
      lappend repair_buffers [$inst getName]
    }
  }
}
if {[llength $repair_buffers]} {
  utl::error FLW 76 "[llength $repair_buffers] repair buffers on clock nets: [lrange $repair_buffers 0 9]"
}
