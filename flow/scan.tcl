source flow/config.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)/scan
file mkdir $out

# READ
read_db $::env(BUILD_DIR)/place/place.odb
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

# CLOCK DOMAINS
# Each flop's clock is traced back through the clock gates to its port.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set next ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {CLK A}} {
        set next [$term getNet]
      }
    }
    if {$next eq ""} {
      error "clock net [$net getName] is driven by [$driver getName], which has no clock input"
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists scan_chains($clock)]} {
    error "flop [plain_name $inst] is clocked by $clock, which has no scan chain"
  }
  lappend domain($clock) $inst
}

# SYNCHRONIZERS
# A first stage and its second stage are stitched as one unit, first stage ahead.
set second_stage {}
foreach inst $flops {
  set first 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern [plain_name $inst]]} {
      set first 1
    }
  }
  if {!$first} {
    continue
  }
  set loads {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" \
      || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    error "synchronizer stage [plain_name $inst] does not feed exactly one flop"
  }
  dict set second_stage $inst [[lindex $loads 0] getInst]
}
puts "scan: [dict size $second_stage] synchronizers kept whole"
set followers [dict values $second_stage]

# CHAIN ORDER
# Units are sorted along a Hilbert curve over the die, so a contiguous run of the curve is a compact region, and
# each domain's run is cut into chains of equal length.
proc hilbert_index {side x y} {
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set side 1024
set die [$block getDieArea]
set chain_file [open $out/chains.txt w]
foreach clock [lsort [array names domain]] {
  set units {}
  set flop_count 0
  foreach inst $domain($clock) {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend members [dict get $second_stage $inst]
    }
    lassign [$inst getLocation] x y
    set grid_x [expr {min($side - 1, $side * ($x - [$die xMin]) / [$die dx])}]
    set grid_y [expr {min($side - 1, $side * ($y - [$die yMin]) / [$die dy])}]
    lappend units [list [hilbert_index $side $grid_x $grid_y] $members]
    incr flop_count [llength $members]
  }
  set units [lsort -integer -index 0 $units]

  set chain_count [llength $scan_chains($clock)]
  set chain 0
  set taken 0
  set order($clock,0) {}
  foreach unit $units {
    if {$taken >= round(double($flop_count) * ($chain + 1) / $chain_count)} {
      incr chain
      set order($clock,$chain) {}
    }
    lappend order($clock,$chain) {*}[lindex $unit 1]
    incr taken [llength [lindex $unit 1]]
  }
  if {$chain != $chain_count - 1} {
    error "$clock has too few flops for $chain_count chains"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $scan_chains($clock) $chain]
    set chain_order($port) $order($clock,$chain)
    set position 0
    foreach inst $order($clock,$chain) {
      puts $chain_file "$port\t$clock\t$position\t[plain_name $inst]"
      incr position
    }
    puts "scan: chain $port on $clock, [llength $order($clock,$chain)] flops"
  }
}
close $chain_file

# STITCHING
# The RTL ties scan_out low and leaves scan_in unread, so each chain gets a port buffer at both ends.
set buffer_master [[$block getDataBase] findMaster $scan_buffer]
proc port_buffer {name port_net} {
  set term [lindex [$port_net getBTerms] 0]
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$::buffer_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$::buffer_master getHeight], [$box yMin]))}]
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

foreach port [lsort -integer [array names chain_order]] {
  set chain $chain_order($port)

  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan_in\[$port\] already drives a load"
  }
  set buffer [port_buffer scan_in${port}_input $in_net]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in${port}_buffered]
  [$buffer findITerm X] connect $previous

  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getId]]
      [$inst findITerm Q] connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach term [$out_net getITerms] {
    set tie [$term getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$port\] is driven by [plain_name $tie], not by a tie cell"
    }
    $term disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer scan_out${port}_output $out_net]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
}

# CHAIN CHECKS
set stitched 0
foreach inst $flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    error "flop [plain_name $inst] is left out of every chain"
  }
  incr stitched
}
dict for {first second} $second_stage {
  foreach term [[[$first findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal] && [$term getInst] ne $second} {
      error "synchronizer stage [plain_name $first] feeds [plain_name [$term getInst]]"
    }
  }
}
puts "scan: $stitched flops stitched into [array size chain_order] chains"

# REPAIR
# The chain ends reach pins up to a die's width away. The scan enable, which reaches every flop and clock gate,
# is freed of its case analysis so that it gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $out/scan.odb
