# Placement

source $::env(PLATFORM_DIR)/platform.tcl
source $platform_margins
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
read_db $::env(INPUT)
foreach lib [list {*}$platform_libs(slow) {*}$::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
}
source $platform_rc
source $platform_dir/fastroute.tcl
source [file join [file dirname [file normalize [info script]]] scan_chains.tcl]
set block [ord::get_db_block]

# Leave scan_en free, so that repair also sees the shift paths
set ::sdc_free_scan_enable 1
read_sdc $::env(SDC_FUNC)
set_dont_use $platform_dont_use

# Repair slew, capacitance and fanout. The SDC holds test_mode constant and repair skips a constant
# net, so the case analysis is lifted meanwhile, because that net runs from the west edge to both
# reset synchronizers. The top holds scan_en low as well, from its unit places on. The top's long
# wires get repeaters at most 120 um apart, as the partitions' views have no slew limit at their
# pins: the anchor bus reached them at 3.3 ns (run 64).
proc repair_electrical {} {
    set held [get_ports -quiet test_mode]
    if {$::level eq "utila_ulc"} {
        lappend held [get_ports scan_en]
    }
    if {[llength $held]} {
        unset_case_analysis $held
    }
    estimate_parasitics -placement
    if {$::level eq "utila_ulc"} {
        repair_design -max_wire_length 120
    } else {
        repair_design
    }
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
}

# Insert taps and end caps, cutting rows 2 um around the macros as the floorplan did
tapcell -distance 25 -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
    -halo_width_x 2.0 -halo_width_y 2.0
global_connect

# Buffer every port, test_mode included, which buffer_ports skips while it is held constant
buffer_ports -inputs -outputs
set held [get_ports -quiet test_mode]
if {[llength $held]} {
    unset_case_analysis $held
    set port_net [get_nets [[[$block findBTerm test_mode] getNet] getName]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -net $port_net \
        -buffer_name test_mode_buffer -net_name test_mode_buffered
    set_case_analysis 0 $held
}

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density 0.60

# Bring the top's sample stages under their columns
if {$level eq "utila_ulc"} {
    source [file join [file dirname [file normalize [info script]]] place_top.tcl]
}

# Give every tie load its own tie cell beside it
foreach tie [list $platform_tie_low $platform_tie_high] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# Stitch the scan chains again in placement order
set chains [switch $level {
    ulc_part { scan_stitch_part $block }
    utila_ulc { scan_stitch_top $block }
}]
scan_write_chains $block $level $chains [file join $::env(LEVEL_DIR) scan_chains.txt]

# Keep repair off the top's sample wires from here on. The clock tree stage keeps them as well.
if {$level eq "utila_ulc"} {
    set_dont_touch $sample_wires
}

# Repair, then setup to the placement margin
repair_electrical
repair_timing -setup -setup_margin $setup_margin(place) -skip_last_gasp

# Legalize, then mend the nets that legalization stretched in the crowded channels. A repair buffer
# can land over the middle of a top partition, up to 100 um from the nearest row, so legalization
# may move a cell that far.
set legal_reach 120
detailed_placement -max_displacement $legal_reach
repair_electrical
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_placement -verbose
global_connect

# Save the placed database
write_db $::env(OUTPUT)

# Report timing at the slow corner
estimate_parasitics -placement
set report [file join $::env(LEVEL_DIR) reports place.rpt]
file mkdir [file dirname $report]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set channel [open $report w]
puts $channel "Placement of $level, slow corner, placement parasitics"
puts $channel [format "WNS %.1f ps, TNS %.1f ps, WNS less the %d ps placement margin %.1f ps" \
    $worst $total $setup_margin(place) [expr {$worst - $setup_margin(place)}]]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
}
puts $channel [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
close $channel
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
puts [format "place: WNS %.1f ps, TNS %.1f ps, less the margin %.1f ps" $worst $total [expr {$worst - $setup_margin(place)}]]

# Save a picture of the placed cells and macros, without the power grid. The image is drawn without a
# display, which Qt allows only on its offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $::env(LEVEL_DIR) place.png]
