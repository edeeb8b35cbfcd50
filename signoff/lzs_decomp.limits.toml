# lzs_decomp: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer = "M7"                     # signal and clock routing M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 3.0      # context bank, abstract-model estimate
macro_mw.fakeregfile_128x64 = 1.5    # history bank, abstract-model estimate

[timing]
max_delay_ns = 1.0                   # bound on clk/pclk crossings and asynchronous inputs

# core clock, 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# APB clock, 200 MHz
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# APB and interrupt
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ingress, egress and every other core port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained throughput of the workload run
[[goal]]
figure = "bench_tokens_per_cycle"
min = 3.1

# outline fixed at RTL freeze: die 219.024 x 146.880 um (1.49:1)
[[goal]]
figure = "die_area_um2"
min = 32200
max = 32240
