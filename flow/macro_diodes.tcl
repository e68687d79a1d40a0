# SRAM EDGE DIODES
# check_antennas and repair_antennas see an SRAM pin only through its abstract, not through the metal and the gates
# inside the macro that the top's wire joins, and the SRAM's own wire already takes part of the kit's ratio of 200
# (its LEF gives the bank's A_ADDR[7] 62.7 on Metal2 before the top adds any). A diode or driver protects a gate
# only from the layer that joins the two, and only if the wire between them is short. So each SRAM input has a
# slot in the rows just outside the halo, facing the pin, that holds the pin's driver and a diode, fixed there by
# the placement stage before global placement (add_macro_pin_cells, below), and every other gate on a net that
# crosses an SRAM's edge, such as the cells that an SRAM output drives, gets an sg13g2_antennanp beside it
# (add_macro_diodes). make antenna-strict measures the result on the GDS, with the SRAMs' own metal and gates.
#
# The route stage calls add_macro_diodes ahead of global routing and again after the repairs at global route; the
# fix stage calls it again for any net that a repair split. Each gate's diode is named after the gate's cell and
# pin, and a gate whose net already holds its diode gets none, wherever legalization moved it. An SRAM pin whose
# slot diode a repair left on another net gets it back in its slot.

proc macro_diode_spot {inst term dbu} {
  # The spot outside the halo, level with the pin, on the side of the macro that the pin lies on.
  set box [$inst getBBox]
  set pin [$term getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set gap [expr {round(($::macro_halo + 2.0) * $dbu)}]
  set sides [list \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east]
  set best ""
  set best_distance 0
  foreach {distance side} $sides {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  switch $best {
    south { set y [expr {[$box yMin] - $gap}] }
    north { set y [expr {[$box yMax] + $gap}] }
    west { set x [expr {[$box xMin] - $gap}] }
    east { set x [expr {[$box xMax] + $gap}] }
  }
  return [list $x $y]
}

proc add_macro_diodes {block} {
  set master [[$block getDataBase] findMaster $::antenna_cell]
  set dbu [$block getDbUnitsPerMicron]
  set half_width [expr {[$master getWidth] / 2}]
  set half_height [expr {[$master getHeight] / 2}]
  set added 0
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    # The diodes already on the net, by their names.
    set names {}
    set gates {}
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$cell getMaster] eq $master} {
        lappend names [$cell getName]
      } elseif {[$iterm isInputSignal]} {
        lappend gates $iterm
      }
    }
    foreach iterm $gates {
      set cell [$iterm getInst]
      # Brackets and the backslashes that escape them are kept out of the name, since a SPEF reader takes brackets
      # for a bus and stops at an escaped underscore.
      set base [string map {\\ {} [ _ ] {} / _} "[$cell getName]_[[$iterm getMTerm] getName]_diode"]
      set own 0
      foreach name $names {
        if {$name eq $base || [string equal -length [string length ${base}_] $name ${base}_]} {
          set own 1
        }
      }
      if {$own} {
        continue
      }
      # An SRAM pin's diode that sits in its slot on another net, since a repair put a cell between the pin and its
      # driver, joins the pin's net again there.
      set slot [$block findInst $base]
      if {$slot ne "NULL" && [$slot getPlacementStatus] eq "FIRM" && [[$cell getMaster] isBlock]} {
        [$slot findITerm A] disconnect
        [$slot findITerm A] connect $net
        lappend names $base
        incr added
        continue
      }
      if {[[$cell getMaster] isBlock]} {
        set spot [macro_diode_spot $cell $iterm $dbu]
      } else {
        set box [$cell getBBox]
        set spot [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      lassign $spot spot_x spot_y
      set name $base
      set suffix 0
      while {[$block findInst $name] ne "NULL"} {
        set name ${base}_[incr suffix]
      }
      set diode [odb::dbInst_create $block $master $name]
      $diode setLocation [expr {max(0, $spot_x - $half_width)}] [expr {max(0, $spot_y - $half_height)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend names $name
      incr added
    }
  }
  return $added
}

# SRAM PIN SLOTS
# A diode joins the SRAM pin's wire wherever the router brings the two together, and a diode that the legalizer
# puts far from its pin lengthens the pin's net instead: in the first build with these diodes, a fifth of the SRAM
# pin diodes lay over 100 um from their pins (up to 367 um, most in the channels of the hit banks, where two banks
# face each other across some 40 um of rows), and the strict check read 269.6 inside bank SRAM 3, 198.5 of it on
# the top's Metal3. So each SRAM input gets a driver of its own and a diode, both fixed in a slot in the rows just
# outside the halo, facing the pin, before global placement: the pin's net then spans only the halo and the slot,
# some 40 to 60 um of wire and about as much of the ratio, which with the SRAM's own wire (up to 70.2 on an address
# pin, by its LEF) stays under the kit's 200 whatever layers the router takes, and the driver's own diffusion
# protects the pin as the diode does. The driver is the pin's tie cell where that drives only the pin, or else a
# new buffer between the pin and its net. Slots follow the pins' order along the edge, each in the row nearest the
# pin with room, and the clock pins are left to the tree. Returns the number of buffers added.
proc slot_rows {block inst side} {
  # The rows outside the halo on the pin side, nearest first, as {y x_min x_max orientation}.
  set box [$inst getBBox]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
      continue
    }
    if {$side eq "south" && [$rbox yMax] <= [$box yMin] - $halo} {
      lappend rows [list [expr {[$box yMin] - $halo - [$rbox yMax]}] [$rbox yMin] [$rbox xMin] [$rbox xMax] \
        [$row getOrient]]
    } elseif {$side eq "north" && [$rbox yMin] >= [$box yMax] + $halo} {
      lappend rows [list [expr {[$rbox yMin] - [$box yMax] - $halo}] [$rbox yMin] [$rbox xMin] [$rbox xMax] \
        [$row getOrient]]
    }
  }
  set nearest {}
  foreach row [lrange [lsort -integer -index 0 $rows] 0 7] {
    lappend nearest [lrange $row 1 4]
  }
  return $nearest
}

