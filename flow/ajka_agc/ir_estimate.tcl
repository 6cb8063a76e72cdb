# ============================================================================
# ir_estimate.tcl  Static IR estimate of the top's grid before routing
# ============================================================================
#
# The flow's own static analysis (OpenROAD's analyze_power_grid, with the
# kit's layer resistances) on the placed top, fed only at the block's supply
# pins, the twelve tap landings. The powers are fixed figures near the
# virus load: each partition draws QUAD_WATTS at its pins, each capture
# SRAM SRAM_WATTS, and CELL_WATTS is shared by the top's cells in
# proportion to their area. It judges a grid before routing; only sign-off
# judges the routed one. Writes IR_OUT_VDD.csv and IR_OUT_VSS.csv and the
# worst drop of each rail by region.

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)

set quad_watts $::env(QUAD_WATTS)
set sram_watts $::env(SRAM_WATTS)
set cell_watts $::env(CELL_WATTS)

set area_total 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name eq "agc_quad"} {
        set_pdnsim_inst_power -inst [$inst getName] -power $quad_watts
    } elseif {$name eq $::env(CAPTURE_SRAM)} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    } elseif {![$master isFiller] && [$master getType] eq "CORE"} {
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set area_total [expr {$area_total + $area}]
        lappend cells [list [$inst getName] $area]
    }
}
if {![llength $cells]} {
    error "ir_estimate: no standard cells in $::env(IR_ODB)"
}
foreach cell $cells {
    lassign $cell name area
    set_pdnsim_inst_power -inst $name -power [expr {$cell_watts * $area / $area_total}]
}
puts "ir_estimate: [llength $cells] cells share $cell_watts W"

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(IR_OUT)_$net.csv
}
