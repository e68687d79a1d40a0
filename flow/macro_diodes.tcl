# SRAM EDGE DIODES
# check_antennas and repair_antennas see an SRAM pin only through its abstract, not through the metal and the gates
# inside the macro that the top's wire joins, and the SRAM's own wire already takes part of the kit's ratio of 200
# (its LEF gives the bank's A_ADDR[7] 62.7 on Metal2 before the top adds any). Every net that crosses an SRAM's
# edge therefore carries an sg13g2_antennanp beside each gate on it: beside each SRAM input pin, just outside the
# halo where the pin faces the logic, and beside each cell input on the net, the cells that an SRAM output drives
# among them. A diode protects a gate only from the layer that joins the two, so each gate has a diode of its own.
# make antenna-strict measures the result on the GDS, with the SRAMs' own metal and gates.
#
# The route stage calls this ahead of global routing and again after the repairs at global route; the fix stage
# calls it again for any net that a repair split. Each gate's diode is named after the gate's cell and pin, and a
# gate whose net already holds its diode gets none, wherever legalization moved it.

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
