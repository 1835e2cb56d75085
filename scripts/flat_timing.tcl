# ============================================================================
# flat_timing.tcl : flat timing of msched_top over the tile netlists
# ============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] ..]]
set level   [setting FLAT_LEVEL top]
set mode    [setting FLAT_MODE func]
set corner  [setting FLAT_CORNER slow]
set paths   [setting FLAT_PATHS 5]
set out_dir [file normalize [setting FLAT_OUT $project/build/flat/$level.$mode.$corner]]

set signoff_dir  $project/build/signoff
set tile_netlist [setting FLAT_TILE_NETLIST $signoff_dir/msched_tile/layout/final.v]
set top_netlist  [setting FLAT_TOP_NETLIST  $signoff_dir/msched_top/layout/final.v]

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

set problems {}
set figures  [dict create]
set exclusion_counts [dict create]

proc fail {message} {
  lappend ::problems $message
  puts "FAIL: $message"
}

proc figure {name} {
  expr {[dict exists $::figures $name] ? [dict get $::figures $name] : "NA"}
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Endpoints and registers left untimed on purpose
# ----------------------------------------------------------------------------
# {level modes pattern reason}, matched against the unconstrained endpoints
# and unclocked register pins that the checks find
set exclusions {
  {top {func capture} gen_lockup*/u_latch/CLK
   "the lockup latches stay open while scan_en is low, because their clock gates hold the enable low"}
  {top {func capture} u_tile[123]/*/SI
   "the scan inputs behind those latches, which the scan flops ignore while scan_en is low"}
  {top {shift capture} scan_clk[03]_out
   "forwarded clocks, which carry the generated clocks that the tester's strobes are timed against"}
}

proc excluded {name} {
  foreach exclusion $::exclusions {
    lassign $exclusion level modes pattern reason
    if {$level eq $::level && $::mode in $modes && [string match $pattern $name]} {
      dict incr ::exclusion_counts "$pattern: $reason"
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Parasitics files
# ----------------------------------------------------------------------------
set process_of   {slow SS fast FF typical TT}
set corner_names {slow slow SS slow fast fast FF fast typical typical TT typical}

# sign-off names its files by process (SS.spef), the flow by corner
proc default_spef {folder} {
  foreach name [list $::corner [dict get $::process_of $::corner]] {
    if {[file exists $folder/$name.spef]} {
      return $folder/$name.spef
    }
  }
  return $folder/$::corner.spef
}

proc spef_design {path} {
  set design ""
  set channel [open $path]
  while {[gets $channel line] >= 0 && ![string match {*D_NET*} $line]} {
    if {[regexp {^\*DESIGN\s+"?([^"]*)"?} $line -> design]} {
      break
    }
  }
  close $channel
  return [string trim $design]
}

# Sign-off extracts every ASAP7 corner with the same rules, so its SPEF files
# are identical and one of the wrong corner can only be told by its name.
proc check_spef {path design} {
  if {![file readable $path]} {
    fail "no parasitics file $path"
    return 0
  }
  if {![regexp {(?:^|[_.])(slow|fast|typical|SS|FF|TT)\.spef$} [file tail $path] -> name]} {
    fail "the corner of $path is not in its name (slow, SS, fast, FF, typical or TT)"
    return 0
  }
  set named [dict get $::corner_names $name]
  if {$named ne $::corner} {
    fail "$path is named for the $named corner, and this run is $::corner"
    return 0
  }
  if {[spef_design $path] ne $design} {
    fail "$path is not a SPEF of $design"
    return 0
  }
  return 1
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# An output with no net or no load (the tree builder's dummy loads) has no
# wire to annotate, so it is counted apart. Every other unannotated or
# partially annotated driver fails.
proc unloaded {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 1
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2}
}

proc check_annotation {report} {
  set section ""
  set counts [dict create]
  set listed [dict create unannotated {} partial {}]
  foreach line [split [read_file $report] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict lappend listed $section $name
    } elseif {[string trim $line] ne ""} {
      error "annotation report line not understood: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
      error "the annotation report does not list every $section driver"
    }
  }

  set unloaded 0
  set missing  [dict get $listed partial]
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [unloaded $pin]} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  dict set ::figures unannotated [llength $missing]
  dict set ::figures unloaded $unloaded
  if {[llength $missing]} {
    fail "parasitics: [llength $missing] drivers without full annotation\
          (first [join [lrange $missing 0 2] {, }]; see annotation.rpt)"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
proc load_design {} {
  global level mode corner out_dir tiles project figures

  if {$level ni {top tile}} {
    error "FLAT_LEVEL must be top or tile, not $level"
  }
  if {$mode ni {func shift capture}} {
    error "FLAT_MODE must be func, shift or capture, not $mode"
  }
  if {![dict exists $::process_of $corner]} {
    error "FLAT_CORNER must be slow, fast or typical, not $corner"
  }
  file mkdir $out_dir $out_dir/liberty

  set tile_spef [setting FLAT_TILE_SPEF [default_spef $::signoff_dir/msched_tile/parasitics]]
  set top_spef  [setting FLAT_TOP_SPEF  [default_spef $::signoff_dir/msched_top/parasitics]]
  set design    [expr {$level eq "top" ? "msched_top" : "msched_tile"}]

  # Inputs
  set netlists [list $::tile_netlist]
  if {$level eq "top"} {
    lappend netlists $::top_netlist
  }
  foreach netlist $netlists {
    if {![file readable $netlist]} {
      error "no netlist $netlist"
    }
  }
  set spef_ok [check_spef $tile_spef msched_tile]
  if {$level eq "top"} {
    set spef_ok [expr {[check_spef $top_spef msched_top] && $spef_ok}]
  }

  # Libraries
  # The SEQ files are read from patched copies. OpenSTA passes no rising edge
  # through an ICG whose SE is held at 1 (shift mode), because the condition
  # of the falling-only CLK arc then disables the unconditional rising arc.
  # The condition is dropped so that the gated flops stay clocked.
  suppress_msg 1212
  set process [dict get $::process_of $corner]
  set lib_dir [setting FLAT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
  foreach vt {LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${part}_${vt}_${process}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "expected one $part $vt $process Liberty file in $lib_dir, found [llength $found]"
      }
      set lib [lindex $found 0]
      if {$part eq "SEQ"} {
        set text [read_file $lib]
        if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          error "no ICG arc condition to drop in $lib"
        }
        set lib $out_dir/liberty/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $lib
    }
  }

  # Netlists
  # A missing cell or module becomes a black box with a warning only.
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design

  set before [llength $::problems]
  set boxes [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL"} {
      dict lappend boxes [get_property $inst ref_name] [get_full_name $inst]
    }
  }
  dict for {cell names} $boxes {
    fail "link: [llength $names] instances of $cell have no Liberty cell or module (first [lindex $names 0])"
  }
  if {$level eq "top"} {
    foreach tile $tiles {
      set cell [get_cells -quiet $tile]
      if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "msched_tile"} {
        fail "link: $tile is not a linked msched_tile netlist"
      }
    }
  }
  if {[llength $::problems] > $before} {
    error "the design did not link"
  }

  # Parasitics
  if {$spef_ok} {
    if {$level eq "top"} {
      read_spef $top_spef
      foreach tile $tiles {
        read_spef -path $tile $tile_spef
      }
    } else {
      read_spef $tile_spef
    }
  }
  report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
  check_annotation $out_dir/annotation.rpt

  # Constraints
  # The SDC measures the tree's mean arrival for its port budgets. At the top
  # that mean is taken over the top's own registers, as in sign-off, where the
  # tiles are macros, so the tile registers are hidden while the SDC is read.
  set ::clock_tree_built 1
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  if {$level eq "top"} {
    rename ::sta::all_registers ::sta::flat_all_registers
    proc ::sta::all_registers {args} {
      set kept {}
      foreach object [::sta::flat_all_registers {*}$args] {
        if {![string match u_tile* [get_full_name $object]]} {
          lappend kept $object
        }
      }
      return $kept
    }
  }
  set failed [catch {read_sdc [setting FLAT_SDC $project/constraints/$design.$mode.sdc]} message options]
  if {$level eq "top"} {
    rename ::sta::all_registers ""
    rename ::sta::flat_all_registers ::sta::all_registers
  }
  if {$failed} {
    return -options $options $message
  }
  set_propagated_clock [all_clocks]

  # OCV as in sign-off
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -late  -net_delay  1.05
}

# ----------------------------------------------------------------------------
# Clocks at every register
# ----------------------------------------------------------------------------
# check_setup does not list a register that no clock edge reaches, so the
# registers are counted against the clock arrivals.
proc check_clocks {} {
  set clocked [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set clocked $pin 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq "" || [dict exists $clocked $pin]} {
      continue
    }
    set name [get_full_name $pin]
    if {![excluded $name]} {
      lappend unclocked $name
    }
  }
  dict set ::figures unclocked [llength $unclocked]
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins get no clock edge (first [lindex [lsort $unclocked] 0])"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, loops and generated clocks
# ----------------------------------------------------------------------------
proc check_endpoints {} {
  global out_dir level mode
  set report $out_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report

  set kind ""
  set found [dict create unconstrained {} unclocked {} loops {} generated {}]
  foreach line [split [read_file $report] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.} $line]} {
      set kind unconstrained
    } elseif {[regexp {^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.} $line]} {
      set kind unclocked
    } elseif {[regexp {^Warning: There (?:is|are) \d+ combinational loops?} $line]} {
      set kind loops
    } elseif {[regexp {^Warning: There (?:is|are) \d+ generated clocks?} $line]} {
      set kind generated
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
      dict lappend found $kind [string trim $name]
    } else {
      error "check_setup line not understood: $line"
    }
  }

  set kept {}
  foreach name [dict get $found unconstrained] {
    if {![excluded $name]} {
      lappend kept $name
    }
  }
  dict set ::figures unconstrained [llength $kept]
  if {[llength $kept]} {
    fail "[llength $kept] unconstrained endpoints (first [lindex $kept 0]; see check_setup.rpt)"
  }
  foreach kind {unclocked loops generated} {
    set names [dict get $found $kind]
    if {[llength $names]} {
      fail "check_setup: [llength $names] $kind (first [lindex $names 0]; see check_setup.rpt)"
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths by category
# ----------------------------------------------------------------------------
proc report_file {delay} {
  expr {$delay eq "max" ? "$::out_dir/setup.rpt" : "$::out_dir/hold.rpt"}
}

proc report_ends {delay label ends} {
  set channel [open [report_file $delay] a]
  puts $channel "\n#### $label\n"
  close $channel
  sta::redirect_file_append_begin [report_file $delay]
  sta::report_path_ends $ends
  sta::redirect_file_end
}

# Worst slack through a filter, and its worst paths in the format of the
# report_checks call ahead of it
proc category {label delay filter} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $::paths -endpoint_path_count 1 \
              -sort_by_slack {*}$filter]
  set worst NA
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set worst [expr {$worst eq "NA" ? $slack : min($worst, $slack)}]
  }
  report_ends $delay $label $ends
  expr {$worst eq "NA" ? "NA" : [format %.1f $worst]}
}

proc unit_of {pin} {
  expr {[regexp {^(u_tile\d)/} [get_full_name $pin] -> tile] ? $tile : "top"}
}

# Paths inside each tile, from the paths that end at its registers. A search
# with -to alone reads the arrivals as they stand, while -from or -through
# makes a search of its own, so these come first. A path inside the tile is
# missed only where three worse paths from outside end at the same register.
proc tile_category {tile delay} {
  global figures
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match $tile/* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 3 \
              -sort_by_slack -to $registers]
  set inside {}
  set worst NA
  foreach path_end $ends {
    if {[unit_of [get_property $path_end startpoint]] ne $tile} {
      continue
    }
    set slack [get_property $path_end slack]
    set worst [expr {$worst eq "NA" ? $slack : min($worst, $slack)}]
    if {[llength $inside] < $::paths} {
      lappend inside $path_end
    }
  }
  report_ends $delay "inside $tile" $inside
  expr {$worst eq "NA" ? "NA" : [format %.1f $worst]}
}

proc report_categories {} {
  global level tiles out_dir figures paths
  foreach delay {max min} {
    set channel [open [report_file $delay] w]
    puts $channel "#### all paths\n"
    close $channel
    report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> [report_file $delay]
  }

  if {$level eq "top"} {
    set boundary_in  {}
    set boundary_out {}
    foreach pin [get_pins {u_tile*/*}] {
      if {[regexp {/(clk|ring_clk)$} [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend boundary_in $pin
      } else {
        lappend boundary_out $pin
      }
    }
    set categories [list into_tiles [list -through $boundary_in] out_of_tiles [list -through $boundary_out]]
    foreach {delay label} {max setup min hold} {
      foreach tile $tiles {
        dict set figures ${label}_$tile [tile_category $tile $delay]
      }
    }
  } else {
    set registers [all_registers -cells]
    set categories [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]] \
                         internal [list -from $registers -to $registers]]
  }
  foreach {delay label} {max setup min hold} {
    foreach {name filter} $categories {
      dict set figures ${label}_$name [category $name $delay $filter]
    }
  }

  foreach label {setup hold} {
    set line [format "%-6s" $label]
    set names [dict keys $categories]
    if {$level eq "top"} {
      lappend names {*}$tiles
    }
    foreach name $names {
      append line "  $name [figure ${label}_$name]"
      if {$level eq "top" && [figure ${label}_$name] eq "NA"} {
        fail "$label: no path found for $name"
      }
    }
    puts "worst $line"
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc check_timing {} {
  global figures
  check_clocks
  check_endpoints

  foreach {delay label} {max setup min hold} {
    set worst [sta::worst_slack_cmd $delay]
    set total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
    dict set figures ${label}_tns $total
    if {$worst > 1e-3} {
      fail "$label: no constrained path"
      continue
    }
    dict set figures ${label}_wns [format %.1f [sta::time_sta_ui $worst]]
    if {$worst < 0} {
      fail "$label: WNS [figure ${label}_wns] ps, TNS $total ps"
    }
  }

  report_categories
}

# clock_tree.tcl loads the design through the procedures above
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
proc lowest {values} {
  set numbers [lsearch -all -inline -not -exact $values NA]
  expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "NA"}
}

