# Net names that a netlist or a SPEF file cannot carry

# Rename the nets that share a cell's name to NAME_net. Verilator refuses such a netlist, and a SPEF
# reader takes the net's nodes for the cell's pins and leaves the net without parasitics (STA-1652).
# The region buffers of scan_en and core_reset_n were once named so. Returns the count renamed.
proc rename_cell_named_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}
