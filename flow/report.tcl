# Stage reports

# Report slack, area and limits of a stage
proc report_stage {} {
  report_design_area
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
