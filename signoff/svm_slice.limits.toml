# Sicamous-SVM steering-vector memory slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on synthesis spread: twice the estimated 50,000 cells

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times full-load power; sign-off runs at full load

[routing]
top_layer = "M7"               # M1 to M7 for signal
top_supply_layer = "M9"        # M8 and M9 for power only

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412             # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.8824             # 531.25 MHz, divided from the same source
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = "in_*"                  # ingest from the channel estimator
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rd_req_*"              # read request from the inversion engine
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rd_rsp_*"              # read data to the abutting inversion engine
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "slot_strobe"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "axi_*"                 # AXI4-Lite on ctrl_clk
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_min_reads_per_8_cycles"  # fewest reads in any 8-cycle window at the peak write rate
min = 7

[[goal]]
figure = "bench_read_latency_cycles"     # longest request-to-response latency without contention
max = 6

# OUTLINE
# Fixed at RTL freeze: die 184.606 x 238.788 um, 46% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 44082
