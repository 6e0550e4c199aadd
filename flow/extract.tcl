# EXTRACTION IN A SESSION OF ITS OWN
# Reads EXTRACT_DB, extracts it with the kit's rules as sign-off does and writes EXTRACT_SPEF.
# extract_parasitics re-encodes the wires that it reads as ordered paths, and detailed routing
# stops on such a wire (DRT-1010, non-orthogonal wire): so the sessions that go on to route
# (flow/eco.tcl, flow/eco_scan.tcl) extract a copy here, and their databases keep the router's
# wires (read_extracted, flow/setup.tcl).
foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    utl::error FLW 191 "extract: $name is not set"
  }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
