# Saloum-SYNC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.203
uncertainty_ns = [0.05, 0.246]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west cell input from the FFT

[[timing.port]]
name = "cell_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# west correction words to the resampler

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# east corrected cells to the equalizer

[[timing.port]]
name = "cell_out_*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 10

# south register port

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports in shift

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every port

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# pilot loop latency and search time, from the workload run

[[goal]]
figure = "bench_pilot_latency_cycles"
max = 28

[[goal]]
figure = "search_cycles_per_pass"
value = "bench_search_cycles / bench_search_passes"
max = 540

# outline, fixed at RTL freeze: 52% utilization of the measured cell and SRAM area in a 2:1 rectangle

[[goal]]
figure = "die_area_um2"
min = 3916000
max = 3924000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
