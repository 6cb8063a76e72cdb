# ============================================================================
# sta_procs.tcl  Procedures shared by the project's sta checks
# ============================================================================

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# The timer lists every driver without parasitics, among them the open
# outputs of clock load cells and unused input ports. Only a driver whose net
# reaches another pin or a port counts.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    if {$net in {"" NULL}} {
        return 0
    }
    return [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

# Drivers without parasitics as {count loaded partial}: the count of drivers
# with none, those of them that drive a load, and the count of drivers with
# part of their net annotated
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]

    set section ""
    set listed  [dict create full {} partial {}]
    set counts  [dict create]
    foreach line [split $listing \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
            set section [expr {$partial eq "" ? "full" : "partial"}]
            dict set counts $section $count
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend listed $section $name
        } elseif {[string trim $line] ne ""} {
            error "unparsed annotation line: $line"
        }
    }
    if {[dict size $counts] != 2 || [llength [dict get $listed full]] != [dict get $counts full]} {
        error "annotation report not understood"
    }

    set loaded {}
    foreach name [dict get $listed full] {
        if {[has_load $name]} {
            lappend loaded $name
        }
    }
    return [list [dict get $counts full] $loaded [dict get $counts partial]]
}

# Fails the session when more loaded drivers than allowed lack parasitics
proc check_annotation {prefix allowed} {
    lassign [unannotated_drivers] unannotated loaded partial
    puts "$prefix: $::tag: unannotated drivers $unannotated, of them loaded [llength $loaded],\
          partially annotated $partial (allowed $allowed)"
    set missing [expr {[llength $loaded] + $partial}]
    if {$missing > $allowed} {
        fail "$missing loaded nets without parasitics, first [join [lrange $loaded 0 4] {, }]"
    }
}

# Rows of a summary report as {slack start end}. Any warning inside the
# report is passed on to the log.
proc summary_rows {file} {
    set rows {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
            lappend rows [list $slack $start $end]
        } elseif {[regexp {^(Warning|Error)} $line]} {
            puts $line
        } elseif {![regexp {^(Startpoint\s+Endpoint\s+Slack|-+|\s*|No paths found\.)$} $line]} {
            error "unparsed line in $file: $line"
        }
    }
    close $channel
    return $rows
}

# Worst slack, total negative slack and violating endpoints of one check, as
# a list, or empty when no path is timed
proc slack_summary {prefix check side} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e10} {
        fail "no $check path is timed"
        return {}
    }
    set total      [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
    puts [format "%s: %s: %-5s WNS %8s ns  TNS %10s ns  violating endpoints %d" \
        $prefix $::tag $check [ns $worst] [ns $total] $violations]
    return [list $worst $total $violations]
}

# Reports of the worst paths of one check, whose summary rows are printed
# and returned
proc worst_paths {prefix check side paths out} {
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap input_pin} -digits 3 > $out/$check.rpt
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
        -sort_by_slack -format summary -no_line_splits -digits 3 > $out/${check}_worst.rpt
    set rows [lrange [lsort -real -index 0 [summary_rows $out/${check}_worst.rpt]] 0 $paths-1]
    foreach row $rows {
        lassign $row slack start end
        puts [format "%s: %s: %-5s %8s ns  %s -> %s" $prefix $::tag $check $slack $start $end]
    }
    return $rows
}