proc add_macro_pin_cells {block} {
  set db [$block getDataBase]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [$db findMaster $::antenna_cell]
  set buffer_master [$db findMaster $::sram_pin_buffer_cell]
  set ties [list [lindex $::tie_high 0] [lindex $::tie_low 0]]
  set site [expr {round($::track_pitch_x * $dbu)}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # The pins in order along the edge, each with the width of its slot.
    set side ""
    set pins {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      set pin_name [[$term getMTerm] getName]
      if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL" \
          || $pin_name in $::sram_clock_pins} {
        continue
      }
      lassign [macro_diode_spot $inst $term $dbu] spot_x spot_y
      set box [$inst getBBox]
      set pin_side [expr {$spot_y < [$box yMin] ? "south" : ($spot_y > [$box yMax] ? "north" : "")}]
      if {$pin_side eq "" || ($side ne "" && $pin_side ne $side)} {
        error "sram pin slots: [$inst getName]/$pin_name is not on the edge that faces the logic"
      }
      set side $pin_side
      # The driver: the tie cell that drives only this pin, or a new buffer.
      set tie ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $ties} {
          set tie [$iterm getInst]
        }
      }
      if {$loads != 1 || [llength [$net getBTerms]]} {
        set tie ""
      }
      set width [expr {[$diode_master getWidth] + ($tie eq "" ? [$buffer_master getWidth] : [[$tie getMaster] getWidth])}]
      lappend pins [list [expr {[[$term getBBox] xCenter]}] $term $tie $width]
    }
    if {![llength $pins]} {
      continue
    }
    set rows [slot_rows $block $inst $side]
    if {![llength $rows]} {
      error "sram pin slots: no rows beside [$inst getName]"
    }
    set ends {}
    foreach row $rows {
      lappend ends [lindex $row 1]
    }
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry pin_x term tie width
      # The row nearest the pin, where the slot lies closest to the pin's x (a row further away counts as its
      # height of sideways distance).
      set best ""
      for {set r 0} {$r < [llength $rows]} {incr r} {
        lassign [lindex $rows $r] row_y row_min row_max row_orient
        set want [expr {$row_min + (($pin_x - $width / 2 - $row_min) / $site) * $site}]
        set x [expr {max($want, [lindex $ends $r])}]
        if {$x + $width > $row_max} {
          continue
        }
        set cost [expr {abs($x - $want) + $r * [$diode_master getHeight]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $r $x $row_y $row_orient]
        }
      }
      if {$best eq ""} {
        error "sram pin slots: no room beside [$inst getName] for [[$term getMTerm] getName]"
      }
      lassign $best cost r x y orient
      lset ends $r [expr {$x + $width}]
      set pin_name [[$term getMTerm] getName]
      set base [string map {\\ {} [ _ ] {} / _} "[$inst getName]_${pin_name}"]
      if {$tie eq ""} {
        set pin [get_pins "[$inst getName]/$pin_name"]
        set inserted [insert_buffer -buffer_cell $::sram_pin_buffer_cell -load_pins $pin \
          -buffer_name ${base}_buffer -net_name ${base}_buffer_net]
        set driver [$block findInst [get_full_name $inserted]]
        if {$driver eq "NULL"} {
          error "sram pin slots: no buffer for [$inst getName]/$pin_name"
        }
        incr added
      } else {
        set driver $tie
      }
      $driver setOrient $orient
      $driver setLocation $x $y
      $driver setPlacementStatus FIRM
      set diode [odb::dbInst_create $block $diode_master ${base}_diode]
      if {$diode eq "NULL"} {
        error "sram pin slots: ${base}_diode exists already"
      }
      $diode setOrient $orient
      $diode setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
      $diode setPlacementStatus FIRM
      [$diode findITerm A] connect [$term getNet]
    }
  }
  return $added
}

proc count_diodes {block} {
  set master [[$block getDataBase] findMaster $::antenna_cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      incr count
    }
  }
  return $count
}
