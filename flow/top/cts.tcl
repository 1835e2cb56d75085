# ============================================================================
# cts.tcl : top clock tree report and repair after the tree
# ============================================================================

source $::env(COMMON_DIR)/clock_report.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a clock at a pin at SS, in ps
proc pin_arrival {pin {clock clk}} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival $clock slow]} {
    utl::error FLW 66 "$clock does not reach $pin at SS"
  }
  expr {[dict get $arrival $clock slow] * 1e12}
}

# Tile clock pins
# The tiles' own trees are inside their timing views, so the flat arrival at
# a tile register is the pin arrival here plus the view's clock latency.
proc report_tile_pins {label} {
  foreach pin [get_pins u_tile*/clk] {
    set name [get_full_name $pin]
    puts [format "clocks %-14s tile pin %-14s %6.1f ps" $label $name [pin_arrival $name]]
  }
}

# Registers on inner tree nets go to leaf buffers, and no repair buffer may
# sit on a clock net
source $::env(TOP_FLOW_DIR)/tree_leaves.tcl

report_clock_summary "tree" {slow fast}
report_tile_pins "tree"

# ----------------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------------
# The tile's registers see their clock pin plus the tile's own tree, so each
# feeder is delayed until its tiles' pins arrive that much ahead of the top's
# registers, and early column taps are delayed to the latest one. Each round
# inserts one delay cell at each early point and measures again.
# One BUFx2 ahead of a column tap or a feeder adds 17 to 22 ps at SS (run
# 014's tree log). A point is delayed only where a whole step still leaves it
# no later than its aim, so no step overshoots: with the 8 ps tolerance
# alone, taps that lay 8 to 16 ps apart overtook each other in turn and all of
# them rose by a step every two rounds (run 014: 174 ps in 20 rounds).
set tolerance    8.0
set delay_step   22.0
set tile_latency $::env(TOP_TILE_CLOCK_LATENCY)
set ring_latency $::env(TOP_TILE_RING_LATENCY)
foreach figure [list $tile_latency $ring_latency] {
  if {![string is double -strict $figure]} {
    utl::error FLW 133 "no tile clock latency (TOP_TILE_CLOCK_LATENCY '$tile_latency',\
      TOP_TILE_RING_LATENCY '$ring_latency'): the patched tile's msched_tile.latency is missing"
  }
}

# Column of each instance by name. Timing names carry no escapes. Registers
# do not move while the delay cells go in, so this is read once.
set columns [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set columns [string map {\\ {}} [$inst getName]] \
    [trunk::column_of [lindex [$inst getLocation] 0]]
}

