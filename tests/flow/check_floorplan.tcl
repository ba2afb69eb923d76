# Floorplan and scan check

set failures 0
set passes 0

# Print one figure and count it
proc figure {name value ok {target ""}} {
    global failures passes
    set verdict [expr {$ok ? "ok" : "FAIL"}]
    puts [format "check_floorplan: %-34s %-40s %s%s" $name $value $verdict [expr {$target eq "" ? "" : "  (target $target)"}]]
    if {$ok} {
        incr passes
    } else {
        incr failures
    }
}

# Print the totals and exit with the verdict
proc finish {} {
    global failures passes
    puts "$passes passed, $failures failed"
    exit [expr {$failures > 0}]
}

# Read the placed database and the chain record that the environment names, with the platform and the
# routing layer setting that the flow gave the level
foreach name {LEVEL CHECK_DB SCAN_CHAINS PLATFORM_DIR MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        figure setting_$name missing 0
        finish
    }
}
set level $::env(LEVEL)
if {$level ni {ulc_part utila_ulc}} {
    figure level $level 0 "ulc_part or utila_ulc"
    finish
}
if {![file exists $::env(CHECK_DB)]} {
    figure database "$::env(CHECK_DB) missing" 0
    finish
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Targets of each level. The partition's floorplan is sized at 54% with 5% of the cell area kept for the
# clock tree and hold buffers, so a placed partition without them sits up to 3 points below 54%.
set targets [dict create \
    ulc_part [dict create routing_top M6 supply_top M6 utilization {51.0 57.0} chains {0 core_clk 1 core_clk}] \
    utila_ulc [dict create routing_top M7 supply_top M9 utilization {} \
        chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 fh_clk}]]
set target [dict get $targets $level]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
figure die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] 1
figure core_um [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]] 1

# Utilization of the core by cells, taps and macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
figure unplaced_instances $unplaced [expr {$unplaced == 0}] 0
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set limits [dict get $target utilization]
if {[llength $limits]} {
    lassign $limits low high
    figure utilization_pct [format "%.1f" $utilization] [expr {$utilization >= $low && $utilization <= $high}] "$low to $high"
} else {
    figure utilization_pct [format "%.1f" $utilization] 1
}

# Rows: none shorter than 14 um in the partition, and a tap in every row at both levels
set shortest ""
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [um [$box dx]]
    if {$shortest eq "" || $length < $shortest} {
        set shortest $length
    }
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}
if {$level eq "ulc_part"} {
    figure shortest_row_um [format "%.3f" $shortest] [expr {$shortest >= 14.0}] ">= 14"
} else {
    figure shortest_row_um [format "%.3f" $shortest] 1
}
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
        continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
        lassign $row low high name
        if {[$box xMin] >= $low && [$box xMax] <= $high} {
            dict set tapped $name 1
        }
    }
}
set untapped [expr {[llength [$block getRows]] - [dict size $tapped]}]
figure rows_without_tap $untapped [expr {$untapped == 0}] 0

# Macros and their keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    figure "grid [[$inst getMaster] getName]" [format "(%.3f, %.3f) %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]] $on_grid
}

# Closest approach of a standard cell to a macro
set halo 2.0
set closest ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [expr {max(0, max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax]))}]
        set distance [um [expr {max($dx, $dy)}]]
        if {$closest eq "" || $distance < $closest} {
            set closest $distance
        }
    }
}
if {[llength $macros] && $closest ne ""} {
    figure macro_keepout_um [format "%.3f" $closest] [expr {$closest >= $halo - 0.001}] ">= $halo"
}

# Partition macros: two mirrored pairs along the south core edge
if {$level eq "ulc_part"} {
    figure macro_count [llength $macros] [expr {[llength $macros] == 4}] 4
    if {[llength $macros] == 4} {
        set orients [lmap inst $macros { $inst getOrient }]
        figure macro_orientation $orients [expr {$orients eq {MY R0 MY R0}}] "MY R0 MY R0"
        set boxes [lmap inst $macros { $inst getBBox }]
        set south [lmap box $boxes { expr {[$box yMin] == [$core yMin]} }]
        figure macro_on_south_edge $south [expr {$south eq {1 1 1 1}}] "1 1 1 1"
        lassign $boxes box0 box1 box2 box3
        set west [um [expr {[$box0 xMin] - [$core xMin]}]]
        set east [um [expr {[$core xMax] - [$box3 xMax]}]]
        set back [um [expr {[$box2 xMin] - [$box1 xMax]}]]
        figure macro_gaps_west_back_east_um [format "%.3f %.3f %.3f" $west $back $east] \
            [expr {$west == 0 && $east == 0 && $back == 0}] "0 0 0"
        set columns [format "%.3f %.3f" [um [expr {[$box1 xMin] - [$box0 xMax]}]] [um [expr {[$box3 xMin] - [$box2 xMax]}]]]
        figure logic_columns_um $columns [expr {[lindex $columns 0] >= 14 && [lindex $columns 1] >= 14}] ">= 14"

        # The M4 signal pins must sit on M4 tracks
        set track [$block findTrackGrid [$tech findLayer M4]]
        set track_y [$track getGridY]
        set off_track 0
        foreach inst $macros {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set box [$iterm getBBox]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[lsearch -sorted -integer $track_y $centre] < 0} {
                    incr off_track
                }
            }
        }
        figure macro_pins_off_m4_track $off_track [expr {$off_track == 0}] 0
    }
}

