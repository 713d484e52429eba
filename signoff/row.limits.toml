kind = "block"
kit = "asap7"
cells = 1000

[limits]
ir_drop_pct = 1.9

[timing]
max_delay_ns = 0.68

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["noc_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["north*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["south*"]
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["noc_rx_*", "noc_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[goal]]
figure = "bench_reduce_rate_pct"
min = 100

[[goal]]
figure = "bench_link_rate_pct"
min = 100

[[goal]]
figure = "bench_fwd_latency_cycles"
max = 5

[[goal]]
figure = "bench_reduce_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 134820
