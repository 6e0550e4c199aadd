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
load_ff = 8000

[[timing.port]]
name = "sts_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.5]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [5.0, 12.0]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_if.toggle_q", "u_core.u_spi_slave.request_q", "u_core.u_spi_slave.held_q"]
reason = "single-bit levels into sync_2ff: the ADC pair toggle (adc_clk to sys_clk), the SPI request (spi_sclk to sys_clk) and the read data held flag (sys_clk to spi_sclk)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_if.pair_ns_q", "u_core.u_adc_if.pair_ew_q"]
reason = "the pair is written on the falling adc_clk edge that flips the toggle and then holds for a whole adc_clk period (250 ns), and sys_clk takes it in the cycle after the synchronized toggle changes, about three sys_clk periods later"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.wr", "u_core.u_spi_slave.addr", "u_core.u_spi_slave.wdata"]
reason = "the command, address and write data are held from the frame's last bit until the acknowledge, and no frame reset clears them. regs copies them only in the cycle after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_rdata"]
reason = "regs loads the read data about six sys_clk cycles after the request and holds it until the next one, and spi_slave takes it through the synchronized held flag at the falling SCLK edge 8.5 periods after the request (850 ns at 10 MHz)"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
modes = ["func"]
reason = "the reset pad asserts at once in sys_clk and adc_clk and is released through one reset_sync per domain"

# In MBIST tst_mode is 0 and the synchronizers are in use as in func. In scan the pad drives every
# reset through the bypass, but it is then a tester input timed against scan_clk, so no crossing is left.
[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
modes = ["mbist"]
reason = "tst_mode is held at 0 in MBIST, so the reset is released through the same reset_sync chains as in func"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.spi_ack", "u_core.u_clocks_resets.u_sys_reset_sync.release_q"]
to = ["u_core.u_spi_slave.request_q"]
reason = "the acknowledge and the sys_clk reset clear the request flop through its asynchronous clear, so the handshake ends while SCLK is stopped. The acknowledge falls only after the synchronized request has fallen, at least 1.5 us before the next SCLK edge that can set the flop (the 16th rising edge of a later frame), and sys_rst_n is released with spi_cs_n high"

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_out_d_*/pad", "u_pad_out_stb/pad", "u_pad_spi_miso/pad", "u_pad_sts_*/pad"]
reason = "the output pads drive the board loads of the constraints (10 pF, and 8 pF on MISO), above the pad cells' Liberty max_capacitance of 2.1 to 2.6 pF but inside their delay tables, which reach 30 pF (IOPadOut30mA), 15 pF (IOPadOut16mA) and 10 pF (IOPadTriOut16mA)"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan flow places where a chain passes from one clock tree to another; transparent while their clock is low, they hold shift data for half a cycle and carry no functional data"

# DRC DECKS
# A release of a design over 10,000 cells runs the kit's main rules without the extra ones, and so
# does every run here: the extra deck had not finished after an hour on the full die.
[decks]
extra_rules = false
