include = "signoff/pmh_1ghz.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/pmh"

[files]
synth = "$build/synth/pmh_top.synth.v"
odb = "$build/final/pmh_top.odb"
gds = "$build/final/pmh_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmh.sdc"]
vars = { MODE = "func", GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/pmh.sdc"]
vars = { MODE = "shift", GRADE = "1ghz" }

[[mode]]
name = "capture"
sdc = ["constraints/pmh.sdc"]
vars = { MODE = "capture", GRADE = "1ghz" }

[[mode]]
name = "mbist"
sdc = ["constraints/pmh.sdc"]
vars = { MODE = "mbist", GRADE = "1ghz" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

[[allow]]
what = "unread_input"
names = ["l2t_req_data[41]", "l2t_req_data[42]", "l2t_req_data[43]", "l2t_req_data[44]", "l2t_req_data[45]", "l2t_req_data[46]", "l2t_req_data[47]", "l2t_req_data[48]", "l2t_req_data[49]", "l2t_req_data[50]", "l2t_req_data[51]", "l2t_req_data[52]"]
reason = "the pcid field of a request is part of the L2-TLB request format, but the unit keeps translations of the current address space only and a root change clears every table, so it never reads the field"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["presetn", "rst_n"]
reason = "in test mode both reset pins drive the registers' resets directly, and the tester holds them static through a capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["main_reset_sync.first", "main_reset_sync.second"]
reason = "rst_n is asynchronous at the pin and enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.first", "apb_reset_sync.second"]
reason = "presetn is asynchronous at the pin and enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_reset_sync.second"]
reason = "the pclk domain's synchronized reset enters the clk domain through two plain flops of clk; it stays high for at least one pclk cycle, nine clk cycles, so every pclk reset is seen"

[[crossing]]
scheme = "synchroniser"
from = ["apb.clk_reset_sync.d", "apb.clk_reset_seen"]
reason = "every clk reset sets the reset notice (apb.reset_notice, named by the synchronizer input that it drives), which enters pclk through two flops and returns to clk through two more; the notice is cleared only once its returned copy is seen, so a clk reset shorter than a pclk cycle still reaches the pclk side"

[[crossing]]
scheme = "synchroniser"
from = ["apb.request", "apb.acknowledge", "apb.bist_engine_done", "apb.bist_engine_failed"]
reason = "the request and acknowledge levels of the four-phase APB handshake, and the BIST result levels, each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb.held_index", "apb.held_write", "apb.held_wdata"]
reason = "held APB address, direction and write data, stable from before the request rises until the acknowledge is seen; the clk side uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["apb.bist_engine_map"]
reason = "the engine's fail map is final a clk cycle before its done rises and clears only with done; the pclk side takes it on the first edge with the synchronized done high and shows it only if done is still high three edges later"

[[crossing]]
scheme = "qualified"
from = ["apb.response_data"]
reason = "read data loaded by the clk side only when it serves a request and left alone by both resets, so it holds from before the acknowledge rises until the next request is served, which waits for the request to fall and rise again; the pclk side takes it only when the synchronized acknowledge is high"

# design review finding R19: a walker's start gate enabled while its parent, the control gate, is closed changes
# nothing that an output shows, and only the RTL's assertion catches it
[[fault]]
patch = "tests/cases/r19_child_without_parent.patch"
fails = "bench"

# two map bits swapped: only the bench's map checks see it
[[fault]]
patch = "tests/cases/bist_map_swapped_bits.patch"
fails = "bench"
