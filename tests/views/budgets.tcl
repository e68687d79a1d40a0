# PORT GROUPS
# The functional ports with a budget in the block's own constraints, by interface and direction.
set port_groups {
  link_in    in  {hit*_valid hit*_data[*]}
  link_out   out {hit*_ready}
  frag_in    in  {frag_ready}
  frag_out   out {frag_valid frag_data[*]}
  ring_in    in  {ring_din ring_load}
  ring_out   out {ring_dout}
  bist_in    in  {bist_en bist_sel[*] bist_addr[*] bist_wen bist_ren bist_din[*]}
  bist_out   out {bist_dout[*]}
}

# Worst setup and hold slack of each group, one line each: group, check, slack in ns, worst port.
proc write_budgets {file} {
  set handle [open $file w]
  foreach {group direction pattern} $::port_groups {
    set ports [get_ports $pattern]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set port [get_full_name [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
        }
      }
      if {$worst eq ""} {
        close $handle
        error "no $check path for $group"
      }
      puts $handle [format "budget %s %s %.4f %s" $group $check $worst $port]
    }
  }
  close $handle
}
