# Timing of a synthesized netlist at the slow corner, before placement

source $::env(PLATFORM_DIR)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set design $::env(DESIGN)

# Read the kit, the macros and the netlist
read_lef $platform_tech_lef
foreach lef [list {*}$platform_cell_lefs {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [list {*}$platform_libs(slow) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach netlist $::env(NETLIST) {
    read_verilog $netlist
}
link_design $design

# Constraints of the mode, ideal clocks and no wires yet
read_sdc $::env(SDC)
source $platform_rc

# Check the constraints, then report the worst paths
puts "Timing of [lindex $::env(NETLIST) 0] with $::env(SDC), slow corner, no wires"
check_setup -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Repair as the floorplan stage does, still without wires, and report again
puts "\nAfter repair_design and repair_timing, without wires"
set_dont_use $platform_dont_use
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 20

# Count the cells that repair moved to SLVT
set slvt 0
set cells 0
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
}
puts [format "SLVT cells after repair: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
