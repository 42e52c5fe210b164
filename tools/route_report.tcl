report_failing_paths -format tsv -max_count 200 -file $report_dir/5_route_failing.tsv
