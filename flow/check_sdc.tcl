source flow/setup.tcl

foreach lef $lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design icefisher
read_constraints $sdc_dir/$::env(MODE).sdc
