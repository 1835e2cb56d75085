# ============================================================================
# scan_stitch.tcl : twelve scan chains stitched by location
# ============================================================================

# A synchronizer's first stage is always followed by its own second stage,
# so that no chain ends on it or feeds another flop from it. The ring-domain
# flops are kept together in one run, so that a chain changes between ring
# and core flops only twice.
proc scan_stitch {} {
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set chains   12
  set strips   12
  set buffer   [$db findMaster BUFx2_ASAP7_75t_L]
  set gate     [$db findMaster AND2x2_ASAP7_75t_L]
  set test_net [[$block findBTerm test_mode] getNet]
  set links    0

  # Flops, domains and synchronizer pairs
  set flops    {}
  set ring     {}
  set location [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    dict set location [$inst getName] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver    [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match *ring_clock_mux* [[$driver getInst] getName]]} {
      lappend ring [$inst getName]
    } else {
      lappend flops [$inst getName]
    }
  }
  set total [expr {[llength $flops] + [llength $ring]}]
  if {$total < $chains} {
    error "scan_stitch: only $total scan flops"
  }

  set partner [dict create]
  foreach name [concat $flops $ring] {
    if {[regexp {^(.*_sync\.)stage1(.*)$} $name -> head tail]} {
      set second "${head}q$tail"
      if {![dict exists $location $second]} {
        error "scan_stitch: no second stage $second for $name"
      }
      dict set partner $name $second
    }
  }

  # Units on the path: a flop, a synchronizer pair or the ring run
  set units [chain_units $flops $location $partner]
  if {[llength $ring]} {
    set ring_units [chain_units $ring $location $partner]
    set ring_order [serpentine $ring_units 2]
    set x 0
    set y 0
    foreach unit $ring_units {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $ring_units]
    lappend units [list [expr {$x / $count}] [expr {$y / $count}] $ring_order]
  }
  # One path over twelve column strips, cut into chains of equal length
  set order [serpentine $units $strips]

  # Nominal cut points
  set cuts {0}
  for {set chain 1} {$chain < $chains} {incr chain} {
    lappend cuts [expr {($chain * $total + $chains / 2) / $chains}]
  }
  lappend cuts $total

  # Ring run away from the chain ends
  # A chain that starts or ends on a ring flop would time scan_in or scan_out
  # against clk on a ring_clk register, so the run is moved, if need be, until
  # two core flops stand between it and every cut. Nor may it come between a
  # synchronizer's two stages.
  if {[llength $ring]} {
    set size  [llength $ring_order]
    set start [lsearch -exact $order [lindex $ring_order 0]]
    set rest  [lreplace $order $start [expr {$start + $size - 1}]]
    set place -1
    for {set shift 0} {$shift <= $total && $place < 0} {incr shift} {
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {$candidate < 0 || $candidate + $size > $total} {
          continue
        }
        set clear 1
        foreach cut $cuts {
          if {$cut >= $candidate - 2 && $cut <= $candidate + $size + 2} {
            set clear 0
          }
        }
        if {$candidate > 0 && [dict exists $partner [lindex $rest [expr {$candidate - 1}]]]} {
          set clear 0
        }
        if {$clear} {
          set place $candidate
          break
        }
      }
    }
    if {$place < 0} {
      error "scan_stitch: no room for the ring run of $size flops"
    }
    set order [linsert $rest $place {*}$ring_order]
    puts "scan_stitch: ring run of $size flops at path position $place, moved by [expr {$place - $start}]"
  }

  # Cuts moved past any first stage
  for {set chain 1} {$chain < $chains} {incr chain} {
    set cut [lindex $cuts $chain]
    while {[dict exists $partner [lindex $order [expr {$cut - 1}]]]} {
      incr cut
    }
    lset cuts $chain $cut
  }

  # Stitch
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]

    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan_stitch: no scan ports for chain $chain"
    }

    # Input buffer
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous
    place_near_port $in_buffer $in_port

    # The flow times the links between ring and core flops as crossings
    # without hold, but in the test modes both ends are on clk. Two buffers
    # on each such link give it the hold margin of an ordinary link.
    set previous_ring 0
    foreach name $members {
      set inst [$block findInst $name]
      set si   [$inst findITerm SI]
      set ring_flop [expr {$name in $ring}]
      if {$name ne [lindex $members 0] && $ring_flop != $previous_ring} {
        foreach step {0 1} {
          set delay [odb::dbInst_create $block $buffer "scan_link_delay_${chain}_[incr links]"]
          set delayed [odb::dbNet_create $block "scan_link_${chain}_$links"]
          [$delay findITerm A] connect $previous
          [$delay findITerm Y] connect $delayed
          $delay setLocation {*}[$inst getLocation]
          $delay setPlacementStatus PLACED
          set previous $delayed
        }
      }
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set previous_ring $ring_flop
    }

    # Output gate and buffer, in place of the tie cell
    # scan_out is held low in the functional mode, as it was before the
    # chains were stitched, so the gate passes the chain only under test_mode.
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
    set out_gate   [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    set gated      [odb::dbNet_create $block "scan_out_gated\[$chain\]"]
    [$out_gate findITerm A] connect $previous
    [$out_gate findITerm B] connect $test_net
    [$out_gate findITerm Y] connect $gated
    place_near_port $out_gate $out_port

    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_net
    place_near_port $out_buffer $out_port

    puts [format "scan_stitch: chain %2d  %4d flops  %s to %s" $chain [llength $members] \
      [lindex $members 0] [lindex $members end]]
  }

  # Buffers need supplies
  global_connect
}

# Units {x y members} of the named flops, each a flop or a synchronizer's
# first stage followed by its second stage
proc chain_units {names location partner} {
  set seconds [dict values $partner]
  set units   {}
  foreach name $names {
    if {$name in $seconds} {
      continue
    }
    set members [list $name]
    if {[dict exists $partner $name]} {
      lappend members [dict get $partner $name]
    }
    lappend units [list {*}[dict get $location $name] $members]
  }
  return $units
}

# Units {x y members} in strips by x, down the west half of a strip and up its
# east half. Returns the members in path order.
proc serpentine {units strips} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }

  set buckets [dict create]
  set done 0
  foreach unit [lsort -integer -index 0 $units] {
    set strip [expr {min($strips - 1, $done * $strips / $total)}]
    dict lappend buckets $strip $unit
    incr done [llength [lindex $unit 2]]
  }

  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {![dict exists $buckets $strip]} {
      continue
    }
    set bucket [lsort -integer -index 0 [dict get $buckets $strip]]
    set half   [expr {([llength $bucket] + 1) / 2}]
    set west   [lsort -integer -decreasing -index 1 [lrange $bucket 0 [expr {$half - 1}]]]
    set east   [lsort -integer -index 1 [lrange $bucket $half end]]
    foreach unit [concat $west $east] {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

proc place_near_port {inst port} {
  set box   [$port getBBox]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

scan_stitch
