# ============================================================================
# check_constraints.tcl  Constraint and supply checks of the placed agc_quad
# ============================================================================

set build $::env(BUILD_DIR)
set mode  $::env(MODE)

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $build/3_place.odb
read_sdc constraints/agc_quad_$mode.sdc

set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
    -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
    puts $findings
    incr failures
}
puts "check: $mode: check_setup [expr {$findings eq "" ? "clean" : "has findings"}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "check: $mode: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open_pins
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "check: $mode: [format %d $open_pins] supply pins unconnected"
if {$open_pins} {
    incr failures
}

if {$failures} {
    error "check: $mode: $failures checks failed"
}
