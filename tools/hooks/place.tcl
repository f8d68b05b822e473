# Placement hook
# Map congestion on a copy of the design, worst places first
check_routability -report_file $report_dir/6_place_congestion.rpt
