source flow/setup.tcl
load_stage 3_pdn

# GLOBAL PLACEMENT
# Timing-driven placement works here with the scan pins still open: after the placement repair it
# left 0.01 ns of setup slack where the plain placer left -1.57 ns. Its one round of repair_design
# takes about 14 of its 15 minutes on the full chip, so GPL_TIMING_DRIVEN=0 gives a quick run.
set placement_args {-density 0.60 -pad_left 1 -pad_right 1}
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  read_constraints $sdc_dir/func.sdc
  lappend placement_args -timing_driven -timing_driven_net_reweight_overflow {30}
}
global_placement {*}$placement_args

save_stage 4_gpl
