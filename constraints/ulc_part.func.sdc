# ulc_part, functional mode

# Clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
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

# Scan enable. Sign-off holds it low as in mission mode. The flow sets sdc_free_scan_enable to leave it
# free, so that repair also sees the shift paths.
if {[info exists ::sdc_free_scan_enable] && $::sdc_free_scan_enable} {
    set_input_delay 0 -clock core_clk [get_ports scan_en]
    # scan_en changes only between shift and capture, so it is bounded to one core period
    set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_en]
    # No hold check on scan_en, which is static while the clocks run
    set_false_path -hold -from [get_ports scan_en]
} else {
    # Hold scan_en low in mission mode
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load. Timing views are written with sdc_skip_driving_cell set, because the driver would
# otherwise count into every arc of the view.
if {![info exists ::sdc_skip_driving_cell] || !$::sdc_skip_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets. The top registers every partition port in the center channel, on a clock balanced to
# this block's registers, so each side of a port gets 30% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget 300

# Samples, anchors, register bus and reset from the channel
set inputs [get_ports {core_rst_n smp_* anc_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Partial sums and register reads to the channel
set outputs [get_ports {cfg_rvalid cfg_rdata* psum_* scan_out*}]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
