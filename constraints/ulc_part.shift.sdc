# ulc_part, scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The anchor SRAM has a typical view only, so it takes 10% each way in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Shift with scan_en high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Port drive and load. Timing views are written with sdc_skip_driving_cell set, because the driver would
# otherwise count into every arc of the view.
if {![info exists ::sdc_skip_driving_cell] || !$::sdc_skip_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, 30% of the period on each side as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget 3000

# Chain inputs, and the functional inputs that stay static during shift
set inputs [get_ports {core_rst_n smp_* anc_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Chain outputs, and the functional outputs
set outputs [get_ports {cfg_rvalid cfg_rdata* psum_* scan_out*}]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
