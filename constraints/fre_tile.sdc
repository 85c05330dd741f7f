# fre_tile timing constraints (ps, fF); signoff sets SIGNOFF_MODE per mode

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fre_tile.sdc: unknown mode $mode"
}

# Clock
set period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable by mode
# The flow runs without SIGNOFF_MODE and leaves scan_en free, so that repair buffers its
# net and repairs hold on the shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en selects the scan input of every flop and opens every clock gate, so it is
  # held at 0 for functional timing and at 1 for shift timing.
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
} else {
  # scan_en is constant in both signed-off modes, so the flow does not repair its setup
  # against the functional clock.
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
# A timing model for the top is written without drivers, which write_timing_model would
# otherwise count into every arc; the top times its own drivers into the model's pins.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set commands [get_ports {row_valid row_mask[*] row_first row_last row_context[*] hold rst}]
set partial [get_ports {part_valid part_first part_data[*] part_flags[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Row interface from the top
# Row data arrived 577 ps after the reference register's clock in the second routed top, against
# a first budget of 550 ps, and the tile meets setup up to 893 ps.
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 650 [get_ports {row_data[*]}]
  set_input_delay {*}$outside -max 600 $commands
} else {
  set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {row_data[*]}]
  set_input_delay {*}$outside -max [expr {0.4 * $period}] $commands
}
set_input_delay {*}$outside -min 0 [get_ports {row_data[*]}]
set_input_delay {*}$outside -min 0 $commands

# Partial to the top merge
# The merge needed the partials 708 ps before the edge in the second routed top, against a first
# budget of 500 ps, and the tile can deliver them up to 944 ps before it.
if {$mode eq "func"} {
  set_output_delay {*}$outside -max 760 $partial
} else {
  set_output_delay {*}$outside -max [expr {0.4 * $period}] $partial
}
set_output_delay {*}$outside -min 0 $partial

# Scan chains
# The top's last flop before a tile stands up to 300 um away, so scan data arrived 800 ps after
# the clock in the second routed top (4,330 ps in shift mode). The next chain piece of the top
# takes scan_out up to 35 ps after the edge at the fast corner, so the tile holds it 40 ps.
set_input_delay {*}$outside -max [expr {0.8 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_outputs
set_output_delay {*}$outside -min -40 $scan_outputs
