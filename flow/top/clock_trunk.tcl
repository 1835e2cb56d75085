# ============================================================================
# clock_trunk.tcl : top clock trunks, column taps and tile feeders
# ============================================================================

source $::env(TOP_FLOW_DIR)/repair_legalize.tcl
source $::env(TOP_FLOW_DIR)/floorplan_geometry.tcl

# Names shared with the balancing after the tree live in this namespace,
# because the flow sources its hooks inside a procedure.
namespace eval trunk {
  variable block  [ord::get_db_block]
  variable dbu    [$block getDbUnitsPerMicron]
  variable buffer [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
  variable stage  [expr {int($::env(TOP_TRUNK_STAGE_UM) * $dbu)}]

  # Trunks run along the middle of the spine
  variable trunk_y [expr {($floorplan::spine_bottom + $floorplan::spine_top) / 2}]

  # Last feeder buffer of each group, for the balance after the tree
  variable feeders [dict create]

  # Middle of tile column
  proc column_centre {column} {
    expr {[floorplan::column_x $column] + $floorplan::tile_width / 2}
  }

  # Placed buffer at a point, legalized with the tree
  proc new_buffer {name x y} {
    variable block
    variable buffer
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
  }

  # Chain of buffers from the driver of net along the trunk to x, the first
  # beside the driver and then one every stage length. Returns the net at the
  # end of the chain.
  proc trunk_chain {prefix net from_x to_x} {
    variable stage
    variable trunk_y
    set length [expr {abs($to_x - $from_x)}]
    set count  [expr {max(1, int(ceil(double($length) / $stage)))}]
    for {set index 0} {$index <= $count} {incr index} {
      set x    [expr {$from_x + ($to_x - $from_x) * $index / $count}]
      set inst [new_buffer ${prefix}_$index $x $trunk_y]
      [$inst findITerm A] connect $net
      set net [new_net ${prefix}_${index}_out]
      [$inst findITerm Y] connect $net
    }
    return $net
  }

  proc driver_x {net} {
    set driver [$net getFirstOutput]
    lindex [[$driver getInst] getLocation] 0
  }

  proc move_loads {pins net} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
  }

  # Registers go to the tap of their column, split at the channel middles
  proc column_of {x} {
    for {set column 0} {$column < 3} {incr column} {
      set edge [expr {[floorplan::column_x [expr {$column + 1}]] - $floorplan::channel / 2}]
      if {$x < $edge} {
        return $column
      }
    }
    return 3
  }

