# utila_ulc, functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fh_clk -period 2560 [get_ports fh_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 80 [get_clocks fh_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fh_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Keep the reset synchronizers in the path, as in mission mode
set_case_analysis 0 [get_ports test_mode]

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

# The partitions' timing views time scan_in like a data pin, so the flow leaves setup into scan_in
# out wherever it reads the views. Read flat, as sign-off reads it, scan_in reaches only the scan
# inputs of the partitions' first flip-flops, which the scan mux does not select with scan_en low,
# and sign-off times those paths in shift mode at 10 ns.
if {[llength [get_lib_cells -quiet */ulc_part]]} {
    set_false_path -setup -to [get_pins u_part*/scan_in*]
}

# Port drive and load. Timing views are written with sdc_skip_driving_cell set, because the driver would
# otherwise count into every arc of the view.
if {![info exists ::sdc_skip_driving_cell] || !$::sdc_skip_driving_cell} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fh_outside [at_mean_arrival fh_clk]

# Samples from the uplink FFT, south edge
set samples [get_ports {smp_valid smp_first smp_symbol* smp_data*}]
set_input_delay {*}$core_outside -max 400 $samples
set_input_delay {*}$core_outside -min 0 $samples

# Fronthaul, east edge
set fronthaul_inputs [get_ports {fhi_valid fhi_last fhi_data* fho_ready}]
set_input_delay {*}$fh_outside -max 1280 $fronthaul_inputs
set_input_delay {*}$fh_outside -min 0 $fronthaul_inputs
set fronthaul_outputs [get_ports {fhi_ready fho_valid fho_last fho_data*}]
set_output_delay {*}$fh_outside -max 1280 $fronthaul_outputs
set_output_delay {*}$fh_outside -min 0 $fronthaul_outputs

# Scan ports, west edge, 40% of the period of each chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fh_outside -max 1024 [get_ports {scan_in[8]}]
set_input_delay {*}$fh_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fh_outside -max 1024 [get_ports {scan_out[8]}]
set_output_delay {*}$fh_outside -min 0 [get_ports {scan_out[8]}]

# Resets are asynchronous and reach only the first stage of their ulc_reset_sync in this mode. Their
# input delay only anchors the port, at the clock's ideal edge. Taken from the mean arrival, the
# launch would carry the tree's latency (828.3 ps in run 63) while the bound below ignores it at
# the capture end, which leaves the wire from the pin 172 ps of the period.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fh_clk [get_ports fh_rst_n]
# Bound each reset to one core period, as for any asynchronous input
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n fh_rst_n}]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports {core_rst_n fh_rst_n}]

# Crossings between the asynchronous core_clk and fh_clk. Each is bounded to the shorter period with
# latency ignored, and has no hold check.
set crossing_bound 1000
set synchronizers [get_cells -hierarchical *sync_stage1*]
set rx_words [get_cells -hierarchical *u_fh_rx*storage*]
set tx_words [get_cells -hierarchical *u_fh_tx*storage*]
foreach {name cells} [list synchronizer $synchronizers "rx FIFO storage" $rx_words "tx FIFO storage" $tx_words] {
    if {![llength $cells]} {
        error "utila_ulc.func.sdc: no $name registers match"
    }
}

# Gray pointers and reset states from fh_clk enter the first stage of a core_clk ulc_sync
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fh_clk] -to $synchronizers
# No hold check into a synchronizer, since the launching clock is asynchronous
set_false_path -hold -from [get_clocks fh_clk] -to $synchronizers

# Gray pointers and reset states from core_clk enter the first stage of an fh_clk ulc_sync
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $synchronizers
# No hold check into a synchronizer, since the launching clock is asynchronous
set_false_path -hold -from [get_clocks core_clk] -to $synchronizers

# Receive FIFO words are read in core_clk only after their write pointer has passed the synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $rx_words -to [get_clocks core_clk]
# No hold check on receive FIFO words, which are stable for two core_clk cycles before they are read
set_false_path -hold -from $rx_words -to [get_clocks core_clk]

# Transmit FIFO words are read in fh_clk only after their write pointer has passed the synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $tx_words -to [get_clocks fh_clk]
# No hold check on transmit FIFO words, which are stable for two fh_clk cycles before they are read
set_false_path -hold -from $tx_words -to [get_clocks fh_clk]
