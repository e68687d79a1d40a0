source flow/config.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/floorplan
file mkdir $out

# READ
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib(slow)
foreach lib $macro_lib(slow) {
  read_liberty $lib
}
read_verilog $::env(BUILD_DIR)/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS AND ABC BUFFERS
# Ties are split before the buffers go, so no tie ends up driving a buffer tree. Every flop has a reset pin, so
# the synchronous-reset flops get a tie each.
foreach tie [list $tie_low $tie_high] {
  set lib_cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout $library/[lindex $tie 0]/[lindex $tie 1]
}
remove_buffers

# SCAN REPLACEMENT
# Replaced before the power grid exists, because scan_replace crashes on a database with one.
scan_replace

set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dlh* $master]} {
    error "[$inst getName] ($master) was not replaced by a scan flop"
  }
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  }
}
puts "scan: $scan_flops flops replaced, enables on scan_en"

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

puts [format "outline: %d cells of %.0f um2 after scan, macros %.0f um2" $cell_count $cell_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cells' own grid, since the platform's tracks miss it.
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] SRAMs"
  }
  return [lindex $found 0]
}

foreach role {0 1 2 3} {
  set bank($role) [find_macro [format $bank_pattern $role]]
}
set weight(0) [find_macro [format $weight_pattern 0]]
set weight(1) [find_macro [format $weight_pattern 1]]
set reorder [find_macro $reorder_pattern]

