# Partition floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Measure the netlist's cell and macro area, and what the scan swap will add
set cell_area 0.0
set scan_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]
            && ![string match *sync_stage* [$inst getName]]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $macros] != 4} {
    utl::error FLW 101 "ulc_part holds [llength $macros] macros, expected 4"
}

# Size a square core at 54% utilization. Taps, port buffers and placement repair add 3 to 6% to the
# cell area after the scan swap, the more the further timing is missed, and the clock tree and hold
# buffers about one point of utilization later, so 5% is reserved here.
set utilization 0.54
set buffer_allowance 0.05
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $buffer_allowance) + $macro_area}]
set row_height 0.270
set site_width 0.054
set side [expr {ceil(sqrt($planned_area / $utilization) / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, scan swap %.1f um2, macros %.1f um2, planned %.1f um2" \
    $cell_area $scan_area $macro_area $planned_area]
puts [format "floorplan: core %.3f x %.3f um at %.0f%%" $side $side [expr {100 * $utilization}]]

# Leave eight rows between core and die on the south and west sides, and at least that on the north
# and east. At 2.16 um the core's south edge lies on both the row grid and the M4 track grid, so the
# macros, whose pins go on M4 tracks, stand exactly on it. The die is a whole number of M5 tracks, so
# that the top can place every copy, mirrored or not, with its pins on the top's own tracks.
set margin [expr {8 * $row_height}]
set track_pitch 0.048
set die [expr {ceil(($side + 2 * $margin) / $track_pitch) * $track_pitch}]
initialize_floorplan -site $platform_site -die_area [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $platform_tracks

# Order the macros by instance name, which carries the port number
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]

# Place the macros along the south edge as two mirrored pairs. The pins are on the LEF's left edge,
# so MY faces them east and R0 west. Macros 1 and 2 stand back to back in the middle, and macros 0
# and 3 are flush with the west and east core edges, so that no short rows are left beside them.
set column [expr {floor(($side - 4 * $macro_width) / 2 / $site_width) * $site_width}]
set macro_x [list \
    $margin \
    [expr {$margin + $macro_width + $column}] \
    [expr {$margin + 2 * $macro_width + $column}] \
    [expr {$margin + $side - $macro_width}]]
set macro_orient {MY R0 MY R0}
foreach inst $macros x $macro_x orient $macro_orient {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orient
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "floorplan: logic columns %.3f um wide" $column]

# Keep cells 2 um off the macros, so that their M4 pins stay reachable
set macro_halo 2.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put every pin on the north edge, which faces the top's center channel, on M5. The clock pin sits at
# its middle, the sample bus west of it and the partial sums east of it, with the anchor bus and the
# register bus further out.
set pin_layer M5
set edge_y $die
set middle [expr {$die / 2}]
set track [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_x [$track getGridX]
set clock_x [lindex $track_x [lsearch -sorted -integer -bisect $track_x [expr {round($middle * $dbu)}]]]
place_pin -pin_name core_clk -layer $pin_layer -location [list [expr {double($clock_x) / $dbu}] $edge_y] \
    -pin_size {0.024 0.240} -force_to_die_boundary

# Name the pins of one group, controls first and then each bus from bit 0 up
proc group_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set bus {}
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            if {$name ni $names} {
                lappend bus $name
            }
        }
        lappend names {*}[lsort -dictionary $bus]
    }
    return $names
}
set west_groups [list \
    [group_pins {anc_valid anc_first anc_last anc_port* anc_index* anc_data*}] \
    [group_pins {smp_valid smp_first smp_symbol* smp_data*}]]
set east_groups [list \
    [group_pins {core_rst_n scan_en}] \
    [group_pins {psum_valid psum_first psum_symbol* psum_layer* psum_i* psum_q*}] \
    [group_pins {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}] \
    [group_pins {scan_in* scan_out*}]]

# Share each half of the edge among its groups by pin count
proc constrain_groups {groups start end} {
    set total 0
    foreach group $groups {
        incr total [llength $group]
    }
    set x $start
    foreach group $groups {
        set width [expr {($end - $start) * [llength $group] / $total}]
        set_io_pin_constraint -region [format "top:%.3f-%.3f" $x [expr {$x + $width}]] -pin_names $group -group -order
        set x [expr {$x + $width}]
    }
    return $total
}
set gap 0.5
set west_pins [constrain_groups $west_groups $margin [expr {$middle - $gap}]]
set east_pins [constrain_groups $east_groups [expr {$middle + $gap}] [expr {$die - $margin}]]

# Spread the pins as far as the fuller half allows, since a grouped bus is otherwise packed at two tracks
set pin_pitch [expr {double([lindex [$track getGridX] 1] - [lindex [$track getGridX] 0]) / $dbu}]
set pin_spacing [expr {max(2, int(($middle - $gap - $margin) / max($west_pins, $east_pins) / $pin_pitch))}]
puts "floorplan: pins $pin_spacing $pin_layer tracks apart"
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks
