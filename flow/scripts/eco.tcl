# Timing repair on the routed database

source $::env(PLATFORM_DIR)/platform.tcl
source $platform_margins
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
read_db $::env(INPUT)
set block [ord::get_db_block]

# Read the slow corner for setup and both corners for hold
define_corners slow fast
foreach lib [list {*}$platform_libs(slow) {*}$::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [list {*}$platform_libs(fast) {*}$::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
}
source $platform_rc
source $platform_dir/fastroute.tcl
set_dont_use $platform_dont_use

# Extract a routed database in a session of its own and read its wires into both corners. Extraction
# drops the router's patches from the database that it runs in, so it never runs in this one.
proc read_extracted {database name} {
    set script [file join $::env(LEVEL_DIR) $name.tcl]
    set spef [file join $::env(LEVEL_DIR) $name.spef]
    set channel [open $script w]
    puts $channel [list read_db $database]
    puts $channel [list source [file join $::script_dir common_net_names.tcl]]
    puts $channel {rename_cell_named_nets [ord::get_db_block]}
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]]
    puts $channel [list write_spef $spef]
    close $channel
    file delete $spef
    puts "eco: extracting $database"
    exec openroad -threads $::env(THREADS) -no_init -exit -log [file join $::env(LEVEL_DIR) logs $name.log] \
        $script >& /dev/null
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Measure hold with scan_en free, as it is repaired, and setup and slew in mission mode, as sign-off
# times them
proc timing_figures {} {
    set figures [dict create]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set figures hold $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    dict set figures hold_endpoints [sta::endpoint_violation_count min]
    set_case_analysis 0 [get_ports scan_en]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set figures setup $corner [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    }
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures slew_pins [sta::max_slew_violation_count]
    unset_case_analysis [get_ports scan_en]
    return $figures
}

# Give the nets that share a cell's name names of their own, here and in the extraction sessions, so
# that every net's parasitics are read
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir common_net_names.tcl]
puts "eco: renamed [rename_cell_named_nets $block] nets that share a cell's name"

# Time the ports against the built tree on the routed wires, with scan_en free for repair
read_extracted $::env(INPUT) eco_input
set ::sdc_free_scan_enable 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set timing_before [timing_figures]

# Repair the level
if {![dict exists {utila_ulc eco_top.tcl} $level]} {
    utl::error FLW 701 "$level has no timing repair on its routed database"
}
source [file join $script_dir [dict get {utila_ulc eco_top.tcl} $level]]

# Save the database
write_db $::env(OUTPUT)

# Time the repaired wires
read_extracted $::env(OUTPUT) eco_output
set timing_after [timing_figures]

# Write the report
set report [file join $::env(LEVEL_DIR) reports eco.rpt]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Timing repair of the routed $level, extracted parasitics, propagated clock"
puts $channel "Hold with scan_en free, setup and slew with scan_en low (mission mode). Slack in ps.\n"
puts $channel [format "%-34s %12s %12s" "" before after]
foreach {check label} {hold "Hold" setup "Setup"} {
    foreach {corner name} {slow SS fast FF} {
        lassign [dict get $timing_before $check $corner] worst_before total_before
        lassign [dict get $timing_after $check $corner] worst_after total_after
        puts $channel [format "%-34s %12.1f %12.1f" "$label WNS at $name" $worst_before $worst_after]
        puts $channel [format "%-34s %12.1f %12.1f" "$label TNS at $name" $total_before $total_after]
    }
    puts $channel [format "%-34s %12d %12d" "$label violating endpoints" \
        [dict get $timing_before ${check}_endpoints] [dict get $timing_after ${check}_endpoints]]
}
puts $channel [format "%-34s %12d %12d" "Pins over the slew limit" \
    [dict get $timing_before slew_pins] [dict get $timing_after slew_pins]]
puts $channel [format "%-34s %12d %12d" "Router violations" $violations_before $violations_after]
puts $channel ""
puts $channel [format "%-34s %12d" "Cells added" [llength $added]]
puts $channel [format "%-34s %12d" "Cells resized" [llength $resized]]
puts $channel [format "%-34s %12d" "Cells moved by legalization" [llength $moved]]
puts $channel [format "%-34s %12d" "Nets rerouted" [llength $rerouted]]
close $channel
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -violators}
tee -file $report -append -quiet {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1}
set_case_analysis 0 [get_ports scan_en]
tee -file $report -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
unset_case_analysis [get_ports scan_en]
puts [format "eco: hold WNS %.1f ps at SS and %.1f ps at FF, setup WNS %.1f ps at SS in mission mode" \
    [lindex [dict get $timing_after hold slow] 0] [lindex [dict get $timing_after hold fast] 0] \
    [lindex [dict get $timing_after setup slow] 0]]