  proc build {} {
    variable block
    variable trunk_y
    variable feeders

    # ------------------------------------------------------------------------
    # Group clock sinks
    # ------------------------------------------------------------------------
    set groups {}
    for {set group 0} {$group < 4} {incr group} {
      set net [$block findNet "group_clk\\\[$group\\\]"]
      if {$net eq "NULL"} {
        utl::error FLW 60 "no net group_clk\[$group\]"
      }
      lappend groups $net
    }

    set flop_pins  {}
    set tile_pins  [dict create]
    set other_pins {}
    foreach net $groups group {0 1 2 3} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst   [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          dict lappend tile_pins $group $pin
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend flop_pins $pin
        } else {
          lappend other_pins [list $group $pin]
        }
      }
    }
    utl::info FLW 61 "group clocks: [llength $flop_pins] register pins,\
     [llength [concat {*}[dict values $tile_pins]]] tile pins, [llength $other_pins] other pins"

    # ------------------------------------------------------------------------
    # Register trunk of group 0
    # ------------------------------------------------------------------------
    # A binary tree along the spine gives the four column taps equal wire from
    # the root, which sits between columns 1 and 2. The tree builder then builds
    # each column's registers below its tap.
    set root_x  [expr {([column_centre 1] + [column_centre 2]) / 2}]
    set left_x  [expr {([column_centre 0] + [column_centre 1]) / 2}]
    set right_x [expr {([column_centre 2] + [column_centre 3]) / 2}]

    set source   [lindex $groups 0]
    set root_net [trunk_chain clk_root $source [driver_x $source] $root_x]

    set tap_nets  {}
    set half_nets {}
    foreach half_x [list $left_x $right_x] side {west east} columns {{0 1} {2 3}} {
      set half [new_buffer clk_half_$side $half_x $trunk_y]
      [$half findITerm A] connect $root_net
      set half_net [new_net clk_half_${side}_out]
      [$half findITerm Y] connect $half_net
      dict set half_nets $side $half_net
      foreach column $columns {
        set tap [new_buffer clk_tap_$column [column_centre $column] $trunk_y]
        [$tap findITerm A] connect $half_net
        set tap_net [new_net clk_tap_${column}_out]
        [$tap findITerm Y] connect $tap_net
        dict set tap_nets $column $tap_net
      }
    }

    set per_column [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach pin $flop_pins {
      dict lappend per_column [column_of [lindex [[$pin getInst] getLocation] 0]] $pin
    }
    dict for {column pins} $per_column {
      move_loads $pins [dict get $tap_nets $column]
      utl::info FLW 62 "tap $column: [llength $pins] register pins"
    }

    # ------------------------------------------------------------------------
    # Tile feeders
    # ------------------------------------------------------------------------
    # Each group has its own chain from its mux to the clock pins of its two
    # tiles. The feeders are balanced against the registers after the tree.
    set feed_nets [dict create]
    dict for {group pins} $tile_pins {
      set source [lindex $groups $group]
      set pin_x  [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [$pin getAvgXY] 1}]] / [llength $pins]}]
      set feed   [trunk_chain clk_feed_$group $source [driver_x $source] $pin_x]
      move_loads $pins $feed
      dict set feed_nets $group $feed
      dict set feeders $group [[$feed getFirstOutput] getInst]
    }

    # ------------------------------------------------------------------------
    # Ring clock feeders
    # ------------------------------------------------------------------------
    # Each column's two tile ring_clk pins get a chain of their own from the
    # ring clock's port buffer, as the group clocks' tile feeders do. The pins
    # hung on the port buffer's net before, and the tree builder's long-net
    # repair put BUFx16f repair buffers on it (run 017: u_tile1 to u_tile3
    # behind max_length1949 and wire1948, u_tile5 to u_tile7 behind
    # wire1947), so that the ring balance after the tree, which only delays
    # early pins, could not bring u_tile3 in. The balance still delays them.
    set ring_pins [dict create]
    set ring_net  ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [$inst findITerm ring_clk]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 69 "tile [$inst getName] has no connected ring_clk pin"
      }
      if {$ring_net eq ""} {
        set ring_net [$pin getNet]
      } elseif {[$pin getNet] ne $ring_net} {
        utl::error FLW 70 "the tiles' ring_clk pins are on more than one net"
      }
      dict lappend ring_pins [column_of [lindex [$pin getAvgXY] 1]] $pin
    }
    if {[dict size $ring_pins] != 4} {
      utl::error FLW 71 "ring_clk pins found in [dict size $ring_pins] tile columns, expected 4"
    }
    dict for {column pins} $ring_pins {
      set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [$pin getAvgXY] 1}]] / [llength $pins]}]
      set feed  [trunk_chain ring_feed_$column $ring_net [driver_x $ring_net] $pin_x]
      move_loads $pins $feed
      utl::info FLW 72 "ring_clk pins of column $column on [$feed getName]"
    }

    # Other sinks: the ring clock mux and the lockup gate of group 0 join the
    # half of the tree on their side, ahead of the taps, since their own trees
    # come below them. Leaving them on a tap made the tree builder balance them
    # against that tap's registers, which put the tap 60 ps after the others.
    # A later group's lockup gate joins its tile feeder.
    foreach entry $other_pins {
      lassign $entry group pin
      if {$group == 0} {
        set column [column_of [lindex [[$pin getInst] getLocation] 0]]
        set net    [dict get $half_nets [expr {$column < 2 ? "west" : "east"}]]
      } else {
        set net [dict get $feed_nets $group]
      }
      move_loads [list $pin] $net
      utl::info FLW 63 "[[$pin getInst] getName]/[[$pin getMTerm] getName] of group $group on [$net getName]"
    }

    global_connect

    # The tree builder works below the taps alone, so the trunks stay as built
    set clock_nets [lmap net [dict values $tap_nets] {$net getName}]
    foreach name {ring_clk top_ring_clk lockup_enable0 lockup_enable1 lockup_enable2} {
      if {[$block findNet $name] ne "NULL"} {
        lappend clock_nets $name
      }
    }
    set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
    utl::info FLW 64 "tree builder nets: $clock_nets"
  }
}

trunk::build
