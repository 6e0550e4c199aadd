kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.5

[routing]
# The check counts ports, and this chip's signal ports are its bond pads on TopMetal2.
# Signal and clock wires stay on Metal1 to Metal5, which the project checks on the routed database.
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "sys_clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 250.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "out_clk"
modes = ["func", "mbist"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "out_stb"
modes = ["func", "mbist"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_d*"
modes = ["func", "mbist"]
input_ns = [30.0, 95.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "out_d*"
modes = ["func", "mbist"]
output_ns = [-2.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_stb"
modes = ["func", "mbist"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 10.0]
against = "pin"

[[goal]]
figure = "bench_mbist_cycles"
max = 4000

[[goal]]
figure = "bench_stack_cycles"
max = 333

[[goal]]
figure = "station_pass_at_four"
value = "bench_station_pass_cycles * bench_multipliers / 4"
max = 352

[[goal]]
figure = "die_area_um2"
max = 6588000
