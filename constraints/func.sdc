# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Functional mode holds scan shift off and keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# LOCKUP LATCHES
# The stitch puts a lockup latch where a chain passes from one clock head to another. Its output reaches only a
# scan input (scripts/scan_chains.py checks it on every netlist that the shift simulation reads), and with scan_en
# at 0 a register takes D alone, which the equivalence check of the placed and final netlists against the RTL
# proves with scan_en held at 0. The half-cycle path from the latch to the next scan input is timed in shift.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_false_path -through $lockup_outputs
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers, through the sign-off procedures.
source /opt/signoff/sdc.tcl

# CLK: NORTH STREAM
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 377 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 472 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# CLK: SOUTH VERDICT STREAM
set_input_delay {*}$core -max 377 [get_ports verdict_ready]
set_input_delay {*}$core -min 0 [get_ports verdict_ready]
set_output_delay {*}$core -max 472 [get_ports {verdict_data[*] verdict_valid}]
set_output_delay {*}$core -min 0 [get_ports {verdict_data[*] verdict_valid}]

# CLK: TEST PORTS
# Chains 0 to 6 shift on clk.
set core_test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * 943}] $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max [expr {0.5 * 943}] $core_test_out
set_output_delay {*}$core -min 0 $core_test_out

# PCLK: APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2250 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2250 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# PCLK: TEST PORTS
# Chain 7 shifts on pclk.
set_input_delay {*}$apb -max [expr {0.4 * 5000}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max [expr {0.5 * 5000}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# CROSSINGS
# Registers of each clock by name, the synchronizer first stages among them (meta_q, reset_meta_q), and the
# registers that a register of the other clock reaches.
set core_registers {}
foreach cell [all_registers -cells -clock clk] {
    dict set core_registers [get_full_name $cell] $cell
}
set apb_registers {}
foreach cell [all_registers -cells -clock pclk] {
    dict set apb_registers [get_full_name $cell] $cell
}
set core_first [dict values [dict filter $core_registers key *meta_q*]]
set apb_first [dict values [dict filter $apb_registers key *meta_q*]]

set core_held {}
foreach cell [get_fanout -from [all_registers -output_pins -clock pclk] -endpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $core_registers $name] && ![string match *meta_q* $name]} {
        lappend core_held $cell
    }
}
set apb_held {}
foreach cell [get_fanout -from [all_registers -output_pins -clock clk] -endpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $apb_registers $name] && ![string match *meta_q* $name]} {
        lappend apb_held $cell
    }
}

# pclk to clk is asynchronous. Paths into the core's synchronizer first stages, and into core registers that take
# held APB data once a synchronized toggle qualifies it, are bounded by one clk period, and hold does not apply.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [concat $core_first $core_held]
set_false_path -hold -from [get_clocks pclk] -to [concat $core_first $core_held]

# clk to pclk is asynchronous. Paths into the APB synchronizer first stages, and into APB registers that take the
# core's held read data once a synchronized toggle qualifies it, are bounded by one clk period, and hold does not apply.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [concat $apb_first $apb_held]
set_false_path -hold -from [get_clocks clk] -to [concat $apb_first $apb_held]

# RESETS
# rst_n and presetn are asynchronous. Each takes the 40% input share of its own clock, because the timer leaves
# a path from a port without an input delay unconstrained. With scan_mode = 0 the test-mode side of each reset
# select is closed, so a pin reaches only its own synchronizer's first stage, and that path is timed as any input.
set_input_delay {*}$core -max [expr {0.4 * 943}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max [expr {0.4 * 5000}] [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]
