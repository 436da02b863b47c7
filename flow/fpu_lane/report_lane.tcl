# ---------------------------------------------------------------------------
# report_lane.tcl
# Lane slack, skew and latency at each corner
# ---------------------------------------------------------------------------

proc report_lane {file} {
    report_worst_slack -max -digits 1  > $file
    report_tns -max -digits 1         >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1         >> $file

    foreach corner $::env(CORNERS) {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -format end \
                -group_path_count 5 -digits 1 >> $file
        }
        report_clock_skew -scenes $corner -digits 1       >> $file
        report_clock_skew -hold -scenes $corner -digits 1 >> $file
        report_clock_latency -scenes $corner -digits 1    >> $file
    }

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $file
    puts "Lane timing written to $file"
}
