# ============================================================================
# reports.tcl    Timing and clock reports of a stage, by scene
# ============================================================================

# Writes STAGE_timing.rpt (worst slack by scene), STAGE_clock.rpt (clock
# latency by scene) and STAGE_paths.rpt (worst setup and hold paths).
proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)

    set summary [open $reports/${stage}_timing.rpt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $summary [format "%-12s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns  tns %9.3f ns" $name \
                           [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
                           [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
    }
    close $summary
    puts [exec cat $reports/${stage}_timing.rpt]

    set clock [open $reports/${stage}_clock.rpt w]
    foreach scene [sta::scenes] {
        puts $clock "Scene [$scene name]"
        with_output_to_variable text {report_clock_latency -scenes [$scene name] -digits 3}
        puts $clock $text
    }
    close $clock

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
        -fields {slew cap fanout} > $reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
        -fields {slew cap fanout} >> $reports/${stage}_paths.rpt
}
