source flow/config.tcl

set out $::env(CHECK_DIR)
set abstract $::env(VIEWS_DIR)/$design.lef

proc fail {message} {
  puts "antenna check FAILED: $message"
  exit 1
}

# KIT FIGURES
# The largest entry of each cell pin, read from the kit's LEF text rather than from the database.
proc read_cell_figures {file} {
  upvar cell_figures figures
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area] && $pin ne ""} {
      set key $macro/$pin/$kind
      if {![info exists figures($key)] || $area > $figures($key)} {
        set figures($key) $area
      }
    }
  }
  close $handle
}
foreach file [concat [list $cell_lef] $macro_lefs] {
  read_cell_figures $file
}

# ABSTRACT FIGURES
if {![file exists $abstract]} {
  fail "missing abstract $abstract"
}
set handle [open $abstract]
set pin ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*ANTENNA} $line] && $pin ne ""} {
    if {[regexp {^\s*ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER (\S+) ;$} $line -> area layer]} {
      set view($pin/METAL) [list $area $layer]
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA ([0-9.]+) ;$} $line -> kind area]} {
      set view($pin/$kind) $area
    } elseif {![regexp {^\s*ANTENNAMODEL OXIDE1 ;$} $line]} {
      fail "unparsed line in $abstract: $line"
    }
  }
}
close $handle

# BLOCK FIGURES
read_db $::env(BUILD_DIR)/final/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $out/antenna.rpt w]
puts $report [format "%-18s %-8s %9s %9s %9s %9s %9s %9s %s" pin layer pin_area metal gate view diff view \
  verdict]
set failures 0
set checked 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  incr checked

  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[$iterm getInst] getMaster]
    set key [$key getName]/[[$iterm getMTerm] getName]
    if {![info exists cell_figures($key/GATE)] && ![info exists cell_figures($key/DIFF)]} {
      fail "$name reaches $key, which has no antenna figure in the kit's LEF"
    }
    if {[info exists cell_figures($key/GATE)]} {
      set gate [expr {$gate + $cell_figures($key/GATE)}]
    }
    if {[info exists cell_figures($key/DIFF)]} {
      set diff [expr {$diff + $cell_figures($key/DIFF)}]
    }
  }
  set pin_area 0.0
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set pin_area [expr {$pin_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }

  # Metal must cover at least the pin. Gate and diffusion sums must match where the block has them and be
  # absent where it has none.
  set problems {}
  if {![info exists view($name/METAL)]} {
    lappend problems "no metal area"
    set metal -
  } else {
    lassign $view($name/METAL) metal metal_layer
    if {$metal_layer ne $layer || $metal < $pin_area - 0.0001} {
      lappend problems "metal $metal on $metal_layer, pin $pin_area on $layer"
    }
  }
  foreach kind {GATE DIFF} figure [list $gate $diff] {
    set seen($kind) [expr {[info exists view($name/$kind)] ? $view($name/$kind) : "-"}]
    if {$figure > 0.0 && $seen($kind) eq "-"} {
      lappend problems "no [string tolower $kind] area"
    } elseif {$figure == 0.0 && $seen($kind) ne "-"} {
      lappend problems "[string tolower $kind] area without a cell pin"
    } elseif {$figure > 0.0 && abs($seen($kind) - $figure) > 0.0005} {
      lappend problems "[string tolower $kind] area $seen($kind), block $figure"
    }
  }
  # The block protects every gate behind an input pin with a diode of its own.
  if {[$term getIoType] eq "INPUT" && $gate > 0.0 && $diff == 0.0} {
    lappend problems "gate without a diode"
  }
  set verdict [expr {[llength $problems] ? "MISMATCH [join $problems {, }]" : ""}]
  if {[llength $problems]} {
    incr failures
  }
  puts $report [format "%-18s %-8s %9.4f %9s %9.4f %9s %9.4f %9s %s" $name $layer $pin_area $metal $gate \
    $seen(GATE) $diff $seen(DIFF) $verdict]
}
close $report

if {$checked == 0} {
  fail "no signal pins in the block"
}
if {$failures} {
  fail "$failures of $checked pins without matching antenna figures or an input diode (see $out/antenna.rpt)"
}
puts "antenna check passed: $checked pins"
