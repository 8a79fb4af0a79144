# Hedgehog-PMH, flat block: the limits of the 1.0 GHz grade (DDR5-8000)
kind = "block"
kit = "asap7"
# ceiling for synthesis spread; the planned size is 50,000
cells = 100000

[limits]
# 3% at 1.25 times the walk-storm power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=walk_storm +period_ns=1.0"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_32x46 = 4.0
macro_mw.fakeregfile_32x46 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["l2t_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["cache_*", "snoop_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*", "bist_*", "test_mode", "scan_en"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_hit_stream_lookups"
min = 200

[[goal]]
figure = "hit_stream_cycles_per_lookup"
value = "bench_hit_stream_cycles / bench_hit_stream_lookups"
max = 1.0

[[goal]]
figure = "bench_pb_hit_latency_max"
max = 4

# the outline of the 900 MHz grade, unchanged for a drop-in
[[goal]]
figure = "die_area_um2"
max = 22700
