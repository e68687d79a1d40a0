source flow/config.tcl

# Either database can be replaced through the environment, so the check can be held against a damaged copy.
set place_db $::env(BUILD_DIR)/place/place.odb
if {[info exists ::env(PLACE_DB)]} {
  set place_db $::env(PLACE_DB)
}
set floorplan_db $::env(BUILD_DIR)/floorplan/floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_db $::env(FLOORPLAN_DB)
}

set checks 0
set failures 0
proc expect {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    puts "FAIL: $message"
    incr ::failures
  }
}

# TARGETS
# Utilization, aspect, halo and sides are the specification's floorplan, and the layers its locked limits.
set target_utilization 0.56
set target_aspect 1.2
set target_halo 40.0
# The outline frozen with the RTL (the specification, section Floorplan).
set target_die {1546.56 1296.54}
set target_core {10.08 11.34 1536.48 1285.20}
set handle [open signoff/susak_cls.limits.toml]
set limits [read $handle]
close $handle
regexp {\ntop_layer = "([^"]+)"} $limits -> target_signal_layer
regexp {\ntop_supply_layer = "([^"]+)"} $limits -> target_supply_layer

# FLOW SETTINGS
expect {$core_utilization == $target_utilization} "flow utilization $core_utilization, not $target_utilization"
expect {$core_aspect == $target_aspect} "flow aspect $core_aspect, not $target_aspect"
expect {$macro_halo == $target_halo} "flow halo $macro_halo um, not $target_halo"
expect {$route_layer_max eq $target_signal_layer} "flow routes signals up to $route_layer_max"
expect {[lindex $signal_layers end] eq $target_signal_layer} \
  "flow makes signal tracks up to [lindex $signal_layers end]"
expect {$supply_top_layer eq $target_supply_layer} "flow builds the grid up to $supply_top_layer"

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
set aspect [expr {[$core dx] / double([$core dy])}]
puts [format "floorplan: utilization %.1f%%, aspect %.3f" [expr {100 * $utilization}] $aspect]
expect {abs($utilization - $target_utilization) <= 0.01} [format "utilization %.3f at the floorplan" $utilization]
expect {abs($aspect - $target_aspect) <= 0.01} [format "core aspect %.3f" $aspect]

# PLACED DESIGN
read_db $place_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# FROZEN OUTLINE
proc microns {box} {
  set dbu [$::block getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {$value / double($dbu)}]}]
}
set die_box [microns $die]
set core_box [microns $core]
puts "outline: die $die_box, core $core_box"
expect {$die_box eq [list 0.00 0.00 {*}$target_die]} "die $die_box, not the frozen 0 0 $target_die"
expect {$core_box eq $target_core} "core $core_box, not the frozen $target_core"

proc macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] SRAMs"
  }
  return [lindex $found 0]
}

# MACRO ORIENTATIONS AND PLACES
# A mirrored SRAM has its pins on top, so each lower SRAM of a facing pair is MX and each upper one R0.
foreach role {0 1 2 3} {
  set bank($role) [macro [format $bank_pattern $role]]
}
set weight(0) [macro [format $weight_pattern 0]]
set weight(1) [macro [format $weight_pattern 1]]
set reorder [macro $reorder_pattern]

