# ============================================================================
# load_views.tcl : hand-off views of one level loaded once
# ============================================================================

set design  $::env(VIEW_DESIGN)
set views   [file normalize $::env(VIEWS_DIR)]
set folder  $views/$design
set process_of {slow SS typical TT fast FF}
set problems 0

proc fail {message} {
  puts "LOAD FAIL $message"
  incr ::problems
}

proc require {path} {
  if {![file isfile $path]} {
    fail "missing view $path"
    return 0
  }
  return 1
}

# ============================================================================
# Views present
# ============================================================================

set needed [list $folder/$design.lef $folder/$design.v $folder/$design.func.sdc]
foreach corner [dict keys $process_of] {
  lappend needed $folder/${design}_$corner.lib $folder/${design}_$corner.spef
}
set tile_views [file normalize $views/msched_tile]
if {$design eq "msched_top"} {
  lappend needed $tile_views/msched_tile.lef
  foreach corner [dict keys $process_of] {
    lappend needed $tile_views/msched_tile_$corner.lib
  }
}
set present 1
foreach path $needed {
  if {![require $path]} {
    set present 0
  }
}
if {!$present} {
  puts "LOAD FAIL $design: $problems views missing"
  exit 1
}

# ============================================================================
# Abstract
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$design eq "msched_top"} {
  read_lef $tile_views/msched_tile.lef
}
read_lef $folder/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in $design.lef"
  exit 1
}
set terms {}
foreach mterm [$master getMTerms] {
  lappend terms [$mterm getName]
}
puts [format "LEF     %-12s %s %.3f x %.3f um, %d pins" $design [$master getType] \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $terms]]

# ============================================================================
# Liberty of each corner
# ============================================================================

source $platform/liberty_suppressions.tcl
define_corners {*}[dict keys $process_of]
dict for {corner process} $process_of {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  if {$design eq "msched_top"} {
    read_liberty -corner $corner $tile_views/msched_tile_$corner.lib
  }
  read_liberty -corner $corner $folder/${design}_$corner.lib
}

# Every LEF pin in the model, and every model pin in the LEF or a LEF bus
dict for {corner process} $process_of {
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    fail "no cell $design in library ${design}_$corner"
    continue
  }
  set missing {}
  foreach term $terms {
    if {![llength [get_lib_pins -quiet "${design}_$corner/$design/$term"]]} {
      lappend missing $term
    }
  }
  set extra {}
  foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
    set name [get_property $pin name]
    if {$name ni $terms && ![llength [lsearch -all -glob $terms "$name\\\[*"]]} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$design $corner Liberty: LEF pins not in the model {[lrange $missing 0 4]}, model pins not in the LEF {[lrange $extra 0 4]}"
  }
  puts [format "Liberty %-12s %-7s %d pins, area %.1f um2" $design $corner \
    [llength [get_lib_pins -quiet ${design}_$corner/$design/*]] [get_property $cell area]]
}

# ============================================================================
# Netlist
# ============================================================================

# A cell with no Liberty cell and no LEF master stops the link
read_verilog $folder/$design.v
if {[catch {link_design $design} message]} {
  fail "$design.v does not link: $message"
  exit 1
}

# Fillers, decaps and taps have no Liberty cell by design
set physical 0
set unresolved [dict create]
set instances [get_cells -hierarchical *]
foreach inst $instances {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} {
    continue
  }
  set ref [get_property $inst ref_name]
  set lef_master [[ord::get_db] findMaster $ref]
  if {$lef_master ne "NULL" && [$lef_master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    incr physical
  } else {
    dict lappend unresolved $ref [get_full_name $inst]
  }
}
dict for {ref names} $unresolved {
  fail "$design.v: [llength $names] instances of $ref resolve to no Liberty cell (first [lindex $names 0])"
}
set block_insts [llength [[ord::get_db_block] getInsts]]
if {$block_insts != [llength $instances]} {
  fail "$design.v: [llength $instances] instances linked, [expr {$block_insts}] in the database"
}
puts [format "Netlist %-12s %d instances, %d physical only, %d unresolved" $design \
  [llength $instances] $physical [dict size $unresolved]]
if {[dict size $unresolved]} {
  puts "LOAD FAIL $design: $problems problems"
  exit 1
}

# ============================================================================
# Timing of each corner
# ============================================================================

# The SDC takes its port budgets from the built tree's arrivals
dict for {corner process} $process_of {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $folder/$design.func.sdc

dict for {corner process} $process_of {
  puts "Timing  $design $corner"
  report_checks -corner $corner -path_delay min_max -digits 1 -format end
}

if {$problems} {
  puts "LOAD FAIL $design: $problems problems"
  exit 1
}
puts "LOAD PASS $design"
