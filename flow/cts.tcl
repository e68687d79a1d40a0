source flow/config.tcl
source flow/sram_pins.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/cts
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/scan/scan.odb
set block [ord::get_db_block]

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Their
# clock pins come off the net here and go onto leaves of the register tree once it is built.
set sram_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins {}
    foreach pin $sram_clock_pins {
      set term [$inst findITerm $pin]
      lappend pins $term [$term getNet]
      $term disconnect
    }
    lappend sram_terms $inst $pins
  }
}

# CLOCK TREES
# Balancing by dummy loads is left off, since the tree builder finds no layout for its dummy cell here (CTS-0118).
# Only the root nets get the wide rule, because the global router spends many rounds taking it off congested
# leaves one net at a time.
clock_tree_synthesis -root_buf $cts_buffer -tree_buf $cts_buffer -sink_clustering_buffer $cts_buffer \
  -buf_list $cts_buffers -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -dont_use_dummy_load -apply_ndr root_only

# SRAMS ON REGISTER LEAVES
# A leaf of the ungated tree is a tree buffer's net with a register or clock gate on it. Each SRAM takes the
# nearest one that still has room for both of its clock pins.
proc tree_leaves {net} {
  set leaves {}
  set ends 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm X] getNet]]
    } else {
      incr ends
    }
  }
  if {$ends} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}

