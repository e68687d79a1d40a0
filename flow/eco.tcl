source flow/config.tcl
source flow/sram_pins.tcl
set_thread_count $threads

# Four passes, each in a session of its own and each on the previous one's extraction, which sees the wiring of
# the nets that it added or routed again. Three repair in the func mode, and the last repairs hold in the shift
# mode, whose constraints can't share a session with the functional ones.
set pass $::env(ECO_PASS)
set mode [lindex $eco_modes [expr {$pass - 1}]]
set last_func [expr {$pass - 1 == [lindex [lsearch -all $eco_modes func] end]}]
if {$pass == 1} {
  set source $::env(BUILD_DIR)/route
  set source_db $source/route.odb
} else {
  set source $::env(BUILD_DIR)/eco/pass[expr {$pass - 1}]
  set source_db $source/eco.odb
}
set out $::env(BUILD_DIR)/eco/pass$pass

# Rerouting the touched nets and their neighbours moved endpoints by up to 0.05 ns between passes (route-4), so
# the last functional pass repairs to margins that cover the route after it.
set setup_margin 0.0
set pass_hold_margin $hold_margin
if {$last_func} {
  set setup_margin $eco_setup_margin
  set pass_hold_margin $eco_hold_margin
}
file mkdir $out

# READ
read_db $source_db
set block [ord::get_db_block]

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# The scan enable stays free in the functional passes, as in the tree stage, so the shift paths keep their
# hold repair.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use

# PARASITICS
# The previous stage's extraction, with each corner's capacitance as sign-off scales it.
foreach corner $corners {
  read_spef -corner $corner $source/${design}_$corner.spef
}

# REPAIR ON EXTRACTED PARASITICS
# Unchanged cells are locked, so that legalization moves only the new and resized ones. Cells are known by name,
# since a new one can take the handle of one destroyed here.
set before {}
set places {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
# Each net's pins, so that a net that gains or loses one is routed again.
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set net_pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins_before [$net getName] [net_pins $net]
  }
}
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment
global_route -start_incremental
remove_fillers

# IDLE TREE BUFFERS
# A tree buffer whose loads all went to its copy in the tree stage drives nothing, and goes.
set idle 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] \
      && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr idle
  }
}
puts "eco $pass: $idle idle tree buffers removed"

# CLOCK LEAVES
# A tree buffer whose routed net gives its clock pins a slow edge (over 0.18 ns at the slow corner, which puts
# the typical corner near sign-off's 150 ps) takes the next larger size. One that is already the largest keeps
# its nearer loads, and a copy of it, placed among the farther ones, drives those. The copy is driven from the
# same tree buffer where that buffer's net has room for one more load. Where it has none, or where a clock gate
# or the clock port drives it, the copy hangs on the slow net itself, one level lower: the long route then ends
# at the copy's input and the registers see the copy's sharp edge. A clock gate (sg13g2_slgcp_1) never takes a
# copy on its output: in the rebuild of run release-1, pass 3 and pass 4 put two there for weight SRAM 1's BIST
# registers, whose gate's edge went from 0.28 to 1.26 ns at the slow corner and its registers' clock 0.97 ns
# later.
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set copies 0
proc clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}
# A route between two points on opposite sides of an SRAM runs round the SRAM's nearer end (the right end only
# where the SRAM stops short of the core's edge), as in the tree stage; a load's distance from its driver counts
# that detour.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc sram_detour {x1 y1 x2 y2} {
  set worst 0
  foreach box $::macro_boxes {
    if {!(($y1 < [$box yMin] && $y2 > [$box yMax]) || ($y1 > [$box yMax] && $y2 < [$box yMin]))} {
      continue
    }
    if {max($x1, $x2) < [$box xMin] || min($x1, $x2) > [$box xMax]} {
      continue
    }
    set detour [expr {$x1 + $x2 - 2 * [$box xMin] - abs($x1 - $x2)}]
    if {[$box xMax] < [[$::block getCoreArea] xMax] - [$::block getDbUnitsPerMicron]} {
      set detour [expr {min($detour, 2 * [$box xMax] - $x1 - $x2 - abs($x1 - $x2))}]
    }
    set worst [expr {max($worst, $detour)}]
  }
  return $worst
}
proc split_far_loads {net driver} {
  set parent [[$driver findITerm A] getNet]
  set parent_driver ""
  foreach term [$parent getITerms] {
    if {[$term isOutputSignal]} {
      set parent_driver [$term getInst]
    }
  }
  if {[llength [clock_loads $parent]] >= $::cts_cluster_size} {
    set source $net
    set level "below [$driver getName], since [$parent getName] has no room for another buffer"
  } elseif {$parent_driver eq "" || ![string match sg13g2_buf_* [[$parent_driver getMaster] getName]]} {
    set source $net
    set level "below [$driver getName], since [$parent getName] is not driven by a tree buffer"
  } else {
    set source $parent
    set level "beside [$driver getName]"
  }
  lassign [$driver getLocation] dx dy
  set loads {}
  foreach term [clock_loads $net] {
    set box [$term getBBox]
    lappend loads [list [expr {abs([$box xCenter] - $dx) + abs([$box yCenter] - $dy) \
      + [sram_detour $dx $dy [$box xCenter] [$box yCenter]]}] $term]
  }
  # Loads that the route takes more than 200 um round an SRAM's end all go onto the copy; without such loads, the
  # farther half.
  set moved {}
  foreach load $loads {
    set box [[lindex $load 1] getBBox]
    if {[sram_detour $dx $dy [$box xCenter] [$box yCenter]] > 200 * [$::block getDbUnitsPerMicron]} {
      lappend moved $load
    }
  }
  if {![llength $moved]} {
    set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  }
  set copy [odb::dbInst_create $::block [$driver getMaster] [$driver getName]_far${::pass}_[incr ::copies]]
  set branch [odb::dbNet_create $::block [$copy getName]_net]
  $branch setSigType CLOCK
  [$copy findITerm A] connect $source
  [$copy findITerm X] connect $branch
  set x 0
  set y 0
  foreach load $moved {
    set term [lindex $load 1]
    incr x [[$term getBBox] xCenter]
    incr y [[$term getBBox] yCenter]
    $term disconnect
    $term connect $branch
  }
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  puts "eco $::pass: [$net getName] split, [llength $moved] farther loads on [$copy getName], $level"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set slew 0.0
  set register_slew 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        set register_slew [expr {max($register_slew, [get_property $pin slew_max])}]
      }
    }
  }
  if {$driver eq "" || $slew <= 0.18 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  # A split serves only a slow edge at a register's clock pin. A copy's input at the end of a long route keeps its
  # slower edge, held only to the cells' own slew limit, rather than taking a copy of its own one level lower in
  # each pass.
  if {[dict exists $larger [[$driver getMaster] getName]]} {
    set master [dict get $larger [[$driver getMaster] getName]]
    puts [format "eco $pass: %s drives %s with %.3f ns of slew, now %s" [$driver getName] [$net getName] $slew $master]
    replace_cell [$driver getName] $master
  } elseif {$register_slew > 0.18 && [llength [clock_loads $net]] > 1} {
    puts [format "eco $pass: %s drives %s with %.3f ns of slew" [$driver getName] [$net getName] $slew]
    split_far_loads $net $driver
  }
}

