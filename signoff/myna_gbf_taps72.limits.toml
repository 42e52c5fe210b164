kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.085]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.085]

[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["smp_out_*"]
modes = ["func"]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["leak_*"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.71]
output_ns = [0.0, 0.71]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x21 = 1.5
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_256x32 = 0.5
# The 72-tap shape memory: the 256x64's estimate scaled by its data width
macro_mw.fakeram_256x128 = 2.0

[[goal]]
figure = "bench_cycles_per_sample"
max = 9.16

[[goal]]
figure = "bench_latency_cycles"
max = 32

[[goal]]
figure = "bench_regen_cycles"
max = 1024

# The outline fixed at the RTL freeze: 3,055 sites by 402 rows, a die of
# 169.290 x 112.860 um (19,106.1 um2) at 54% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 19107
