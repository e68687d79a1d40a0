lassign $argv check_dir views_dir
set corners {slow fast}
set tops {sta openroad}

proc fail {message} {
  puts "views check FAILED: $message"
  exit 1
}

proc read_lines {file} {
  if {![file exists $file]} {
    fail "missing report $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {![llength $lines]} {
    fail "empty report $file"
  }
  return $lines
}

proc read_budgets {file} {
  set figures {}
  foreach line [read_lines $file] {
    if {[llength $line] == 5 && [lindex $line 0] eq "budget" && [string is double -strict [lindex $line 3]]} {
      dict set figures [lindex $line 1] [lindex $line 2] [lindex $line 3]
    } elseif {[llength $line] == 5 && [lindex $line 0] eq "insertion" && \
        [string is double -strict [lindex $line 2]] && [string is double -strict [lindex $line 4]]} {
      dict set figures insertion [lindex $line 1] [lrange $line 2 4]
    } else {
      fail "unparsed line in $file: $line"
    }
  }
  return $figures
}

# TOLERANCE
# The model holds the block's arcs without its 5% derates, which write_timing_model leaves out. An input's setup
# or hold figure therefore reads better at the top by up to 5% of the clock insertion and 5% of the data path,
# which at these ports is shorter than the insertion delay: 10% of the late insertion delay of clk. An output's
# clock-to-output arc is derated at the top as in the block, so only the interpolation in its load table and the
# ideal edge at the model's clock pin are left: 20 ps. Both get 10 ps more for the rounding of the reports.
proc tolerance {direction insertion} {
  if {$direction eq "in"} {
    return [expr {0.10 * $insertion + 0.010}]
  }
  return 0.030
}

set failures 0
set compared 0
puts [format "%-7s %-8s %-10s %-6s %9s %9s %9s %9s" corner top group check block view difference tolerance]
foreach corner $corners {
  set block [read_budgets $check_dir/block_$corner.rpt]

  # Early and late arrival at each reference register, from the views' own session.
  foreach line [read_lines $views_dir/susak_cls_$corner.insertion] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]] || \
        ![string is double -strict [lindex $line 2]]} {
      fail "unparsed line in susak_cls_$corner.insertion: $line"
    }
    set insertion([lindex $line 0]) [lrange $line 1 2]
  }
  foreach clock {clk ring_clk} {
    if {![info exists insertion($clock)]} {
      fail "no $clock line in susak_cls_$corner.insertion"
    }
  }

  # CLOCK INSERTION
  # The view's insertion delay starts from an ideal edge at the clock pin, the block's from its clock buffers
  # behind the specification's driver. An ideal edge can only make the first buffer faster, and by less than
  # the edge time, so the view's figure lies between the block's less that edge and the block's plus 10 ps.
  foreach clock {clk ring_clk} {
    if {![dict exists $block insertion $clock]} {
      fail "no $clock insertion line in block_$corner.rpt"
    }
    lassign [dict get $block insertion $clock] block_early block_late edge
    foreach side {early late} figure [list $block_early $block_late] seen $insertion($clock) {
      set difference [expr {$seen - $figure}]
      set verdict ""
      if {$difference > 0.010 || $difference < -$edge} {
        set verdict MISMATCH
        incr failures
      }
      incr compared
      puts [format "%-7s %-8s %-10s %-6s %9.3f %9.3f %+9.3f %9s %s" $corner view $clock $side $figure $seen \
        $difference [format "%.3f/+0.010" -$edge] $verdict]
    }
  }
  dict unset block insertion

  foreach top $tops {
    set view [read_budgets $check_dir/${top}_$corner.rpt]
    dict for {group checks} $block {
      set clock [expr {[string match ring_* $group] ? "ring_clk" : "clk"}]
      lassign $insertion($clock) early late
      set direction [expr {[string match *_in $group] ? "in" : "out"}]
      dict for {check figure} $checks {
        if {![dict exists $view $group $check]} {
          fail "no $group $check figure in ${top}_$corner.rpt"
        }
        # The block's budgets count from its reference register, the top's from the clock at the macro pin:
        # setup with the late arrival, hold with the early one.
        switch -- $direction,$check {
          in,setup  { set seen [expr {[dict get $view $group $check] - $late}] }
          in,hold   { set seen [expr {[dict get $view $group $check] + $early}] }
          out,setup { set seen [expr {[dict get $view $group $check] + $late}] }
          out,hold  { set seen [expr {[dict get $view $group $check] - $early}] }
        }
        set difference [expr {$seen - $figure}]

        # The model has one clock-to-output arc for each output, the late one. The earliest path to hitN_ready is
        # much shorter than its latest, so its hold figure at the top is not the block's, and it is listed only.
        if {$group eq "link_out" && $check eq "hold"} {
          puts [format "%-7s %-8s %-10s %-6s %9.3f %9.3f %+9.3f %9s" $corner $top $group $check $figure $seen \
            $difference "-"]
          continue
        }
        set limit [tolerance $direction [lindex $insertion(clk) 1]]
        set verdict ""
        if {abs($difference) > $limit} {
          set verdict MISMATCH
          incr failures
        }
        incr compared
        puts [format "%-7s %-8s %-10s %-6s %9.3f %9.3f %+9.3f %9.3f %s" $corner $top $group $check $figure $seen \
          $difference $limit $verdict]
      }
    }
  }
}
if {$failures} {
  fail "$failures of $compared figures outside their tolerance"
}
puts "views check passed: $compared figures within their tolerance"
