report_failing_paths -format tsv -max_count 200 -file $report_dir/4_cts_failing.tsv
