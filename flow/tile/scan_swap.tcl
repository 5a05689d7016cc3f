# Scan flops in place of the plain ones

source flow/common.tcl

read_corner SS
read_db [stage_file tile pdn]

swap_scan_flops scan_en_in

global_connect
check_supplies tile scan_swap 0
save_stage tile scan_swap
