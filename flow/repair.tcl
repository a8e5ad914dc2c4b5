# Timing modes and reports shared by the stages after placement

# Setup is repaired in functional mode, with scan_en and test_mode held at
# 0 as sign-off holds them, and the SI arcs off, since OpenSTA keeps them
# under a constant SE. Hold is repaired with both free, so the shift paths
# get their hold buffers.
proc functional_mode { on } {
  set test_pins [get_ports {scan_en test_mode}]
  set scan_flops [get_lib_cells */SDFH*]
  if { $on } {
    set_case_analysis 0 $test_pins
    set_disable_timing -from CLK -to SI $scan_flops
  } else {
    unset_case_analysis $test_pins
    unset_disable_timing -from CLK -to SI $scan_flops
  }
}

proc worst_slack_ps { delay corner } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    if { $worst == "" || [$path slack] < $worst } {
      set worst [$path slack]
    }
  }
  if { $worst == "" } {
    error "no $delay path at $corner"
  }
  return [expr { $worst * 1e12 }]
}

# Slack, paths, clock and electrical reports of one stage
proc report_stage { stage } {
  global level_dir
  set reports $level_dir/reports
  file mkdir $reports

  set file [open $reports/${stage}_slack.txt w]
  foreach corner {ss ff} {
    puts $file [format "worst hold slack %s %.1f" $corner [worst_slack_ps min $corner]]
  }
  functional_mode 1
  puts $file [format "worst setup slack ss %.1f" [worst_slack_ps max ss]]
  puts $file [format "total negative setup slack ss %.1f" [total_negative_slack -max]]
  close $file

  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -format end > $reports/${stage}_endpoints.txt
  functional_mode 0
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/${stage}_hold_paths.txt
  report_clock_skew -digits 1 > $reports/${stage}_clock.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  puts [exec cat $reports/${stage}_slack.txt]
}
