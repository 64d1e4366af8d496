# FAILING PATHS AND CONGESTION
report_failing_paths -format tsv -file $report_dir/place_failing.tsv
check_routability -report_file $report_dir/place_congestion.rpt
