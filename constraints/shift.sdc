# CLOCKS
# Scan shift runs both clocks at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# MODE
# Shift mode selects the scan inputs of every flop and lets the reset pins bypass the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# CLK PORTS
# Every port gets 40% of its clock's period in and 50% out. Chains 0 to 6 shift on clk.
set core [at_mean_arrival clk]
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast verdict_ready rst_n scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {s_axis_tready verdict_data[*] verdict_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * 10000}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.5 * 10000}] $core_out
set_output_delay {*}$core -min 0 $core_out

# PCLK PORTS
# Chain 7 shifts on pclk.
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn scan_in[7]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max [expr {0.4 * 10000}] $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max [expr {0.5 * 10000}] $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# CROSSINGS
# The clocks stay asynchronous in shift, and the crossings keep the bounds of the functional mode.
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
# held APB data once a synchronized toggle qualifies it, are bounded by one shift period, and hold does not apply.
# The reset inputs reach the far domain's synchronizers directly in this mode, after their 40% input share, so a
# bound of one functional clk period would be shorter than their input delay.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [concat $core_first $core_held]
set_false_path -hold -from [get_clocks pclk] -to [concat $core_first $core_held]

# clk to pclk is asynchronous, bounded in the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [concat $apb_first $apb_held]
set_false_path -hold -from [get_clocks clk] -to [concat $apb_first $apb_held]