foreach {inst pins} $sram_terms {
  set root [lindex $pins 1]
  set pin_x [[[lindex $pins 0] getBBox] xCenter]
  set pin_y [[[lindex $pins 0] getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    if {[llength [$leaf getITerms]] - 1 + [llength $sram_clock_pins] > $cts_cluster_size} {
      continue
    }
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] has room for [$inst getName]"
  }
  foreach {term net} $pins {
    $term connect $best
  }
  puts [format "cts: %s on %s, %.0f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CLOCK NET SPLITS
# The tree builder can leave a net with more loads than the kit allows (16 on the BIST port tree), or a leaf
# with registers across an SRAM from its buffer, whose route then runs round the SRAM's end with a slow edge (14
# requantizer registers behind leaves below weight SRAM 1, 313 ps at the typical corner in run antenna-2). Such a
# net keeps part of its loads, and a copy of its buffer beside the others drives those, hung on the net that
# drives the buffer. Where that net has no room for one more load, the loads whose route would detour more than
# 200 um round the SRAM's end go onto a copy hung on the split net itself, one level lower, so that the long
# route ends at the copy's input and the registers see the copy's sharp edge; where they are all of the leaf's
# loads, the buffer itself moves among them. A net split for its number of loads is left whole in that case, since
# it would keep one load too many.
proc split_clock_net {net driver loads {below 1}} {
  set parent [[$driver findITerm A] getNet]
  if {[llength [clock_loads $parent]] < $::cts_cluster_size} {
    set source $parent
    set level "beside its buffer"
  } else {
    # Below the buffer, only the loads that the route would take more than 200 um round an SRAM's end.
    set far {}
    foreach term $loads {
      if {$below && [sram_detour [term_point [$driver findITerm X]] [term_point $term]] > $::detour_limit} {
        lappend far $term
      }
    }
    if {![llength $far]} {
      puts "cts: [$net getName] not split, since [$parent getName] has no room for another buffer"
      return
    }
    if {[llength $far] == [llength [clock_loads $net]]} {
      move_to_loads $net $driver
      return
    }
    set loads $far
    set source $net
    set level "below its buffer, since [$parent getName] has no room for another"
  }
  set copy [odb::dbInst_create $::block [$driver getMaster] [$driver getName]_copy[incr ::copies]]
  set branch [odb::dbNet_create $::block [$copy getName]_net]
  $branch setSigType CLOCK
  [$copy findITerm A] connect $source
  [$copy findITerm X] connect $branch
  set x 0
  set y 0
  foreach term $loads {
    incr x [[$term getBBox] xCenter]
    incr y [[$term getBBox] yCenter]
    $term disconnect
    $term connect $branch
  }
  $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $copy setPlacementStatus PLACED
  puts "cts: [$net getName] split, [llength $loads] loads on [$copy getName], $level"
}

proc move_to_loads {net driver} {
  set x 0
  set y 0
  set loads [clock_loads $net]
  foreach term $loads {
    incr x [[$term getBBox] xCenter]
    incr y [[$term getBBox] yCenter]
  }
  $driver setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  puts "cts: [$driver getName] moved among its [llength $loads] loads, which lie across an SRAM from it"
}

proc clock_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

set copies 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# A route between two points on opposite sides of an SRAM runs round the SRAM's nearer end (the right end only
# where the SRAM stops short of the core's edge); the detour is the length that this adds to the straight route.
proc sram_detour {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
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

proc term_point {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set detour_limit [expr {200 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    if {[llength [clock_loads $net]] > $cts_cluster_size} {
      error "clock net [$net getName] has more than $cts_cluster_size loads and no tree buffer to copy"
    }
    continue
  }
  # Only leaves are split round an SRAM. A level above them keeps its buffers where the tree builder
  # balanced them.
  set leaf 1
  foreach term [clock_loads $net] {
    if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  foreach box [expr {$leaf ? $macro_boxes : {}}] {
    set driver_y [[[$driver findITerm X] getBBox] yCenter]
    set across {}
    foreach term [clock_loads $net] {
      # A copy made for an earlier SRAM stays on its net.
      if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        continue
      }
      set x [[$term getBBox] xCenter]
      set y [[$term getBBox] yCenter]
      if {$x > [$box xMin] && $x < [$box xMax] && (($driver_y < [$box yMin] && $y > [$box yMax]) \
          || ($driver_y > [$box yMax] && $y < [$box yMin]))} {
        lappend across $term
      }
    }
    if {[llength $across]} {
      split_clock_net $net $driver $across
    }
  }
  set loads {}
  foreach term [clock_loads $net] {
    lappend loads [list [[$term getBBox] xCenter] $term]
  }
  if {[llength $loads] > $cts_cluster_size} {
    set moved {}
    foreach load [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end] {
      lappend moved [lindex $load 1]
    }
    split_clock_net $net $driver $moved 0
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > $cts_cluster_size} {
    puts "cts: warning: clock net [$net getName] keeps [llength [clock_loads $net]] loads"
  }
}

# CROSSINGS OF AN SRAM
# A clock net whose driver and load lie on opposite sides of an SRAM routes round the SRAM's end, which the tree
# builder's estimate does not see (a delay chain that crossed weight SRAM 1 twice reached its clock gate 0.7 ns
# late on the global route, cts-3). Such a load moves up onto the nearest net of its own branch, through at most
# two buffers, whose driver lies on its side and reaches it without the detour. Two buffers take about as long as
# one detour, and a load that would skip more stays, since its branch would then run early by as much.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach term [clock_loads $net] {
    set detour [sram_detour [term_point $driver] [term_point $term]]
    if {$detour <= $detour_limit} {
      continue
    }
    set target ""
    set buffer [$driver getInst]
    set skipped 0
    while {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && [incr skipped] <= 2} {
      set parent [[$buffer findITerm A] getNet]
      set parent_driver ""
      foreach other [$parent getITerms] {
        if {[$other isOutputSignal]} {
          set parent_driver $other
        }
      }
      if {$parent_driver eq ""} {
        break
      }
      # A clock gate drives its subtree's root buffer alone, and its weak output would give a register moved
      # onto it a slow edge (0.59 ns at the slow corner with buf_4 trees).
      if {![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
        break
      }
      if {[sram_detour [term_point $parent_driver] [term_point $term]] <= $detour_limit \
          && [llength [clock_loads $parent]] < $cts_cluster_size} {
        set target $parent
        break
      }
      set buffer [$parent_driver getInst]
    }
    if {$target eq ""} {
      puts [format "cts: %s to %s passes an SRAM with %.0f um of detour, and no net of its branch is nearer" \
        [$net getName] [[$term getInst] getName] [expr {$detour / double([$block getDbUnitsPerMicron])}]]
      continue
    }
    $term disconnect
    $term connect $target
    incr moved
    puts [format "cts: %s moves from %s to %s, saving %.0f um of detour" [[$term getInst] getName] [$net getName] \
      [$target getName] [expr {$detour / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "cts: $moved clock loads moved off SRAM crossings"

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The scan enable is left free, so the shift paths from each flop to the next get hold repair as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# CLOCK BUFFER SIZES
# A tree buffer whose loads see a slow edge takes the next size, in rounds, since a larger buffer loads its parent
# net more. Placement estimates miss the detours round the SRAMs (after the route of run cts-5 a delay buffer drove
# 309 fF with a 0.49 ns edge), and the ECO passes size again on extracted wires. The same sizing at global route
# stopped the route's repair_design with EST-0104 (inconsistent parasitics state).
set larger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slew 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isInputSignal]} {
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$driver ne "" && $slew > $cts_slew_limit && [dict exists $larger [[$driver getMaster] getName]]} {
      replace_cell [$driver getName] [dict get $larger [[$driver getMaster] getName]]
      incr resized
    }
  }
  puts "cts: round $round, $resized tree buffers sized up"
  if {!$resized} {
    break
  }
  estimate_parasitics -placement
}

repair_clock_nets
detailed_placement

# TIMING REPAIR
# Placement leaves chains of small buffers on a few long nets, which repair_timing neither resizes nor removes.
# Those on failing paths come out, and repair_design buffers their nets again.
estimate_parasitics -placement
set chain_buffers {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.0 -sort_by_slack] {
  foreach point [get_property $end points] {
    set inst [[get_property $point pin] instance]
    if {$inst ne "NULL" && [string match sg13g2_buf_* [get_property $inst ref_name]] \
        && [regexp {^(place|rebuffer|split)[0-9]+$} [get_full_name $inst]]} {
      lappend chain_buffers [get_full_name $inst]
    }
  }
}
set chain_buffers [lsort -unique $chain_buffers]
puts "cts: [llength $chain_buffers] chain buffers removed"
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
estimate_parasitics -placement
repair_design
repair_sram_pins cts
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
source flow/clock_report.tcl
set report_dir $out
source flow/timing_report.tcl
report_design_area

write_db $out/func.odb
