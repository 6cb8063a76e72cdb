# ============================================================================
# write_netlist.tcl  Verilog netlist of a placed or routed database
# ============================================================================

read_db $::env(SCAN_DB)

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(antenna|fill|decap)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
