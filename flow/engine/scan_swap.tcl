# Scan flops in place of the plain ones

source flow/common.tcl
source flow/engine/settings.tcl

read_corner SS
read_macro_views SS
read_db [stage_file engine pdn]

swap_scan_flops scan_en

global_connect
check_supplies engine scan_swap 0
save_stage engine scan_swap