# Mean register arrival at each column tap
proc column_means {columns} {
  set times [dict create]
  dict for {name time} [dict get [clock_sinks slow] clk] {
    if {[string match u_tile* $name] || [string match u_clk_gen/* $name]} {
      continue
    }
    if {![dict exists $columns $name]} {
      utl::error FLW 65 "register $name not found in the database"
    }
    dict lappend times [dict get $columns $name] $time
  }
  set means [dict create]
  dict for {column values} $times {
    dict set means $column [mean $values]
  }
  return $means
}

proc delay_ahead_of {pin label} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
    -buffer_name ${label}_delay -net_name ${label}_delayed
}

set rounds 40
for {set round 0} {$round <= $rounds} {incr round} {
  if {$round == $rounds} {
    utl::error FLW 67 "trunk balance not settled after $rounds rounds"
  }
  estimate_parasitics -placement
  set means  [column_means $columns]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set target [expr {[mean [dict values $means]] - $tile_latency}]
  set steps  {}

  dict for {column value} $means {
    if {$value + $delay_step <= $latest} {
      lappend steps [list clk_tap_$column/A tap_${column}_$round]
    }
  }

  # Taps first, since their latest one sets the register arrival
  set tile_late 0
  dict for {group feeder} [expr {[llength $steps] ? {} : $trunk::feeders}] {
    set arrival [tcl::mathfunc::max [pin_arrival u_tile$group/clk] [pin_arrival u_tile[expr {$group + 4}]/clk]]
    if {$arrival > $target + $tolerance} {
      set tile_late 1
    } elseif {$arrival + $delay_step <= $target + $tolerance} {
      lappend steps [list [$feeder getName]/A feed_${group}_$round]
    }
  }
  if {$tile_late} {
    set steps [list [list clk_root_1/A root_$round]]
  }

  puts [format "trunk balance %2d: taps %s ps, tile target %.1f ps, %d steps" $round \
    [join [lmap value [dict values $means] {format %.1f $value}] /] $target [llength $steps]]
  if {![llength $steps]} {
    break
  }
  foreach step $steps {
    delay_ahead_of {*}$step
  }
}

# Ring clock pins of the tiles
# Each column's ring feeder (clock_trunk.tcl) brings its two tile pins in at
# about 80 to 140 ps, and the top's ring registers, behind the ring clock mux
# and their own tree, sit near 180 ps. Each tile's pin is delayed until its
# ring registers, behind the tile's own ring tree, meet the top's. A pin that
# is already late delays the top's ring registers instead, through a delay
# cell ahead of the mux's ring clock input; the ring clock's 10 ns period
# leaves room for it.
set ring_port_net [[[ord::get_db_block] findBTerm ring_clk] getNet]
set ring_source   ""
foreach pin [$ring_port_net getITerms] {
  foreach term [[$pin getInst] getITerms] {
    if {[$term isOutputSignal]} {
      set ring_source [$term getNet]
    }
  }
}
set mux_pins {}
foreach pin [$ring_source getITerms] {
  if {[$pin isInputSignal] && ![string match ring_feed_* [[$pin getInst] getName]]} {
    lappend mux_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
}
if {[llength $mux_pins] != 1} {
  utl::error FLW 77 "the ring clock's port buffer drives [llength $mux_pins] pins besides the ring feeders: $mux_pins"
}
set mux_pin [lindex $mux_pins 0]

set rounds 20
for {set round 0} {$round <= $rounds} {incr round} {
  if {$round == $rounds} {
    utl::error FLW 68 "ring balance not settled after $rounds rounds"
  }
  estimate_parasitics -placement
  set ring_times {}
  dict for {name time} [dict get [clock_sinks slow] ring_clk] {
    if {![string match u_tile* $name]} {
      lappend ring_times $time
    }
  }
  set target [expr {[mean $ring_times] - $ring_latency}]
  set steps  {}
  set late   0
  set pins   {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set arrival [pin_arrival u_tile$tile/ring_clk ring_clk]
    lappend pins [format %.1f $arrival]
    if {$arrival > $target + $tolerance} {
      set late 1
    } elseif {$arrival + $delay_step <= $target + $tolerance} {
      lappend steps [list u_tile$tile/ring_clk ring_${tile}_$round]
    }
  }
  if {$late} {
    set steps [list [list $mux_pin ring_mux_$round]]
  }
  puts [format "ring balance %2d: top ring registers %.1f ps, tile pins %s ps, target %.1f ps, %d steps" \
    $round [mean $ring_times] [join $pins /] $target [llength $steps]]
  if {![llength $steps]} {
    break
  }
  foreach step $steps {
    delay_ahead_of {*}$step
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_summary "balanced" {slow fast}
report_tile_pins "balanced"

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets are taken from the mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform's *xp* pattern
# bars: HB4xp67 gives about 50 ps at SS for 0.102 um2, a BUFx2 19 ps for
# 0.073. With BUFx2 alone, run 015's first attempt spent 7,624 hold buffers,
# 8.9% of the cell area (limit 8%), mostly on the report ports' margin.
source $::env(TOP_FLOW_DIR)/delay_cells.tcl

if {$::env(TOP_REPAIR_HOLD)} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_summary "repaired" {slow fast}
report_tile_pins "repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