foreach {inst orientation} [list $bank(0) MX $bank(1) R0 $bank(2) MX $bank(3) R0 $weight(0) MX $weight(1) R0 \
    $reorder R0] {
  expect {[$inst getOrient] eq $orientation} "[$inst getName] is [$inst getOrient], not $orientation"
}
foreach {lower upper} [list $bank(0) $bank(1) $bank(2) $bank(3) $weight(0) $weight(1)] {
  expect {[[$lower getBBox] yMax] < [[$upper getBBox] yMin]} "[$lower getName] is not under [$upper getName]"
}
expect {[[$bank(1) getBBox] yMax] < [[$bank(2) getBBox] yMin]} "bank pairs are out of order"
foreach role {0 1 2 3} {
  expect {[[$bank($role) getBBox] xMax] < [[$weight(0) getBBox] xMin]} "hit bank $role is not west of the weights"
  expect {[[$bank($role) getBBox] xMin] - [$core xMin] < [$core dx] / 4} "hit bank $role is not on the west side"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
expect {[[$reorder getBBox] xMax] > $centre_x && [[$reorder getBBox] yMin] > $centre_y} "reorder SRAM is not north-east"
expect {[[$reorder getBBox] yMin] > [[$weight(1) getBBox] yMax]} "reorder SRAM is not north of the weights"
expect {[[$weight(0) getBBox] xMax] > $centre_x} "weight SRAMs are not east of centre"

# HALOS AND KEEP-OUTS
set macros [list $bank(0) $bank(1) $bank(2) $bank(3) $weight(0) $weight(1) $reorder]
set halo [expr {round($target_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getHalo]
  expect {$box ne "NULL" && [$box xMin] == $halo && [$box yMin] == $halo && [$box xMax] == $halo \
    && [$box yMax] == $halo} "[$inst getName] lacks its $target_halo um halo"
  set keep_out [$inst getBBox]
  set x0 [expr {[$keep_out xMin] - $halo}]
  set y0 [expr {[$keep_out yMin] - $halo}]
  set x1 [expr {[$keep_out xMax] + $halo}]
  set y1 [expr {[$keep_out yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr rows
    }
  }
  expect {$rows == 0} "$rows rows reach into the halo of [$inst getName]"
}

# Each channel between facing SRAMs has a soft blockage at both mouths.
foreach {lower upper} [list $bank(0) $bank(1) $bank(2) $bank(3) $weight(0) $weight(1)] {
  set x_min [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  set x_max [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  set mouths {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] >= [[$lower getBBox] yMax] && [$box yMax] <= [[$upper getBBox] yMin]} {
      if {[$box xMin] == $x_min} {
        lappend mouths west
      }
      if {[$box xMax] == $x_max} {
        lappend mouths east
      }
    }
  }
  expect {"west" in $mouths && "east" in $mouths} "channel of [$lower getName] lacks a soft blockage at a mouth"
}

# PINS
proc pin_box {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    return {}
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc side {box} {
  if {[$box xMin] == [$::die xMin]} {
    return west
  } elseif {[$box xMax] == [$::die xMax]} {
    return east
  } elseif {[$box yMin] == [$::die yMin]} {
    return south
  } elseif {[$box yMax] == [$::die yMax]} {
    return north
  }
  return inside
}

foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    hit* {set expected west}
    frag* {set expected east}
    ring* {set expected north}
    default {set expected south}
  }
  set box [pin_box $name]
  if {$box eq ""} {
    expect 0 "pin $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set want [expr {$expected in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  expect {[side $box] eq $expected} "pin $name is on the [side $box] side, not $expected"
  expect {$layer eq $want} "pin $name is on $layer, not $want"
}

# Link N sits level with hit bank N, and every bus runs in bit order along its edge.
foreach link {0 1 2 3} {
  set span [$bank($link) getBBox]
  foreach term [$block getBTerms] {
    if {[string match hit${link}_* [$term getName]]} {
      set box [pin_box [$term getName]]
      expect {$box ne "" && [$box yMin] >= [$span yMin] && [$box yMax] <= [$span yMax]} \
        "pin [$term getName] is not level with hit bank $link"
    }
  }
}
foreach {bus width} {hit0_data 32 hit1_data 32 hit2_data 32 hit3_data 32 frag_data 64 bist_sel 3 bist_addr 8 \
    bist_din 64 bist_dout 64 scan_in 9 scan_out 9} {
  set last ""
  for {set bit 0} {$bit < $width} {incr bit} {
    set box [pin_box "$bus\[$bit\]"]
    if {$box eq ""} {
      continue
    }
    set place [expr {[side $box] in {west east} ? [$box yMin] : [$box xMin]}]
    if {$last ne ""} {
      expect {$place > $last} "bus $bus is out of bit order at bit $bit"
    }
    set last $place
  }
}

# SCAN
foreach {name direction} {scan_en INPUT scan_mode INPUT} {
  set term [$block findBTerm $name]
  expect {$term ne "NULL" && [$term getIoType] eq $direction} "scan port $name is missing"
}
for {set chain 0} {$chain < 9} {incr chain} {
  foreach {name direction} [list "scan_in\[$chain\]" INPUT "scan_out\[$chain\]" OUTPUT] {
    set term [$block findBTerm $name]
    expect {$term ne "NULL" && [$term getIoType] eq $direction} "scan port $name is missing"
  }
}
set plain 0
set scan 0
set floating 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      incr floating
    }
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    incr plain
  }
}
puts "scan: $scan scan flops, $plain others"
expect {$scan > 0 && $plain == 0} "$plain flops or latches are not scan flops"
expect {$floating == 0} "$floating scan flops have no scan enable"

# LAYERS
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer $target_signal_layer] getRoutingLevel]
expect {[$block getMaxRoutingLayer] == $max_level} "signals may route above $target_signal_layer"
foreach layer $signal_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  expect {$grid ne "NULL"} "no tracks on $layer"
  if {$grid ne "NULL"} {
    set x [$grid getGridPatternX 0]
    set y [$grid getGridPatternY 0]
    expect {[lindex $x 2] == round($track_pitch_x * $dbu) && [lindex $y 2] == round($track_pitch_y * $dbu)} \
      "tracks on $layer are not $track_pitch_x by $track_pitch_y"
  }
}
set supply_level [[$tech findLayer $target_supply_layer] getRoutingLevel]
foreach net {VDD VSS} {
  set top 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        set top [$layer getRoutingLevel]
      }
    }
  }
  expect {$top == $supply_level} "$net reaches routing level $top, not $target_supply_layer"
  set pins_on_top 0
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $target_supply_layer} {
          incr pins_on_top
        }
      }
    }
  }
  expect {$pins_on_top > 0} "$net has no block pins on $target_supply_layer"
}

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  error "floorplan or scan targets missed"
}