# Pins
proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
set unplaced_pins {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $block [$bterm getName]]
    if {$box eq ""} {
        lappend unplaced_pins [$bterm getName]
        continue
    }
    dict incr pin_layers [[$box getTechLayer] getName]
}
figure unplaced_pins [llength $unplaced_pins] [expr {![llength $unplaced_pins]}] 0

# Side of the die a pin lies on
proc pin_side {die box} {
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

# Span of a group of pins along the edge, in um
proc pin_span {block patterns} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set box [pin_box $block $name]
        if {$box eq ""} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set low [expr {$low eq "" ? $x : min($low, $x)}]
        set high [expr {$high eq "" ? $x : max($high, $x)}]
    }
    return [list $low $high]
}

if {$level eq "ulc_part"} {
    set sides {}
    foreach bterm [$block getBTerms] {
        set box [pin_box $block [$bterm getName]]
        if {$box ne "" && [$bterm getSigType] ni {POWER GROUND}} {
            dict incr sides [pin_side $die $box]
        }
    }
    figure pin_sides $sides [expr {[dict keys $sides] eq "north"}] "north only"
    figure pin_layers $pin_layers [expr {[dict keys $pin_layers] eq "M5"}] "M5 only"
    set clock [pin_box $block core_clk]
    set clock_x [expr {([$clock xMin] + [$clock xMax]) / 2.0 / $dbu}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    figure clock_pin_x_um [format "%.3f (middle %.3f)" $clock_x $middle] [expr {abs($clock_x - $middle) <= 0.5}] "middle +/- 0.5"

    # Groups west to east: anchors, samples, clock, partial sums, register bus
    set groups {anc {anc_*} smp {smp_*} clock {core_clk} psum {psum_*} cfg {cfg_*}}
    set spans {}
    set previous ""
    set ordered 1
    foreach {group patterns} $groups {
        lassign [pin_span $block $patterns] low high
        lappend spans [format "%s %.1f-%.1f" $group $low $high]
        if {$previous ne "" && $low <= $previous} {
            set ordered 0
        }
        set previous $high
    }
    figure pin_groups_west_to_east [join $spans ", "] $ordered "anc smp clock psum cfg"
}

# Top: partitions in two rows, the north row mirrored, with 12 um channels and the outline at 2:1
if {$level eq "utila_ulc"} {
    set parts {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "ulc_part"} {
            lappend parts $inst
        }
    }
    figure partition_count [llength $parts] [expr {[llength $parts] == 8}] 8
    set ratio [expr {double([$die dx]) / [$die dy]}]
    figure die_aspect [format "%.3f" $ratio] [expr {abs($ratio - 2.0) <= 0.01}] "2.000 +/- 0.01"
    if {[llength $parts] == 8} {
        set orients [lmap inst $parts { $inst getOrient }]
        figure partition_orientation $orients [expr {$orients eq {R0 R0 R0 R0 MX MX MX MX}}] "R0 x4, MX x4"
        set boxes [lmap inst $parts { $inst getBBox }]
        set gaps {}
        for {set i 0} {$i < 3} {incr i} {
            foreach row {0 4} {
                lappend gaps [um [expr {[[lindex $boxes [expr {$row + $i + 1}]] xMin] - [[lindex $boxes [expr {$row + $i}]] xMax]}]]
            }
        }
        set column_gaps [lmap gap $gaps { format %.3f $gap }]
        set within [join [lmap gap $gaps { expr {abs($gap - 12.0) <= 0.05} }] ""]
        figure channels_between_columns_um $column_gaps [expr {$within eq "111111"}] "12"
        set center [um [expr {[[lindex $boxes 4] yMin] - [[lindex $boxes 0] yMax]}]]
        figure center_channel_um [format "%.3f" $center] [expr {abs($center - 12.0) <= 0.05}] 12
        set aligned 1
        for {set i 0} {$i < 4} {incr i} {
            if {[[lindex $boxes $i] xMin] != [[lindex $boxes [expr {$i + 4}]] xMin]} {
                set aligned 0
            }
        }
        figure columns_aligned $aligned [expr {$aligned == 1}] 1
        set west [um [expr {[[lindex $boxes 0] xMin] - [$die xMin]}]]
        set south [um [expr {[[lindex $boxes 0] yMin] - [$die yMin]}]]
        set north [um [expr {[$die yMax] - [[lindex $boxes 4] yMax]}]]
        set east [um [expr {[$die xMax] - [[lindex $boxes 3] xMax]}]]
        figure margins_west_south_north_um [format "%.3f %.3f %.3f" $west $south $north] \
            [expr {abs($west - 12) <= 0.05 && abs($south - 16) <= 0.05 && abs($north - 16) <= 0.05}] "12 16 16"
        figure east_strip_um [format "%.3f" $east] [expr {$east >= 30.0}] "about 40"

        # Every partition pin on one of the top's M5 tracks
        set track_x [[$block findTrackGrid [$tech findLayer M5]] getGridX]
        set off_track 0
        foreach inst $parts {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set box [$iterm getBBox]
                if {[lsearch -sorted -integer $track_x [expr {([$box xMin] + [$box xMax]) / 2}]] < 0} {
                    incr off_track
                }
            }
        }
        figure partition_pins_off_m5_track $off_track [expr {$off_track == 0}] 0
    }

    # Pin sides
    set expected_sides {core_clk south smp_* south fhi_* east fho_* east fh_clk east fh_rst_n east
        core_rst_n west scan_* west test_mode west}
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [pin_box $block $name]
        if {$box eq "" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach {pattern side} $expected_sides {
            if {[string match $pattern $name]} {
                if {[pin_side $die $box] ne $side} {
                    lappend wrong $name
                }
                break
            }
        }
    }
    figure pins_on_wrong_side [llength $wrong] [expr {![llength $wrong]}] 0
    set clock [pin_box $block core_clk]
    set clock_x [um [$clock xMin]]
    figure clock_pin_x_um [format "%.3f" $clock_x] [expr {$clock_x < 12.0}] "in the 12 um west margin"
    set misplaced 0
    if {[llength $parts] == 8} {
        for {set bit 0} {$bit < 1024} {incr bit} {
            set box [pin_box $block "smp_data\[$bit\]"]
            set column [expr {($bit / 128) % 4}]
            set part [lindex $parts $column]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < [[$part getBBox] xMin] || $x > [[$part getBBox] xMax]} {
                incr misplaced
            }
        }
    }
    figure sample_bits_outside_column $misplaced [expr {$misplaced == 0}] 0
}

