# Brachiumo-BF top constraints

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

# Clocks
if {$shift} {
  set core_period 40.0
  set adc_period 40.0
  set ring_period 40.0
} else {
  set core_period $func_period
  set adc_period 50.0
  set ring_period 100.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold test_mode and scan_en at their mode's value, low in functional operation and high while the tester
# shifts. Both are static, so no path starts at them and they need no bound.
set_case_analysis $shift [get_ports {test_mode scan_en}]
if {$shift} {
  # Hold the resets high, as the tester does while it shifts, because test_mode takes every reset straight from its pin.
  set_case_analysis 1 [get_ports {rst_n adc_rst_n ring_rst_n}]
}

# Partition clamps
# Paths into the partitions stay timed in sa_off, as in func, so that they
# are ready when VDD_SA returns. Only the clamps differ between the modes.
if {$::bf_mode eq "sa_off"} {
  # Find the clamp gates by their bf_clamp instance names, at any drive strength, because repair upsizes some of them.
  # Each of the 4 partitions has 47 clamped outputs (psum_valid, psum_last, 32 psum_data, bist_done, 4 bist_fail,
  # 8 scan_out), and a clamp that is not found would leave its path timed.
  set clamp_count [expr {4 * 47}]
  set clamp_enables [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_and2_*" *_clamp.g_bit*.u_and] \
    -filter "direction == input && name == B"]
  if {[llength $clamp_enables] != $clamp_count} {
    error "sa_off: [llength $clamp_enables] clamp enable pins found, $clamp_count expected"
  }

  # Hold every partition clamp closed: VDD_SA is off, so nothing that leaves a partition is valid and the clamps drive 0.
  set_case_analysis 0 $clamp_enables
}

# Port drive and load
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set adc_arrival [at_mean_arrival adc_clk]
set ring_arrival [at_mean_arrival ring_clk]

# The tester drives inputs and strobes outputs with a quarter of the 40 ns
# shift period each way, so every functional port gets 10 ns in shift.
if {$shift} {
  set adc_budget 10.0
  set axis_budget 10.0
  set ring_budget 10.0
} else {
  set adc_budget 20.0
  set axis_budget 2.9
  set ring_budget 50.0
}

# Sample bus
set_input_delay {*}$adc_arrival -max $adc_budget [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$adc_arrival -min 0.0 [get_ports {adc_data[*] adc_valid}]

# AXI4-Stream output
set_input_delay {*}$core_arrival -max $axis_budget [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max $axis_budget [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Register ring
set_input_delay {*}$ring_arrival -max $ring_budget [get_ports {ring_in ring_update}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in ring_update}]
set_output_delay {*}$ring_arrival -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out]

# Scan chains
# Each chain stays in one clock domain, so a scan port is timed against the
# clock of the registers or partition that it reaches. Unstitched ports reach
# nothing and get no delay.
# The tester drives scan_in and strobes scan_out only while it shifts, with
# the shift mode's 10 ns each way, and holds scan_in through every capture
# at the core clock. In the functional modes the budget therefore covers
# only the chip between the block's east edge and its scan pads or test
# logic: up to 1.5 mm of buffered wire (0.6 ns) and 0.5 ns of skew between
# the chip's clock and the block's, about 1.1 ns; 2.0 ns is given, as for
# the partitions' inputs.
set register_clock [dict create]
foreach clock {clk adc_clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $cell] $clock
  }
}
foreach cell [get_cells -quiet -filter "ref_name == bf_part" *] {
  dict set register_clock [get_full_name $cell] clk
}
proc chain_clock {cells register_clock} {
  set clocks {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $register_clock $name]} {
      lappend clocks [dict get $register_clock $name]
    }
  }
  return [lsort -unique $clocks]
}
set scan_arrival [dict create clk $core_arrival adc_clk $adc_arrival ring_clk $ring_arrival]
set scan_budget [expr {$shift ? 10.0 : 2.0}]
foreach port [get_ports scan_in*] {
  set clock [chain_clock [get_fanout -from $port -endpoints_only -only_cells] $register_clock]
  if {[llength $clock] == 1} {
    set_input_delay {*}[dict get $scan_arrival $clock] -max $scan_budget $port
    set_input_delay {*}[dict get $scan_arrival $clock] -min 0.0 $port
  }
}
foreach port [get_ports scan_out*] {
  set clock [chain_clock [get_fanin -to $port -startpoints_only -only_cells] $register_clock]
  if {[llength $clock] == 1} {
    set_output_delay {*}[dict get $scan_arrival $clock] -max $scan_budget $port
    set_output_delay {*}[dict get $scan_arrival $clock] -min 0.0 $port
  }
}

# Clock domain crossings
# The three clocks are asynchronous, so hold is never checked across them and
# each crossing gets a bound of one period of its faster clock (the shift
# period in shift). Each is a held word with a toggle through a two- or
# four-flop synchronizer, and the word must settle before the receiver can
# load it.

# Bound the sample word at one core period. It is held for a whole ADC period (50 ns) and loaded within 6 core cycles (35.3 ns).
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# Check no hold from adc_clk to clk, whose edges have no relation.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# Bound the ring request at one core period. It is held until the next frame, at least 42 ring cycles later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Check no hold from ring_clk to clk, whose edges have no relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the ring response at one core period. It is held until the next request and loaded two ring cycles after its toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Check no hold from clk to ring_clk, whose edges have no relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous inputs
# The resets assert at once and are released through synchronizers, and
# sa_pgood enters a synchronizer, so only their spread across the die
# matters. One core period keeps each within a cycle at every synchronizer,
# well inside the 4-cycle minimum pulse. In shift the resets are held.
if {$shift} {
  set async_inputs {sa_pgood}
} else {
  set async_inputs {rst_n adc_rst_n ring_rst_n sa_pgood}
}
# Bound the asynchronous inputs at one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports $async_inputs]
# Check no hold on the asynchronous inputs.
set_false_path -hold -from [get_ports $async_inputs]
