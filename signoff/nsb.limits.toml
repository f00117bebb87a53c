kind = "block"
kit = "asap7"
# Planned size: about 185,000 synthesized cells at NUM_QUEUES 32, from the
# first syntheses; the ceiling is twice that.
cells = 370000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.03334]

[[timing.clock]]
name = ["clk_host*"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.06667]

[[timing.clock]]
name = ["clk_sata*"]
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.13334]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS

[[timing.port]]
name = ["db_*", "msix_*", "err_*", "div_sync", "rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axi_*", "rst_host_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["fis_*", "rst_sata_n"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_fis_stall_cycles"
max = 0

# One dword per clk_sata cycle on every port in both directions, while
# commands are translated at least every 16 clk_core cycles.
[[goal]]
figure = "bench_fis_busy_pct"
min = 100

[[goal]]
figure = "bench_command_interval_cycles"
max = 16

[[goal]]
figure = "bench_doorbell_latency_cycles"
max = 10

# OUTLINE
# Core at 53% utilization and 1.6:1 for the RTL at freeze (about 388.8 x
# 244.1 um), with its 2.16 um margin.

[[goal]]
figure = "die_area_um2"
max = 98000
