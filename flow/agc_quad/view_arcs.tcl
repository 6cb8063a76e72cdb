# ============================================================================
# view_arcs.tcl  Derated input setup and hold of agc_quad views
# ============================================================================

set build  $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views  $build/views

# ----------------------------------------------------------------------------
# Design, as the view session loads it
# ----------------------------------------------------------------------------

foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $build/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Same driving cells as the view session, which keeps the SDC's cell off
# clk_core.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "clk_core"} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

read_spef $build/6_final.spef
set ::clock_tree_built 1

# The port budgets are left out. The model takes no port delay, and the
# budgets' input delays carry a reference pin, which the sign-off helper
# never lets a later set_input_delay replace.
rename source tcl_source
proc source {args} {
    if {[file tail [lindex $args end]] eq "agc_quad_budgets.sdc"} {
        return
    }
    uplevel 1 [list tcl_source {*}$args]
}
read_sdc constraints/agc_quad_func.sdc
rename source {}
rename tcl_source source
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Model conditions, derates kept
# ----------------------------------------------------------------------------

# write_timing_model moves the derates aside while it builds the model. They
# stay in force here, and everything else matches the model: no output load,
# no uncertainty, every input launched at the edge of clk_core.
set_load 0 [all_outputs]
set_clock_uncertainty -setup 0 [get_clocks clk_core]
set_clock_uncertainty -hold  0 [get_clocks clk_core]

set clock_ports [lmap pin [get_property [get_clocks clk_core] sources] {get_full_name $pin}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set_input_delay 0 -clock clk_core $inputs

# ----------------------------------------------------------------------------
# Setup and hold from every input, two clock edges
# ----------------------------------------------------------------------------

# The top must deliver an edge no slower than this at u_quad*/clk_core
# (QUAD_CLOCK_SLEW, held by check-quad-clock-slew). Its tree gave at most
# 0.21, 0.27 and 0.38 ns there in R10 (fast, typ, slow).
set clock_slew [dict get $::env(QUAD_CLOCK_SLEW) $corner]

# Each margin is the one write_timing_model takes, counted from the input:
# setup = data - clock + setup time, hold = clock - data + hold time. The
# worse of the ideal and the slow edge is kept, so hold mostly comes from
# the slow edge and setup from the ideal one.
set margins {}
foreach slew [list 0 $clock_slew] {
    set start [clock seconds]
    set_input_transition $slew [get_ports $clock_ports]
    foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set ends [find_timing_paths -path_delay min_max -${edge}_from $port \
                          -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end target_clk] eq "NULL"} {
                    continue
                }
                set clock  [sta::time_sta_ui [$end target_clk_delay]]
                set data   [sta::time_sta_ui [$end data_arrival_time]]
                set check  [sta::time_sta_ui [$end margin]]
                if {[$end min_max] eq "max"} {
                    set key [list $name setup $edge]
                    set value [expr {$data - $clock + $check}]
                } else {
                    set key [list $name hold $edge]
                    set value [expr {$clock - $data + $check}]
                }
                if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
                    dict set margins $key $value
                }
            }
        }
    }
    puts "arcs: $corner clk_core slew $slew ns, [dict size $margins] arcs, [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------------
# Margins for the rewriter
# ----------------------------------------------------------------------------

set file [open $views/agc_quad_${corner}_arcs.txt w]
puts $file "clock $clock_ports $clock_slew"
dict for {key value} $margins {
    puts $file [format "%s %.5f" [join $key] $value]
}
close $file
puts "arcs: $corner [dict size $margins] margins in $views/agc_quad_${corner}_arcs.txt"
