# fre_top timing constraints (ps, fF); signoff sets SIGNOFF_MODE per mode

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fre_top.sdc: unknown mode $mode"
}

# Clocks
set clk_period [dict get {func 1176 shift 10000} $mode]
set pclk_period [dict get {func 5000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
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
# The engine's timing model is written without drivers, which write_timing_model would
# otherwise count into every arc.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
proc budget {mode func_delay} {
  global clk_period
  return [expr {$mode eq "func" ? $func_delay : 0.4 * $clk_period}]
}
# Flat timing counts the budgets from the mean arrival over every register, the tiles' own
# registers included, which the top's flow sees only as timing views: in top-route-4 that
# mean lay 21.4 ps after the top's own, and cmd_valid reached u_control.last_row_q[7] with
# +20.0 ps at the top but -1.4 ps flat. The flow (run without SIGNOFF_MODE) therefore closes
# the main clock's inputs against budgets 30 ps later; sign-off and the views keep the
# budgets as specified.
set input_margin [expr {[info exists ::env(SIGNOFF_MODE)] ? 0 : 30}]

# Write port and row commands
set write_inputs [get_ports {wr_valid wr_last wr_data[*] cmd_*}]
set_input_delay {*}$main -max [expr {[budget $mode 530] + $input_margin}] $write_inputs
set_input_delay {*}$main -min 0 $write_inputs
set_output_delay {*}$main -max [budget $mode 530] [get_ports wr_ready]
set_output_delay {*}$main -min 0 [get_ports wr_ready]

# Hold and result port
set pipeline_inputs [get_ports {hold res_ready}]
set result_outputs [get_ports {res_valid res_data[*] res_tag[*] res_flags[*]}]
set_input_delay {*}$main -max [expr {[budget $mode 470] + $input_margin}] $pipeline_inputs
set_input_delay {*}$main -min 0 $pipeline_inputs
set_output_delay {*}$main -max [budget $mode 640] $result_outputs
set_output_delay {*}$main -min 0 $result_outputs

# APB, half the pclk period in functional mode
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_share [expr {$mode eq "func" ? 0.5 : 0.4}]
set_input_delay {*}$apb -max [expr {$apb_share * $pclk_period}] $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max [expr {$apb_share * $pclk_period}] $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains: sixteen on clk through the tiles, chain 16 on pclk
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$main -min 0 $clk_scan_inputs
set_output_delay {*}$main -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$main -min 0 $clk_scan_outputs
set_input_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Crossings between clk and pclk
# Every crossing is bounded by one clk period, and hold is not timed because the two clocks
# have no phase relation. The handshakes wait at least two pclk cycles in a synchronizer,
# far longer than the bound.
set crossing_bound 1176

# The pclk side raises the snapshot and clear requests into a clk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_apb_regs.snapshot_request* u_apb_regs.clear_request*}] \
  -to [get_pins {u_status.u_request_sync.meta_q*/D}]
# The hold check of a request into its synchronizer has no meaning between unrelated clocks.
set_false_path -hold \
  -from [get_cells {u_apb_regs.snapshot_request* u_apb_regs.clear_request*}] \
  -to [get_pins {u_status.u_request_sync.meta_q*/D}]

# The clk side answers with level acknowledges and its reset state into a pclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_status.snapshot_acknowledge* u_status.clear_acknowledge* u_clk_reset_sync.q*}] \
  -to [get_pins {u_apb_regs.u_clk_sync.meta_q*/D}]
# The hold check of an acknowledge into its synchronizer has no meaning between unrelated clocks.
set_false_path -hold \
  -from [get_cells {u_status.snapshot_acknowledge* u_status.clear_acknowledge* u_clk_reset_sync.q*}] \
  -to [get_pins {u_apb_regs.u_clk_sync.meta_q*/D}]

# The snapshot is held while its acknowledge is high, and pclk copies it only after the
# synchronized acknowledge, so only its delay against that handshake needs a bound.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_status.snapshot[*}] -to [get_pins {u_apb_regs.snapshot_q*/D}]
# The copy is taken two pclk cycles after the acknowledge, so its hold check between unrelated clocks has no meaning.
set_false_path -hold -from [get_cells {u_status.snapshot[*}] -to [get_pins {u_apb_regs.snapshot_q*/D}]

# Resets
# rst_n is asynchronous and reaches only the first stage of its clk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_ports rst_n] -to [get_pins {u_clk_reset_sync.meta_q*/D}]
# presetn is asynchronous and reaches only the first stage of its pclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_ports presetn] -to [get_pins {u_pclk_reset_sync.meta_q*/D}]
# An asynchronous reset input has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Slew limit at every pin
# The kit's cells carry a max_transition of 320 ps, the specification's slew limit, but the
# tile's timing view carries none at its pins, so neither the flow's repairs nor sign-off judged
# the slew at a tile's input pin. In top-route-8 the net from the west edge's scan_in[14] reached
# tile 7's scan_in[0] at 1,060 ps of slew, unbuffered over 450 um, and the tile's first cell
# behind the pin then took far longer than the view said (flat setup -128.1 ps). The limit is
# therefore set on the whole level, so that it holds at every pin.
set_max_transition 320 [current_design]