# Trace a net forward through buffers to the pins and ports it reaches
proc reach {net} {
    set iterms {}
    set bterms {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend bterms [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend iterms $iterm
            }
        }
    }
    return [list $iterms $bterms]
}

# Trace a pin back through buffers, inverters and clock gates to the port that drives it
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                switch -glob [[$inst getMaster] getName] {
                    ICG* { set next [$inst findITerm CLK] }
                    BUF* - HB* - INV* - CKINV* { set next [$inst findITerm A] }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Scan registers and enables
set registers {}
set bad_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        if {![string match *sync_stage* [$inst getName]]} {
            dict set registers [$inst getName] 0
        }
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
            incr bad_enable
        }
    } elseif {[string match ICG* $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
        incr bad_enable
    } elseif {$master eq "ulc_part" && [source_port [$inst findITerm scan_en]] ne "scan_en"} {
        incr bad_enable
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match *sync_stage* [$inst getName]]} {
        incr plain
    }
}
figure scan_registers [dict size $registers] [expr {[dict size $registers] > 0}]
figure non_scan_registers $plain [expr {$plain == 0}] "0 outside synchronizers"
figure enables_not_on_scan_en $bad_enable [expr {$bad_enable == 0}] 0

# Read a chain record into register counts and inversions by chain
proc read_record {path} {
    set recorded {}
    if {[file exists $path]} {
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[regexp {^(\d+) (\S+) (\S+) (\S+) (\d+) ([01])$} $line -> index clock scan_in scan_out count inverting]} {
                dict set recorded $index [list $count $inverting]
            }
        }
        close $channel
    }
    return $recorded
}
set recorded [read_record $::env(SCAN_CHAINS)]
figure scan_chain_record "[dict size $recorded] chains in [file tail $::env(SCAN_CHAINS)]" \
    [expr {[dict size $recorded] == [dict size [dict get $target chains]]}] [dict size [dict get $target chains]]

