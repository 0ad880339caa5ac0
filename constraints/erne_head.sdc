# erne_head constraints, modes func and shift

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "erne_head.sdc: unknown mode $mode"
}

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
if {$mode eq "func"} {
    set core_period 7.8125
    set ring_period 50.0
} else {
    set core_period 50.0
    set ring_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ring}]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test mode
if {$mode eq "func"} {
    # Functional mode: the scan muxes, reset bypasses and clock gate test pins are held inactive.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: no chain shifts.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: the reset synchronizers pass the pins' resets straight through. scan_en stays free so
    # that shift and capture are both timed.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Head stream
set head_inputs [get_ports {hd_data[*] hd_valid hd_last hd_frame[*]}]
set head_outputs [get_ports hd_ready]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.9 $head_inputs
set_input_delay {*}$outside -min 0.0 $head_inputs
set_output_delay {*}$outside -max 3.9 $head_outputs
set_output_delay {*}$outside -min 0.0 $head_outputs

# Peak stream to the top
set peak_inputs [get_ports pk_ready]
set peak_outputs [get_ports {pk_data[*] pk_valid pk_last}]
set_input_delay {*}$outside -max 3.5 $peak_inputs
set_input_delay {*}$outside -min 0.0 $peak_inputs
set_output_delay {*}$outside -max 3.5 $peak_outputs
set_output_delay {*}$outside -min 0.0 $peak_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 25.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 25.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Partition index
# The top ties head_index to each copy's number, so it never changes while the clocks run. The bound
# only keeps the pins constrained.
set_max_delay -ignore_clock_latency -from [get_ports {head_index[*]}] 20.0
# A tied pin has no hold relation to any clock.
set_false_path -hold -from [get_ports {head_index[*]}]

# Scan ports
# The stitching decides which domain each chain serves, so every scan port is timed against every clock.
# In func mode the ports carry nothing, and the crossing bounds below take the pairs of clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "func"} {
    set scan_budget 3.5
} else {
    set scan_budget 21.0
}
foreach clock {clk_core clk_ring} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $scan_budget -add_delay $scan_inputs
    set_input_delay {*}$outside -min 0.0 -add_delay $scan_inputs
    set_output_delay {*}$outside -max $scan_budget -add_delay $scan_outputs
    set_output_delay {*}$outside -min 0.0 -add_delay $scan_outputs
}

# Scan enable and resets in shift mode
if {$mode eq "shift"} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max 21.0 [get_ports {scan_en rst_core_n}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en rst_core_n}]
    set outside [at_mean_arrival clk_ring]
    set_input_delay {*}$outside -max 21.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -max 21.0 [get_ports rst_ring_n]
    set_input_delay {*}$outside -min 0.0 [get_ports rst_ring_n]
}

# Resets in functional mode
if {$mode eq "func"} {
    # rst_core_n is asserted asynchronously and released through the two-flop synchronizer, which is all
    # it reaches while scan_mode is 0. The 4 ns bound leaves the rest of the top's core period for the
    # wiring from the top's pin.
    set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 4.0
    # No hold or removal relation exists between the pin and the clock.
    set_false_path -hold -from [get_ports rst_core_n]
    # rst_ring_n reaches only its own two-flop synchronizer, like rst_core_n.
    set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 20.0
    # No hold or removal relation exists between the pin and the clock.
    set_false_path -hold -from [get_ports rst_ring_n]
}

# Ring and core crossings
if {$mode eq "func"} {
    # Ring node to core: the holding register's address and data are stable from before the request
    # toggles until the acknowledge returns, and the request passes a two-flop synchronizer. One core
    # period keeps every bit ahead of the synchronized request.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
    # Asynchronous clocks have no hold relation.
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
    # Core to ring node: the acknowledge and the core-in-reset and commit-pending levels pass two-flop
    # synchronizers, and the read-data register is held by the handshake until the ring side has sampled
    # it. The same bound as the other direction applies.
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
    # Asynchronous clocks have no hold relation.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}
