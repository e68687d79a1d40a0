source flow/config.tcl
source flow/sram_pins.tcl
source flow/macro_diodes.tcl
set_thread_count $threads

# The last few misses after the ECO passes, mended cell by cell on the extracted database. repair_timing times
# its own new nets without parasitics (EST-0027), and every incremental route of the passes moved untouched
# endpoints by up to 0.15 ns, so each pass left misses that it had counted as mended (route-4). Here the list is
# taken from the extraction before anything changes, and only the nets that change are routed again.
# A setup miss under this margin at the slow corner gets a buffer where its worst path drives a long net through a
# weak stage (below). The margin is the hold stage's; nets that span more than the length below count as long.
set setup_fix_margin 0.03
set setup_fix_span_um 100
set setup_fix_cell sg13g2_buf_4
set source $::env(BUILD_DIR)/eco/pass[llength $eco_modes]
set out $::env(BUILD_DIR)/eco
file mkdir $out

# READ
read_db $source/eco.odb
set block [ord::get_db_block]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_lib($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# The scan enable stays free, as in the passes, so the shift paths are judged for hold too.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
set_dont_use $dont_use
foreach corner $corners {
  read_spef -corner $corner $source/${design}_$corner.spef
}

# ROWS OF BUFFERS ROUND AN SRAM
# A route between two points on opposite sides of an SRAM runs round the SRAM's nearer end (the right end only
# where the SRAM stops short of the core's edge), as in the tree stage. A leg's length counts that detour.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc leg_length {x1 y1 x2 y2} {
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
  return [expr {abs($x1 - $x2) + abs($y1 - $y2) + $worst}]
}
proc term_center {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
# A net's loads, antenna cells aside.
proc gate_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::antenna_cell} {
      lappend loads $term
    }
  }
  return $loads
}