# A top chain passes through a partition's chain as recorded by the partition's own run
set inner {}
if {$level eq "utila_ulc"} {
    set inner_path [file join [file dirname [file dirname $::env(SCAN_CHAINS)]] ulc_part scan_chains.txt]
    if {[info exists ::env(PARTITION_SCAN_CHAINS)]} {
        set inner_path $::env(PARTITION_SCAN_CHAINS)
    }
    set inner [read_record $inner_path]
    figure partition_chain_record "[dict size $inner] chains in $inner_path" [expr {[dict size $inner] == 2}] 2
}

# Follow each chain from scan_in to scan_out. Every SDFH inverts, since it has QN only.
dict for {index clock} [dict get $target chains] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set inverting 0
    set clocks {}
    set ending ""
    set problem ""
    set last ""
    while {$net ne "NULL" && $problem eq ""} {
        lassign [reach $net] iterms bterms
        set next {}
        foreach iterm $iterms {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([[[$iterm getInst] getMaster] getName] eq "ulc_part" && [string match scan_in* $pin])} {
                lappend next $iterm
            }
        }
        if {"scan_out\[$index\]" in $bterms} {
            set ending "scan_out\[$index\]"
            if {[llength $next]} {
                set problem "forks at the output"
            }
            break
        }
        if {[llength $next] != 1} {
            set problem "reaches [llength $next] scan inputs after $count registers"
            break
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq "ulc_part"} {
            regexp {scan_in\[(\d+)\]} [[$iterm getMTerm] getName] -> inner_index
            if {![dict exists $inner $inner_index]} {
                set problem "enters $name chain $inner_index, which has no record"
                break
            }
            lassign [dict get $inner $inner_index] inner_count inner_inverting
            incr count $inner_count
            set inverting [expr {$inverting ^ $inner_inverting}]
            set last "$name chain $inner_index"
            set net [[$inst findITerm "scan_out\[$inner_index\]"] getNet]
            continue
        }
        if {![dict exists $registers $name]} {
            set problem "passes $name, which is not a chain register"
            break
        }
        if {[dict get $registers $name]} {
            set problem "passes $name twice"
            break
        }
        dict set registers $name 1
        dict set clocks [source_port [$inst findITerm CLK]] 1
        incr count
        set inverting [expr {!$inverting}]
        set last $name
        set net [[$inst findITerm QN] getNet]
    }
    if {$ending eq "" && $problem eq ""} {
        set problem "ends after $count registers without reaching scan_out\[$index\]"
    }
    figure "scan_chain_$index" [expr {$problem eq "" ? "$count registers" : $problem}] [expr {$problem eq ""}]
    figure "scan_chain_${index}_clock" [dict keys $clocks] [expr {[dict keys $clocks] eq $clock}] $clock
    figure "scan_chain_${index}_last" [expr {$last eq "" ? "none" : $last}] [expr {![string match *sync_stage1* $last]}] \
        "no synchronizer first stage"
    if {[dict exists $recorded $index]} {
        lassign [dict get $recorded $index] record_count record_inverting
        set ok [expr {$record_count == $count && $record_inverting == $inverting}]
        figure "scan_chain_${index}_record" "$record_count registers, inverting $record_inverting" $ok \
            "$count traced, inverting $inverting"
    }
}
set unchained 0
dict for {name used} $registers {
    if {!$used} {
        incr unchained
    }
}
figure registers_outside_chains $unchained [expr {$unchained == 0}] 0

# Routing layers: the flow's setting and every shape in the database
source [file join $::env(PLATFORM_DIR) fastroute.tcl]
set routing_top [dict get $target routing_top]
set setting "M[$block getMinRoutingLayer]-M[$block getMaxRoutingLayer]"
figure routing_layers_setting $setting [expr {$setting eq "M2-$routing_top"}] "M2-$routing_top"
set top_number [[$tech findLayer $routing_top] getRoutingLevel]
set supply_number [[$tech findLayer [dict get $target supply_top]] getRoutingLevel]
set highest_signal 0
set highest_supply 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set layers {}
    if {$supply} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lappend layers [$box getTechLayer]
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                lappend layers [$shape getTechLayer]
            }
        }
    }
    foreach layer $layers {
        if {$layer eq "NULL"} {
            continue
        }
        set number [$layer getRoutingLevel]
        if {$supply} {
            set highest_supply [expr {max($highest_supply, $number)}]
        } else {
            set highest_signal [expr {max($highest_signal, $number)}]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set highest_supply [expr {max($highest_supply, $number)}]
            } else {
                set highest_signal [expr {max($highest_signal, $number)}]
            }
        }
    }
}
figure highest_signal_layer M$highest_signal [expr {$highest_signal <= $top_number}] "M$top_number or below"
figure highest_supply_layer M$highest_supply [expr {$highest_supply <= $supply_number}] "M$supply_number or below"

finish