repair_design -slew_margin $repair_margin -cap_margin $repair_margin -max_wire_length $repair_wire_length
repair_sram_pins eco$pass
if {$mode eq "func"} {
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $pass_hold_margin

set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco $pass: $changed cells added or resized"

# ROUTE
# Only the nets of new, resized or moved cells, and the signal nets of the cells beside them in their rows, are
# routed again; every other net keeps the wiring that the repair was judged on. A whole new route moved long nets
# far enough to undo the repair (run signoff-2). A neighbour's clock net keeps its wiring unless its own pins
# changed: routed again, the clock copies of weight SRAM 1's BIST registers went round the SRAM and came 1 ns
# later (run route-4).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $name]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] \
      || [dict get $places $name] ne [$inst getLocation]} {
    lappend touched $inst
  }
}
# Cells are binned by row and 10 um of x, so that the neighbours of a touched cell are found quickly.
set bins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend bins "[$box yMin],[expr {[$box xMin] / 10000}]" $inst
  }
}
set reach 2000
set dirty {}
foreach inst $touched {
  set box [$inst getBBox]
  foreach bin [list [expr {[$box xMin] / 10000 - 1}] [expr {[$box xMin] / 10000}] [expr {[$box xMin] / 10000 + 1}]] {
    if {![dict exists $bins "[$box yMin],$bin"]} {
      continue
    }
    foreach other [dict get $bins "[$box yMin],$bin"] {
      set near [$other getBBox]
      if {[$near xMax] + $reach < [$box xMin] || [$near xMin] - $reach > [$box xMax]} {
        continue
      }
      foreach term [$other getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set dirty [$net getName] $net
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $net_pins_before [$net getName]] \
      || [dict get $net_pins_before [$net getName]] ne [net_pins $net])} {
    dict set dirty [$net getName] $net
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco $pass: [llength $touched] cells touched, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
filler_placement $fill_cells
global_connect
file delete $out/drc.rpt
if {[dict size $dirty]} {
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
for {set round 0} {[check_antennas -report_file $out/antenna.rpt] && $round < 4} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
global_connect

set markers 0
if {[file exists $out/drc.rpt]} {
  set handle [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "eco $pass: $markers router markers, $antennas nets with antenna violations"
if {$markers || $antennas} {
  write_db $out/eco_failed.odb
  error "the ECO route left $markers markers and $antennas antenna violations"
}
write_db $out/eco.odb

# ROUTED TIMING
write_corner_spefs $out $corners
foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}
# Nets whose pins the extracted wiring does not reach.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report_dir [expr {$mode eq "func" ? $out : "$out/shift"}]
source flow/timing_report.tcl
source flow/clock_report.tcl
