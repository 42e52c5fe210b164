report_failing_paths -format tsv -max_count 200 -file $report_dir/3_place_failing.tsv
