kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.5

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

[routing]
top_layer = "M7"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[goal]]
figure = "die_area_um2"
max = 16060
