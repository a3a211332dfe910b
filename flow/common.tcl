# ----------------------------------------------------------------------------
# common.tcl  Procedures shared by the flow stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
set sdc_file    $::env(SDC_FILE)
file mkdir $report_dir

set_thread_count $thread_count

# ============================================================================
# Views and stages
# ============================================================================

proc read_timing_views {} {
    global timing_corners liberty sram_liberty
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_liberty -corner $corner $liberty($corner)
        read_liberty -corner $corner $sram_liberty($corner)
    }
}

proc load_stage {odb_file} {
    global sdc_file dont_use_cells signal_wire_layer clock_wire_layer layer_capacitance layer_resistance \
        layer_rc_fitted
    read_timing_views
    read_db $odb_file
    read_sdc $sdc_file
    release_scan_enable
    set_dont_use $dont_use_cells
    if {$layer_rc_fitted} {
        foreach layer [array names layer_capacitance] {
            set_layer_rc -layer $layer -capacitance $layer_capacitance($layer) \
                -resistance $layer_resistance($layer)
        }
    }
    set_wire_rc -signal -layer $signal_wire_layer
    set_wire_rc -clock -layer $clock_wire_layer
}

# The functional SDC holds scan_en low. The flow times it free, so that
# shift paths into the scan inputs also get hold repair.
proc release_scan_enable {} {
    global scan_enable_port
    unset_case_analysis [get_ports $scan_enable_port]
}

proc write_stage {odb_file} {
    write_db $odb_file.partial
    file rename -force $odb_file.partial $odb_file
}

# ============================================================================
# Reports
# ============================================================================

proc clock_slack {clock_name} {
    global report_corner
    set worst {}
    set total 0.0
    foreach path_end [find_timing_paths -path_group $clock_name -path_delay max \
                          -corner $report_corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0.0] {
        set slack [expr {[$path_end slack] * 1e9}]
        set total [expr {$total + $slack}]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq {}} {
        set path_end [lindex [find_timing_paths -path_group $clock_name -path_delay max \
                                  -corner $report_corner] 0]
        set worst [expr {$path_end eq {} ? 0.0 : [$path_end slack] * 1e9}]
    }
    return [list $worst $total]
}

proc report_stage {stage} {
    global report_dir report_corner
    set report [open $report_dir/$stage.summary w]
    puts $report [format "%-24s %s" stage $stage]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        lassign [clock_slack $clock_name] worst total
        puts $report [format "%-24s %10.3f ns" "wns_$clock_name" $worst]
        puts $report [format "%-24s %10.3f ns" "tns_$clock_name" $total]
    }
    set block [ord::get_db_block]
    set cell_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        incr cell_count
    }
    set dbu [$block getDbUnitsPerMicron]
    puts $report [format "%-24s %10d" cells $cell_count]
    puts $report [format "%-24s %10.0f um2" cell_area [expr {$cell_area / $dbu / $dbu}]]
    close $report

    report_checks -path_delay max -corner $report_corner -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > $report_dir/$stage.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 \
        -format full_clock_expanded -digits 3 > $report_dir/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/$stage.electrical.rpt
}
