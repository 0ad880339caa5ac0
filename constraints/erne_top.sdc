# erne_top constraints, modes func and shift

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "erne_top.sdc: unknown mode $mode"
}

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
if {$mode eq "func"} {
    set core_period 7.8125
    set pt_period 6.6667
    set ring_period 50.0
} else {
    set core_period 50.0
    set pt_period 50.0
    set ring_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pt -period $pt_period [get_ports clk_pt]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $pt_period}] [get_clocks clk_pt]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_pt clk_ring}]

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
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Head streams
set head_inputs [get_ports {h*_data[*] h*_valid h*_last h*_frame[*]}]
set head_outputs [get_ports h*_ready]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.5 $head_inputs
set_input_delay {*}$outside -min 0.0 $head_inputs
set_output_delay {*}$outside -max 3.5 $head_outputs
set_output_delay {*}$outside -min 0.0 $head_outputs

# Plane stream
set plane_inputs [get_ports pl_tready]
set plane_outputs [get_ports {pl_tdata[*] pl_tvalid pl_tlast}]
set_input_delay {*}$outside -max 3.1 $plane_inputs
set_input_delay {*}$outside -min 0.0 $plane_inputs
set_output_delay {*}$outside -max 3.1 $plane_outputs
set_output_delay {*}$outside -min 0.0 $plane_outputs

# Pass-through bus
set pass_inputs [get_ports {pt_in[*]}]
set pass_outputs [get_ports {pt_out[*]}]
set outside [at_mean_arrival clk_pt]
set_input_delay {*}$outside -max 3.0 $pass_inputs
set_input_delay {*}$outside -min 0.0 $pass_inputs
set_output_delay {*}$outside -max 3.0 $pass_outputs
set_output_delay {*}$outside -min 0.0 $pass_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 25.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 25.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Scan ports
# The stitching gives each chain one clock domain and joins scan_in[i] to scan_out[i], so both ports of a
# chain are timed against the clock of the register, or partition pin, that drives scan_out[i]. Before
# the chains are stitched nothing drives the outputs, and every clock is taken.
if {$mode eq "func"} {
    set scan_budget 3.0
} else {
    set scan_budget 20.0
}
foreach scan_output [get_ports {scan_out[*]}] {
    set scan_input [get_ports [string map {scan_out scan_in} [get_name $scan_output]]]
    set chain_clocks {}
    catch {
        foreach startpoint [get_fanin -to $scan_output -startpoints_only -flat] {
            foreach clock [get_property $startpoint clocks] {
                lappend chain_clocks [get_name $clock]
            }
        }
    }
    if {[llength $chain_clocks] == 0} {
        set chain_clocks {clk_core clk_pt clk_ring}
    }
    foreach clock [lsort -unique $chain_clocks] {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max $scan_budget -add_delay $scan_input
        set_input_delay {*}$outside -min 0.0 -add_delay $scan_input
        set_output_delay {*}$outside -max $scan_budget -add_delay $scan_output
        set_output_delay {*}$outside -min 0.0 -add_delay $scan_output
    }
}

# Scan enable and resets in shift mode
if {$mode eq "shift"} {
    foreach clock {clk_core clk_pt clk_ring} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 20.0 -add_delay [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
    }
    # The tester moves the reset pins 15 ns after its shift clock, 5 ns ahead of the scan data. With
    # scan_mode the core reset reaches each partition's ring status bits without a register, and at
    # 20 ns that path met the ring's 25 ns output budget with 0.26 ns missing.
    foreach {clock reset} {clk_core rst_core_n clk_pt rst_pt_n clk_ring rst_ring_n} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 15.0 [get_ports $reset]
        set_input_delay {*}$outside -min 0.0 [get_ports $reset]
    }
}

# Resets in functional mode
if {$mode eq "func"} {
    # rst_core_n is asserted asynchronously and released through two-flop synchronizers, in the top and
    # in each partition, which is all it reaches while scan_mode is 0. One core period bounds the release
    # at every synchronizer, of which 4 ns are the partition's own.
    set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
    # No hold or removal relation exists between the pin and the clock.
    set_false_path -hold -from [get_ports rst_core_n]
    # rst_pt_n reaches only the pass-through domain's synchronizer at the spine.
    set_max_delay -ignore_clock_latency -from [get_ports rst_pt_n] 5.0
    # No hold or removal relation exists between the pin and the clock.
    set_false_path -hold -from [get_ports rst_pt_n]
    # rst_ring_n reaches the ring synchronizers of the top and the four partitions, 20 ns of the bound
    # being the partition's own.
    set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 25.0
    # No hold or removal relation exists between the pin and the clock.
    set_false_path -hold -from [get_ports rst_ring_n]
}

# Clock crossings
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

    # The pass-through domain shares no path with the others, now that each scan port takes its own
    # chain's clock, so it needs no bound.
}
