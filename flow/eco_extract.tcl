# ----------------------------------------------------------------------------
# eco_extract.tcl  ECO step 2: parasitics of the clock step's wires
# ----------------------------------------------------------------------------

# Each corner is extracted with its own rules and written as SPEF, which
# the timing step reads. Extraction has a session of its own: in the
# session that had extracted, the detailed router diverged. On run J's
# routed database a sizing round of 348 cells reached 302,486 violations
# at 30% of its first iteration with the parasitics extracted in the
# session (probe P1 of run record pnr-relayout), and ended that
# iteration with 14,591 on the same parasitics read from files (probe
# P3).

source flow/common.tcl
source flow/route_settings.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_3_eco_clock.odb

# The extractor keeps one set of parasitics, so each corner is extracted
# with its own rules and written before the next.
define_process_corner -ext_model_index 0 X
foreach corner $timing_corners {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $report_dir/5_eco_$corner.spef.partial
    file rename -force $report_dir/5_eco_$corner.spef.partial $report_dir/5_eco_$corner.spef
}
