# ============================================================================
# scan_stitch.tcl : top chain segments ahead of the tiles
# ============================================================================

# Chain c enters at scan_in[c], passes the top's own segment 2c, then u_tile0,
# the top's segment 2c+1, u_tile4 and the other tiles in group order, which
# the RTL connects. The top's flops are all in group 0, like u_tile0 and
# u_tile4, so no lockup latch is needed between them. Two segments a chain
# keep each of them shorter than a tile chain (specification, scan targets):
# the top's 6,020 scan flops made one segment of 502 a chain against tile
# chains of 406 (runs 009 and 014).
proc top_scan_stitch {} {
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set chains   12
  set segments [expr {2 * $chains}]
  set buffer   [$db findMaster BUFx2_ASAP7_75t_L]
  set tile0    [$block findInst u_tile0]
  set tile4    [$block findInst u_tile4]
  set links    0

  # Flops and locations
  set location [dict create]
  set ring     {}
  set core     {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    dict set location $name \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[clock_source $inst] eq "ring"} {
      lappend ring $name
    } else {
      lappend core $name
    }
  }
  set total [expr {[llength $core] + [llength $ring]}]
  if {$total < $segments} {
    error "scan_stitch: only $total scan flops"
  }

  # Synchronizer pairs stay together, first stage ahead
  set partner [dict create]
  foreach name [dict keys $location] {
    if {[regexp {^(.*_sync[./])stage1(.*)$} $name -> head tail]} {
      set second "${head}q$tail"
      if {![dict exists $location $second]} {
        error "scan_stitch: no second stage $second for $name"
      }
      dict set partner $name $second
    }
  }
  set seconds [dict values $partner]

  # Units: a flop or a synchronizer pair, and the ring flops as one run
  set units {}
  set ring_units {}
  foreach name [concat $core $ring] {
    if {$name in $seconds} {
      continue
    }
    set members [list $name]
    if {[dict exists $partner $name]} {
      lappend members [dict get $partner $name]
    }
    if {$name in $ring} {
      lappend ring_units [list {*}[dict get $location $name] $members]
    } else {
      lappend units [list {*}[dict get $location $name] $members]
    }
  }
  if {[llength $ring_units]} {
    set x 0
    set y 0
    foreach unit $ring_units {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $ring_units]
    lappend units [list [expr {$x / $count}] [expr {$y / $count}] [spine_order $ring_units 1]]
  }

  # The spine is a row, so the path runs west to east in columns of about
  # a segment's length, down one half of a column and up the other; a
  # chain's two segments are neighbouring columns.
  set order [spine_order $units $segments]

  # Equal cuts, moved off synchronizer first stages and off the ring run ends
  # A chain must neither start nor end inside the ring run, because in the
  # functional mode the ring flops run on ring_clk.
  set ring_first [expr {[llength $ring] ? [lsearch -exact $order [lindex $ring 0]] : -1}]
  set ring_span  {}
  if {[llength $ring]} {
    set positions {}
    foreach name $ring {
      lappend positions [lsearch -exact $order $name]
    }
    set ring_span [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }
  set cuts {0}
  for {set segment 1} {$segment < $segments} {incr segment} {
    set cut [expr {($segment * $total + $segments / 2) / $segments}]
    if {[llength $ring_span]} {
      lassign $ring_span first last
      if {$cut >= $first - 2 && $cut <= $last + 3} {
        set cut [expr {$cut - $first < $last - $cut ? $first - 2 : $last + 3}]
      }
    }
    while {[dict exists $partner [lindex $order [expr {$cut - 1}]]]} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts $total
  for {set segment 0} {$segment < $segments} {incr segment} {
    if {[lindex $cuts [expr {$segment + 1}]] <= [lindex $cuts $segment]} {
      error "scan_stitch: segment $segment is empty (cuts $cuts)"
    }
  }

  # Stitch
  for {set segment 0} {$segment < $segments} {incr segment} {
    set chain   [expr {$segment / 2}]
    set members [lrange $order [lindex $cuts $segment] [expr {[lindex $cuts [expr {$segment + 1}]] - 1}]]

    if {$segment % 2 == 0} {
      # From the port through an input buffer, into u_tile0
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      set tile_in [$tile0 findITerm "scan_in\[$chain\]"]
      if {$in_port eq "NULL" || $tile_in eq "NULL"} {
        error "scan_stitch: no scan input for chain $chain"
      }
      set in_net    [$in_port getNet]
      set previous  [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
      set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
      [$in_buffer findITerm A] connect $in_net
      [$in_buffer findITerm Y] connect $previous
      place_at_port $in_buffer $in_port
    } else {
      # From u_tile0's scan output, into u_tile4
      set tile_out [$tile0 findITerm "scan_out\[$chain\]"]
      set tile_in  [$tile4 findITerm "scan_in\[$chain\]"]
      if {$tile_out eq "NULL" || $tile_in eq "NULL"} {
        error "scan_stitch: no u_tile0 output or u_tile4 input for chain $chain"
      }
      set previous [$tile_out getNet]
      if {$previous eq "NULL" || [$tile_in getNet] ne $previous} {
        error "scan_stitch: u_tile0 scan_out\[$chain\] does not drive u_tile4 scan_in\[$chain\]"
      }
    }

    # Segment
    # Links between ring and core flops get two buffers, because the flow
    # times them as crossings without hold while in the test modes both ends
    # are on the group 0 clock.
    set previous_ring 0
    foreach name $members {
      set inst      [$block findInst $name]
      set ring_flop [expr {$name in $ring}]
      if {$name ne [lindex $members 0] && $ring_flop != $previous_ring} {
        foreach step {0 1} {
          set delay   [odb::dbInst_create $block $buffer "scan_link_delay_${chain}_[incr links]"]
          set delayed [odb::dbNet_create $block "scan_link_${chain}_$links"]
          [$delay findITerm A] connect $previous
          [$delay findITerm Y] connect $delayed
          $delay setLocation {*}[$inst getLocation]
          $delay setPlacementStatus PLACED
          set previous $delayed
        }
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_ring $ring_flop
    }

    # Into the tile
    $tile_in disconnect
    $tile_in connect $previous

    puts [format "scan_stitch: chain %2d segment %d  %4d top flops  %s to %s" $chain [expr {$segment % 2}] \
      [llength $members] [lindex $members 0] [lindex $members end]]
  }

  global_connect
}

# Ring-domain flops take their clock from the ring clock mux
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return core
    }
    set cell [$driver getInst]
    if {[string match *ring_clk_mux* [$cell getName]]} {
      return ring
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return core
    }
    set net [$input getNet]
  }
  return core
}

# Units {x y members} in columns by x, down the west half of a column and up
# its east half. Returns the members in path order.
proc spine_order {units columns} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }

  set buckets [dict create]
  set done 0
  foreach unit [lsort -integer -index 0 $units] {
    dict lappend buckets [expr {min($columns - 1, $done * $columns / $total)}] $unit
    incr done [llength [lindex $unit 2]]
  }

  set order {}
  foreach column [lsort -integer [dict keys $buckets]] {
    set bucket [lsort -integer -index 0 [dict get $buckets $column]]
    set half   [expr {([llength $bucket] + 1) / 2}]
    set west   [lsort -integer -decreasing -index 1 [lrange $bucket 0 [expr {$half - 1}]]]
    set east   [lsort -integer -index 1 [lrange $bucket $half end]]
    foreach unit [concat $west $east] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

proc place_at_port {inst port} {
  set box  [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

top_scan_stitch
