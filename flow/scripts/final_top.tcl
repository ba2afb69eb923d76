# Top fill

# Fill every free site with plain filler in both flavours, as the partition does
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Rename the internal nets that carry a port bit's name, such as the chain nets that the scan stage
# named after scan_out. A netlist written from the database prints such a net bare, where it reads as
# the port bit and shorts the port to a second driver.
foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} $name _ plain
    puts "final: renamed net $name, which is not on the port of that name, to ${plain}inner"
    $net rename ${plain}inner
}

# Rename the nets that share a cell's name
source [file join [file dirname [file normalize [info script]]] common_net_names.tcl]
puts "final: renamed [rename_cell_named_nets $block] nets that share a cell's name"

# Stream the partitions from their own GDS
lappend platform_gds [file join $::env(BUILD_DIR) ulc_part final.gds]
