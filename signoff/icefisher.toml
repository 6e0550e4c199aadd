include = "signoff/icefisher.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/icefisher.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The pad cells' timing views join each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[inserted]]
hold = { tst_scan_en = 0, tst_mode = 0 }
ports = ["out_d*"]
stage = "layout"
reason = "scan flops and chain wiring are added by the physical flow, and the chains end on out_d[3:0] under tst_mode; scan mode is checked by the project's scan shift simulation through every chain"

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
load_ff = 10000

[[timing.port]]
name = "sts_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.5]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [10.0, 30.0]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