set site_width [expr {[[[$block getDataBase] findMaster sg13g2_inv_1] getWidth] / double($dbu)}]
set row_height [expr {[[[$block getDataBase] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]

# Snap a coordinate in microns onto the row grid of the core.
proc on_grid {value origin step} {
  return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

set bank_height [expr {[[[$block getDataBase] findMaster $bank_macro] getHeight] / double($dbu)}]
set wide_width [expr {[[[$block getDataBase] findMaster $wide_macro] getWidth] / double($dbu)}]
set wide_height [expr {[[[$block getDataBase] findMaster $wide_macro] getHeight] / double($dbu)}]

# Hit banks in two facing pairs on the west, each pair's channel opening west onto its link pins.
set bank_x [on_grid [expr {$core_lx + $west_strip}] $core_lx $site_width]
foreach pair {0 1} {
  set centre [expr {$core_ly + $core_height * (2 * $pair + 1) / 4.0}]
  set lower [on_grid [expr {$centre - $bank_channel / 2 - $bank_height}] $core_ly $row_height]
  set upper [on_grid [expr {$centre + $bank_channel / 2}] $core_ly $row_height]
  place_macro -macro_name [$bank([expr {2 * $pair}]) getName] -location [list $bank_x $lower] -orientation MX -exact
  place_macro -macro_name [$bank([expr {2 * $pair + 1}]) getName] -location [list $bank_x $upper] -orientation R0 -exact
}

# Reorder SRAM in the north-east corner, pins facing south onto the result packer.
set wide_x [on_grid [expr {$core_ux - $wide_width}] $core_lx $site_width]
if {$wide_x + $wide_width > $core_ux} {
  set wide_x [expr {$wide_x - $site_width}]
}
set reorder_y [on_grid [expr {$core_uy - $wide_height}] $core_ly $row_height]
if {$reorder_y + $wide_height > $core_uy} {
  set reorder_y [expr {$reorder_y - $row_height}]
}
place_macro -macro_name [$reorder getName] -location [list $wide_x $reorder_y] -orientation R0 -exact

# Weight SRAMs centre-east, facing each other across the MAC channel, below the reorder channel.
set centre [expr {min(($core_ly + $core_uy) / 2.0, \
  $reorder_y - $reorder_channel - $wide_height - $mac_channel / 2)}]
set lower [on_grid [expr {$centre - $mac_channel / 2 - $wide_height}] $core_ly $row_height]
set upper [on_grid [expr {$centre + $mac_channel / 2}] $core_ly $row_height]
place_macro -macro_name [$weight(0) getName] -location [list $wide_x $lower] -orientation MX -exact
place_macro -macro_name [$weight(1) getName] -location [list $wide_x $upper] -orientation R0 -exact

# MACRO CHECKS
set grid [[[$block getDataBase] getTech] getManufacturingGrid]
set macros [list $bank(0) $bank(1) $bank(2) $bank(3) $weight(0) $weight(1) $reorder]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "macro: %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# HALOS AND CHANNELS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages at both mouths of each channel between facing SRAMs keep the placer from packing logic where
# the channel's routes enter it.
proc block_mouths {lower upper} {
  set depth [expr {round($::mouth_depth * $::dbu)}]
  set low [$lower getBBox]
  set high [$upper getBBox]
  set x_min [expr {max([$low xMin], [$high xMin])}]
  set x_max [expr {min([$low xMax], [$high xMax])}]
  foreach x [list $x_min [expr {$x_max - $depth}]] {
    set blockage [odb::dbBlockage_create $::block $x [$low yMax] [expr {$x + $depth}] [$high yMin]]
    $blockage setSoft
  }
}
block_mouths $bank(0) $bank(1)
block_mouths $bank(2) $bank(3)
block_mouths $weight(0) $weight(1)

# PINS
# Pins sit on tracks in the order given, west and east on the horizontal pin layer, north and south on the vertical.
proc place_pin_row {side names start pitch} {
  set die [$::block getDieArea]
  foreach name $names {
    if {$side in {west east}} {
      set y [expr {$::track_pitch_y * round($start / $::track_pitch_y)}]
      set x [expr {$side eq "west" ? $::pin_depth / 2 : [$die xMax] / double($::dbu) - $::pin_depth / 2}]
      set size [list $::pin_depth $::pin_width]
      set layer $::pin_layer_horizontal
    } else {
      set x [expr {$::track_pitch_x * round($start / $::track_pitch_x)}]
      set y [expr {$side eq "south" ? $::pin_depth / 2 : [$die yMax] / double($::dbu) - $::pin_depth / 2}]
      set size [list $::pin_width $::pin_depth]
      set layer $::pin_layer_vertical
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set start [expr {$start + $pitch}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Link N level with hit bank N, data bits upwards.
foreach link {0 1 2 3} {
  set box [$bank($link) getBBox]
  set names [concat [bus hit${link}_data 32] hit${link}_valid hit${link}_ready]
  set pitch [expr {$track_pitch_y * floor(([$box getDY] / double($dbu)) / [llength $names] / $track_pitch_y)}]
  set start [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pitch * ([llength $names] - 1) / 2.0}]
  place_pin_row west $names $start $pitch
}

# Fragment port on the east edge, level with the reorder SRAM's pin channel.
set reorder_box [$reorder getBBox]
set weight_box [$weight(1) getBBox]
set names [concat [bus frag_data 64] frag_valid frag_ready]
set pitch [expr {6 * $track_pitch_y}]
set start [expr {([$weight_box yMax] + [$reorder_box yMin]) / 2.0 / $dbu - $pitch * ([llength $names] - 1) / 2.0}]
place_pin_row east $names $start $pitch

# Ring on the north edge, between the hit banks and the reorder SRAM.
set bank_box [$bank(3) getBBox]
set names {ring_clk ring_rst_n ring_din ring_load ring_dout}
set pitch [expr {10 * $track_pitch_x}]
set start [expr {([$bank_box xMax] + [$reorder_box xMin]) / 2.0 / $dbu - $pitch * ([llength $names] - 1) / 2.0}]
place_pin_row north $names $start $pitch

# Clock and reset at the centre of the south edge, BIST inputs and scan to the west of them, BIST outputs east.
set pitch [expr {6 * $track_pitch_x}]
set centre [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set names [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9] bist_en [bus bist_sel 3] \
  [bus bist_addr 8] bist_wen bist_ren [bus bist_din 64]]
place_pin_row south $names [expr {$centre - $pitch * [llength $names]}] $pitch
place_pin_row south {clk rst_n} $centre $pitch
place_pin_row south [bus bist_dout 64] [expr {$centre + 2 * $pitch}] $pitch

foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    error "pin [$term getName] was left unplaced"
  }
}

write_db $out/floorplan.odb
