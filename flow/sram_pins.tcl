# SRAM PIN NETS
# The SRAMs' own limits (0.595 ns of slew at the slow corner and 0.476 ns at typical, 64 fF on a read data
# output) lie far below the cells', and repair_design buffers a long net into an SRAM with the smallest buffer.
# A data input whose slew at the slow corner is over sram_input_slew gets a strong driver: a buffer that drives
# only this pin is upsized, any other driver gets a buffer beside it. A read data output whose loads lie more
# than sram_output_reach away drives a buffer placed at the pin. This runs ahead of timing repair, because a
# stronger driver takes hold slack from the SRAM's input.
proc sram_pin {inst term} {
  return [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc repair_sram_pins {tag} {
  set dbu [$::block getDbUnitsPerMicron]
  set upsized 0
  set inserted 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$term getBBox]
      set pin_x [expr {[$box xCenter] / double($dbu)}]
      set pin_y [expr {[$box yCenter] / double($dbu)}]

      if {[$term isInputSignal]} {
        set slew [get_property [sram_pin $inst $term] slew_max]
        if {$slew <= $::sram_input_slew} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
          continue
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[llength [$net getITerms]] == 2 && $master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
          replace_cell [$cell getName] $::sram_pin_buffer
          incr upsized
        } else {
          lassign [$cell getLocation] x y
          set name sram_drive_${tag}_[incr ::sram_pin_buffers]
          insert_buffer -buffer_cell $::sram_pin_buffer -net [get_nets -of_objects [sram_pin $inst $term]] \
            -load_pins [sram_pin $inst $term] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
          incr inserted
        }
        puts [format "sram pins: %s/%s had %.3f ns of slew from %s (%s)" [$inst getName] \
          [[$term getMTerm] getName] $slew [$cell getName] $master]
      } elseif {[$term isOutputSignal]} {
        # The reach leaves out diodes, which the legalizer can put far off in a full SRAM channel, and an output
        # that drives only an earlier round's read buffer keeps that one, so that no pass stacks another.
        set reach 0.0
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::antenna_cell} {
            lappend loads $load
          }
        }
        if {[llength $loads] == 1 && [string match sram_read_* [[[lindex $loads 0] getInst] getName]]} {
          continue
        }
        foreach load $loads {
          set load_box [$load getBBox]
          set distance [expr {(abs([$load_box xCenter] - [$box xCenter]) + abs([$load_box yCenter] - [$box yCenter])) \
            / double($dbu)}]
          set reach [expr {max($reach, $distance)}]
        }
        if {$reach <= $::sram_output_reach} {
          continue
        }
        set name sram_read_${tag}_[incr ::sram_pin_buffers]
        insert_buffer -buffer_cell $::sram_read_buffer -net [get_nets -of_objects [sram_pin $inst $term]] \
          -location [list $pin_x $pin_y] -buffer_name $name -net_name ${name}_net
        incr inserted
        puts [format "sram pins: %s/%s reaches %.0f um, now through %s" [$inst getName] \
          [[$term getMTerm] getName] $reach $name]
      }
    }
  }
  puts "sram pins: $upsized drivers upsized, $inserted buffers inserted"
}