# ROUNDS
# Each round works on the previous round's extraction, since its own route moves a few endpoints again.
for {set round 1} {$round <= $hold_fix_rounds} {incr round} {
  # HOLD MISSES
  # Each register or SRAM input under the hold margin at either corner gets a delay cell in front of it, if its
  # setup slack can pay for the cell: the short cell (0.3 ns at the slow corner, 0.13 at the fast) for a miss of up
  # to 0.2 ns, else the long one (0.7 and 0.3 ns). Ports are left to the report.
  # The path ends are read out before any other timing query, which would free them.
  set hold_ends {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_fix_margin \
        -group_path_count 2000 -endpoint_path_count 1] {
      lappend hold_ends [get_property $path endpoint] [get_property $path slack]
    }
  }
  # Setup misses at the slow corner, each with the pins and arrivals of its worst path.
  set setup_ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_fix_margin \
      -group_path_count 100 -endpoint_path_count 1] {
    set points {}
    foreach point [get_property $path points] {
      lappend points [get_property $point pin] [get_property $point arrival]
    }
    lappend setup_ends [get_full_name [get_property $path endpoint]] [get_property $path slack] $points
  }
  set hold_pins {}
  foreach {pin slack} $hold_ends {
    set name [get_full_name $pin]
    if {![llength [get_cells -quiet -of_objects $pin]]} {
      continue
    }
    if {[dict exists $hold_pins $name]} {
      set slack [expr {min($slack, [lindex [dict get $hold_pins $name] 1])}]
    }
    dict set hold_pins $name [list $pin $slack]
  }
  dict for {name entry} $hold_pins {
    dict lappend hold_pins $name [get_property [lindex $entry 0] slack_max]
  }

  set before {}
  set places {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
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

  global_route -start_incremental
  remove_fillers

  # SRAM PINS
  repair_sram_pins fix$round

  # INPUT DIODES
  puts "eco fix: [add_input_diodes $block] input diodes"
  puts "eco fix: [add_macro_diodes $block] SRAM edge diodes"

  # ROWS ROUND AN SRAM
  # Where the channels beside an SRAM are full, the legalizer can put a repair's buffer on the SRAM's far side, and
  # the wire then runs round the SRAM's end and back. In the first build with the SRAM pin slots and the tree's
  # leaf splits (run antenna-3), bank SRAM 0's A_DOUT[16] reached its register above bank SRAM 1 through five
  # buffers after ECO pass 3, two of them below the SRAM, 2.12 ns from the SRAM's output (-0.556 ns).
  # On the worst path to each setup miss, a row of buffers in series, each with a single load on either side
  # (antenna cells aside) and none on an SRAM pin's net, whose route from the row's driver through each buffer to the
  # row's end runs more than 200 um longer than a route from the driver to the end, comes out, with the antenna
  # cells on its nets; the driver then drives the end, and the antenna round below sees to that net.
  set removed {}
  set rowed {}
  foreach {name slack points} $setup_ends {
    set stages {}
    set previous ""
    foreach {pin arrival} $points {
      set term [sta::sta_to_db_pin $pin]
      if {$term ne "NULL" && $previous ne "NULL" && $previous ne "" && [$term isOutputSignal] \
          && [$previous getInst] eq [$term getInst]} {
        lappend stages [list $previous $term]
      }
      set previous $term
    }
    set row {}
    set rows {}
    foreach stage $stages {
      lassign $stage in_term out_term
      set inst [$out_term getInst]
      # An SRAM pin's slot cell (FIRM) and any buffer on an SRAM pin's net stay.
      set single [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$out_term getNet] ne "NULL" \
        && [$inst getPlacementStatus] ne "FIRM" && [llength [gate_loads [$out_term getNet]]] == 1 \
        && [llength [gate_loads [$in_term getNet]]] == 1}]
      if {$single} {
        foreach term [concat [[$in_term getNet] getITerms] [[$out_term getNet] getITerms]] {
          if {[[[$term getInst] getMaster] isBlock]} {
            set single 0
          }
        }
      }
      if {$single} {
        lappend row $stage
      } else {
        if {[llength $row]} {
          lappend rows $row
        }
        set row {}
      }
    }
    if {[llength $row]} {
      lappend rows $row
    }
    foreach row $rows {
      set start [lindex $row 0 0]
      set driver ""
      foreach term [[$start getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      set end [lindex [gate_loads [[lindex $row end 1] getNet]] 0]
      if {$driver eq "" || $end eq ""} {
        continue
      }
      set route 0
      set from [term_center $driver]
      foreach stage $row {
        set to [term_center [lindex $stage 0]]
        set route [expr {$route + [leg_length {*}$from {*}$to]}]
        set from [term_center [lindex $stage 1]]
      }
      set route [expr {$route + [leg_length {*}$from {*}[term_center $end]]}]
      set direct [leg_length {*}[term_center $driver] {*}[term_center $end]]
      set dbu [$block getDbUnitsPerMicron]
      if {$route - $direct <= 200 * $dbu} {
        continue
      }
      set names {}
      set diodes {}
      foreach stage $row {
        set inst [[lindex $stage 1] getInst]
        if {[lsearch -exact $removed [$inst getName]] >= 0} {
          continue
        }
        lappend names [$inst getName]
        foreach net [list [[lindex $stage 0] getNet] [[lindex $stage 1] getNet]] {
          foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] getName] eq $antenna_cell} {
              dict set diodes [[$term getInst] getName] [$term getInst]
            }
          }
        }
      }
      if {![llength $names]} {
        continue
      }
      foreach diode [dict values $diodes] {
        odb::dbInst_destroy $diode
      }
      remove_buffers {*}$names
      lappend removed {*}$names
      dict set rowed $name 1
      puts [format "eco fix: %s had %.3f ns of setup; a row of %d buffers from %s ran %.0f um against %.0f um\
        direct, and comes out with %d antenna cells: %s" $name $slack [llength $names] \
        "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [expr {$route / double($dbu)}] \
        [expr {$direct / double($dbu)}] [dict size $diodes] [join $names {, }]]
    }
  }
  puts "eco fix: round $round, [llength $removed] buffers removed from rows round an SRAM"

  # SETUP MISSES
  # On the worst path to each setup miss, the cell (not an SRAM) with the longest delay from its input to its output.
  # Where that output drives a net that spans more than setup_fix_span_um, a buffer at the driver takes the net's
  # loads, so that the weak stage drives only the buffer's input. In the rebuild of run release-1, ECO pass 3 left
  # an sg13g2_o21ai_1, the only size of that cell, driving 121 fF over 255 um to u_mac_sequencer.launch[1] with a
  # 1.8 ns edge (-0.003 ns). Other misses are left to the report.
  set buffered 0
  set dbu [$block getDbUnitsPerMicron]
  foreach {name slack points} $setup_ends {
    if {[dict exists $rowed $name]} {
      continue
    }
    set worst_delay 0.0
    set worst_pin ""
    set previous ""
    foreach {pin arrival} $points {
      set term [sta::sta_to_db_pin $pin]
      if {$previous ne "" && $term ne "NULL" && [$term isOutputSignal]} {
        lassign $previous previous_term previous_arrival
        set inst [$term getInst]
        if {$previous_term ne "NULL" && [$previous_term getInst] eq $inst && ![[$inst getMaster] isBlock] \
            && $arrival - $previous_arrival > $worst_delay} {
          set worst_delay [expr {$arrival - $previous_arrival}]
          set worst_pin $pin
        }
      }
      set previous [list $term $arrival]
    }
    if {$worst_pin eq ""} {
      puts [format "eco fix: %s keeps %.3f ns of setup: no stage found on its worst path" $name $slack]
      continue
    }
    set driver [sta::sta_to_db_pin $worst_pin]
    set net [$driver getNet]
    set box [[$driver getInst] getBBox]
    set x_min [$box xMin]
    set y_min [$box yMin]
    set x_max [$box xMax]
    set y_max [$box yMax]
    foreach term [$net getITerms] {
      set near [[$term getInst] getBBox]
      set x_min [expr {min($x_min, [$near xMin])}]
      set y_min [expr {min($y_min, [$near yMin])}]
      set x_max [expr {max($x_max, [$near xMax])}]
      set y_max [expr {max($y_max, [$near yMax])}]
    }
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $worst_pin]] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    set span [expr {double($x_max - $x_min + $y_max - $y_min) / $dbu}]
    set master [[[$driver getInst] getMaster] getName]
    set worst_name [get_full_name $worst_pin]
    if {$span <= $setup_fix_span_um || [llength [$net getBTerms]]} {
      puts [format "eco fix: %s keeps %.3f ns of setup: its slowest stage %s (%s, %.3f ns) drives a net of %.0f um" \
        $name $slack $worst_name $master $worst_delay $span]
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set cell setup_fix_${round}_[incr buffered]
    insert_buffer -buffer_cell $setup_fix_cell -load_pins $loads -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name $cell -net_name ${cell}_net
    puts [format "eco fix: %s had %.3f ns of setup; its slowest stage %s (%s) took %.3f ns into a net of %.0f um,\
      whose %d loads %s now drives" $name $slack $worst_name $master $worst_delay $span [llength $loads] $cell]
  }
  puts "eco fix: round $round, $buffered buffers inserted for setup"

  # DELAY CELLS
  set inserted 0
  set skipped 0
  dict for {name entry} $hold_pins {
    lassign $entry pin hold setup
    set delay_cell [lindex $hold_fix_cells [expr {$hold < -0.2}]]
    set reserve [lindex $hold_fix_setup_reserve [expr {$hold < -0.2}]]
    if {$setup < $reserve} {
      puts [format "eco fix: %s keeps %.3f ns of hold, since its setup slack is %.3f ns" $name $hold $setup]
      incr skipped
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set cell hold_fix_${round}_[incr inserted]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name $cell -net_name ${cell}_net
    puts [format "eco fix: %s had %.3f ns of hold and %.3f ns of setup, now behind %s (%s)" $name $hold $setup $cell \
      $delay_cell]
  }
  puts "eco fix: round $round, $inserted delay cells inserted, $skipped misses left"

  # PLACEMENT
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # ROUTE
  # Only the nets whose pins changed or whose cells moved are routed again. Clock nets and every other net keep
  # their wiring.
  set dirty {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match FILLER* $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] \
        || [dict get $places $name] ne [$inst getLocation]} {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set dirty [$net getName] $net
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
  puts "eco fix: [dict size $dirty] nets routed again"
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  filler_placement $fill_cells
  global_connect
  file delete $out/drc.rpt
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  # The first antenna round runs whatever check_antennas says, since repair_antennas works to the margin and
  # check_antennas to the kit's ratio alone: a net that check_antennas passes just under 200 can read over it with
  # the strict deck (200.2 and 205.5 on two nets of the first build with the SRAM edge diodes). A round that adds
  # no diode ends the repair without another route.
  for {set antenna_round 0} {$antenna_round < 4} {incr antenna_round} {
    if {$antenna_round && ![check_antennas -report_file $out/antenna.rpt]} {
      break
    }
    remove_fillers
    set diodes [count_diodes $block]
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    set added [expr {[count_diodes $block] - $diodes}]
    puts "eco fix: antenna round $antenna_round added $added diodes"
    filler_placement $fill_cells
    global_connect
    if {!$added} {
      break
    }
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
  puts "eco fix: $markers router markers, $antennas nets with antenna violations"
  if {$markers || $antennas} {
    write_db $out/eco_failed.odb
    error "the ECO route left $markers markers and $antennas antenna violations"
  }
  write_db $out/eco.odb
  write_corner_spefs $out $corners
  foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
  }
}
