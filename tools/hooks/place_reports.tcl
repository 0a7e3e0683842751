# Failing paths by register after placement

report_failing_paths -format tsv -max_count 200 -file $::pnr_dir/reports/3_3_place.failing.tsv
