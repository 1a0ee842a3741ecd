source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 2_pdn

puts "scan flops: [swap_scan_flops]"

save_stage 3_scan
