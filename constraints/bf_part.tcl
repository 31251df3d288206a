# Brachiumo-BF partition constraints

if {![info exists ::bf_mode]} {
  set ::bf_mode func
}
set shift [expr {$::bf_mode eq "shift"}]

# Core period, from the first clock of the design file, which every bench run and script reads as well
set design_file [open design.json]
set period_found [regexp {"period_ns":\s*([0-9.]+)} [read $design_file] -> func_period]
close $design_file
if {!$period_found} {
  error "design.json gives no core period"
}

# Clock
set core_period [expr {$shift ? 40.0 : $func_period}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
# Hold test_mode and scan_en at their mode's value, low in functional operation and high while the tester
# shifts. Both are static, so no path starts at them and they need no bound.
set_case_analysis $shift [get_ports {test_mode scan_en}]
if {$shift} {
  # Hold rst_n high: in shift it is the top's rst_n pin, which the tester holds high.
  set_case_analysis 1 [get_ports rst_n]
}

# Port drive
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Output load and slew against the top's wiring
# Each output crosses up to 1 mm of the top's wire to its clamp and diode,
# 0.19 pF in the routed top, where a drive-1 buffer gave a 1.3 ns edge that
# the top cannot mend, because the driver lies inside the partition. Load
# every output with 0.2 pF and hold its edge to 0.5 ns, which a drive-4
# buffer at the pin meets and which keeps the top wire within the 0.75 ns
# that the output budget below allows for it.
set top_wire_load 0.2
set output_slew 0.5
set_load $top_wire_load [all_outputs]
set_max_transition $output_slew [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# Budgets against the top
# Inputs come from the top's registered bus copies beside the north edge:
# clock to output 0.55 ns, up to 400 um along the edge with one buffer
# 0.45 ns, and 0.5 ns for the skew between the two levels' trees, about
# 1.5 ns; 2.0 ns is given. The partition keeps 4.25 ns for its pin
# registers. The partition reset comes from a top register through the test
# bypass and a tree across all four partitions, so it gets 2.5 ns.
# Outputs leave from registers and pass the top's clamps at the north edge.
# In the synthesized top the clamp, the psum_valid gate and the first add of
# the sum take 2.5 ns at the slow corner, with 0.22 ns of setup. Up to 1.5 mm
# of wire to those adders (0.75 ns) and 0.5 ns of skew make about 4.0 ns;
# 4.2 ns is given. That leaves 2.05 ns from a register beside the pins,
# which needs about 0.9 ns.
# In shift the tester's 10 ns and up to 5 ns across the top give 15 ns on
# every port.
if {$shift} {
  set input_budget 15.0
  set output_budget 15.0
} else {
  set input_budget 2.0
  set output_budget 4.2
}

# Slot write, line setup, point issue and BIST start
set data_inputs [get_ports {wr_* setup_* pt_* bist_start scan_in[*]}]
set_input_delay {*}$core_arrival -max $input_budget $data_inputs
set_input_delay {*}$core_arrival -min 0.0 $data_inputs

# Partition reset
if {!$shift} {
  set reset_budget 2.5
  set_input_delay {*}$core_arrival -max $reset_budget [get_ports rst_n]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
}

# Partial sums, BIST results and scan outputs
set data_outputs [get_ports {psum_* bist_done bist_fail[*] scan_out[*]}]
set_output_delay {*}$core_arrival -max $output_budget $data_outputs
set_output_delay {*}$core_arrival -min 0.0 $data_outputs
