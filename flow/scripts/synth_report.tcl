# Cell counts and timing of a synthesized netlist

source $::env(PLATFORM_DIR)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set design $::env(DESIGN)
set report $::env(REPORT)

# Read the kit, the macros and the netlist with its hierarchy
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
link_design -hier $design

# Sort a cell into its class
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macros
    }
    switch -glob $name {
        DFF* - SDF* - DHL* - DLL* { return flops }
        ICG* { return clock_gates }
        BUF* - HB* - INV* - CKINV* { return buffers }
        TIE* { return ties }
    }
    return logic
}

# Count one module with everything below it
proc count_module {module} {
    set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0 macros 0 area 0.0 slvt 0]
    foreach inst [$module getInsts] {
        set master [$inst getMaster]
        set class [cell_class $master]
        dict incr counts $class
        if {$class ne "macros"} {
            dict incr counts cells
            set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
            dict set counts area [expr {[dict get $counts area] + $size}]
            if {[string match *_SL [$master getName]]} {
                dict incr counts slvt
            }
        }
    }
    foreach child [$module getChildren] {
        set below [count_module [$child getMaster]]
        dict for {key value} $below {
            dict set counts $key [expr {[dict get $counts $key] + $value}]
        }
    }
    return $counts
}

# Write one row, and the rows of the instances below to the given depth
proc write_rows {channel indent name module depth} {
    set counts [count_module $module]
    set label "[string repeat {  } $indent]$name"
    set without [expr {[dict get $counts cells] - [dict get $counts buffers]}]
    puts $channel [format "%-58s %8d %8d %7d %6d %8d %7d %10.1f %4d" $label [dict get $counts cells] $without \
        [dict get $counts logic] [dict get $counts flops] [dict get $counts buffers] [dict get $counts clock_gates] \
        [dict get $counts area] [dict get $counts macros]]
    if {$depth > 0} {
        foreach child [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$module getChildren]] {
            write_rows $channel [expr {$indent + 1}] [string map {\\ {}} [$child getName]] [$child getMaster] [expr {$depth - 1}]
        }
    }
}

set block [ord::get_db_block]
set channel [open $report w]
puts $channel "Cell counts of [lindex $::env(NETLIST) 0]"
puts $channel ""
puts $channel [format "%-58s %8s %8s %7s %6s %8s %7s %10s %4s" instance cells "no buf" logic flops "buf/inv" "ICG" "area um2" "mac"]
write_rows $channel 0 $design [$block getTopModule] $::env(DEPTH)
set totals [count_module [$block getTopModule]]
puts $channel ""
puts $channel [format "SLVT cells: %d of %d (%.1f%%)" [dict get $totals slvt] [dict get $totals cells] \
    [expr {100.0 * [dict get $totals slvt] / max(1, [dict get $totals cells])}]]
close $channel
puts "synth_report: wrote $report"