set tag [expr {$level eq "top" ? "FLAT" : "TILE"}]
if {[catch {load_design; check_timing} message]} {
  file mkdir $out_dir
  set channel [open $out_dir/summary.txt w]
  puts $channel "$tag $mode $corner result=ERROR"
  puts $channel "ERROR: $message"
  close $channel
  puts "ERROR: $message"
  puts "$tag $mode $corner result=ERROR"
  exit 2
}

set crossing ""
if {$level eq "top"} {
  set crossing [format " cross_setup_ps=%s cross_hold_ps=%s tile_setup_ps=%s tile_hold_ps=%s" \
    [lowest [list [figure setup_into_tiles] [figure setup_out_of_tiles]]] \
    [lowest [list [figure hold_into_tiles] [figure hold_out_of_tiles]]] \
    [lowest [lmap tile $tiles { figure setup_$tile }]] \
    [lowest [lmap tile $tiles { figure hold_$tile }]]]
}

set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set summary [format "%s %s %s setup_wns_ps=%s setup_tns_ps=%s hold_wns_ps=%s hold_tns_ps=%s%s unconstrained=%s excluded=%s unclocked=%s unannotated=%s unloaded=%s result=%s" \
  $tag $mode $corner [figure setup_wns] [figure setup_tns] [figure hold_wns] [figure hold_tns] $crossing \
  [figure unconstrained] [tcl::mathop::+ 0 {*}[dict values $exclusion_counts]] [figure unclocked] \
  [figure unannotated] [figure unloaded] $verdict]

set channel [open $out_dir/summary.txt w]
puts $channel $summary
dict for {exclusion count} $exclusion_counts {
  puts "excluded $count $exclusion"
  puts $channel "excluded $count $exclusion"
}
foreach problem $problems {
  puts $channel "FAIL: $problem"
}
close $channel
puts $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
