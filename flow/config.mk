# platform
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export DESIGN_NAME = pmh_top
# the release run's thread count: a run repeats exactly only at the same count
export THREADS ?= 10
# every stage implements and repairs at the faster grade, whose setup checks are all tighter; sign-off also reads
# the 900 MHz grade on the final database
export GRADE = 1ghz

# libraries
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS = fakeram7_64x256 fakeram_256x64 fakeram_32x46 fakeregfile_32x46
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CELL_GROUPS = AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120 SEQ_%_220123

# run-time copies of the cell Liberty, unzipped for Yosys and ABC
cell_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(LIB_COPY)/asap7sc7p5t_$(subst %,$(vt)VT_$(2)_nldm,$(group)).lib))
cell_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cell_gds = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# synth
export SYNTH_VT = R L
# abc aims below the 1000 ps period, leaving room for wires and the 5% derate
export SYNTH_DELAY_PS = 855
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export SYNTH_DRIVER = BUFx2_ASAP7_75t_R
export SYNTH_LOAD_FF = 3.9

# scan
export SCAN_FLOP = DFFHQNx
export SCAN_TWIN = SDFHx
export SCAN_KEPT_FLOPS = 4

# floorplan
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.2
export FLOORPLAN_MARGIN = 1.08
export FLOORPLAN_MACRO_HALO = 2.0
export FLOORPLAN_GAP = 15.0
export FLOORPLAN_KEEPOUT = 20.0
export FLOORPLAN_TAP_DISTANCE = 25
# release 1.2's core, so that the outline, pins and macro places of the abstract that the core's floorplan holds stay
# as they are when the netlist changes; empty, the core follows from the utilization
export FLOORPLAN_CORE = 162.324 135.270

# pdn
export PDN_BUMP_PITCH = 50.0
export PDN_PAD = 16.0
export PDN_MACRO_MW = 36.0
export PDN_ACTIVITY = 0.15

# place
export PLACE_VT = R L SL
export PLACE_DENSITY = 0.70
export PLACE_SETUP_MARGIN = 0.0
export PLACE_HOLD_MARGIN = 0.0
export PLACE_MODE = func

# stitch
export STITCH_CHAINS = 16
export STITCH_SYNC_FIRST = *sync*.first*
export STITCH_PORT_BUFFER = BUFx2_ASAP7_75t_R

# cts
# flops under one clock gate clone and the um across them; a clone wider than one local group (flops and um below)
# drives a buffer beside each group, so that fewer gates load the ungated tree and no flop hangs on a long gated wire
export CTS_CLONE_FANOUT = 72
export CTS_CLONE_DIAMETER = 60
export CTS_GATE_FANOUT = 24
export CTS_GATE_DIAMETER = 30
export CTS_GATE_BUFFER = BUFx4_ASAP7_75t_R
# flops under one clone of a gate behind another gate, which drives them without a buffer
export CTS_CHILD_FANOUT = 16
# a tree buffer of up to so many sinks is the small cell, which costs less in idle where it is above the gates
export CTS_SMALL_FANOUT = 3
export CTS_SMALL_BUFFER = BUFx4_ASAP7_75t_L
export CTS_TOP_SMALL_BUFFER = BUFx4_ASAP7_75t_L
# ps of enable slack at placement for a gate to stay whole, since its clock then arrives about 200 ps earlier
export CTS_WHOLE_GATE_SLACK = 150
export CTS_GATE_CELL = ICGx4_ASAP7_75t_R
# a whole gate driving more than so many branch buffers takes the strongest gate
export CTS_STRONG_GATE_FANOUT = 6
export CTS_STRONG_GATE_CELL = ICGx8DC_ASAP7_75t_R
# clock buffer sizes, smallest first, through which global route steps a driver up for clock-pin slew
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# and gate sizes, which keep the clock-pin load of the ICGx4 (the DC gates take 2.7 times as much)
export CTS_GATE_SIZES = ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
# the tree above the gates: a root buffer at the pin, a driver for each floorplan region, and levels of branch and
# leaf buffers; a sink taps the level that brings its own tree's latency nearest the deepest sink's
# the root drives about 45 fF of trunk, which a BUFx12f takes with 27 ps and less internal power than a BUFx16f
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
# um from the root within which a sink may hang on the root net itself
export CTS_ROOT_REACH = 30
# every region driver runs in idle with about 4.4 uW of its own, so a driver takes up to 16 sinks: six drivers
# instead of eleven cut the idle tree by about 25 uW, with the insertion and skew of twelve
export CTS_REGION_BUFFER = BUFx8_ASAP7_75t_L
export CTS_REGION_FANOUT = 16
# below a whole gate the branch buffers run at every enabled cycle of walk storm, and a BUFx4 drives their ten
# leaves or clones with half the internal power of a BUFx8
export CTS_BRANCH_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BRANCH_FANOUT = 10
export CTS_BRANCH_DIAMETER = 60
# above the gates the branch buffers and the leaves of the ungated registers run in idle, so they are small; a leaf
# of 16 flops within 30 um is about 12 fF, which a BUFx4 drives well inside the leaf slew below
# twelve sinks a top branch take five branch buffers out of the idle tree, about 14 uW at 1.0 GHz at the tree
# stage, and the ECO stage's clock swaps take up the later arrival below them
export CTS_TOP_BRANCH_BUFFER = BUFx4_ASAP7_75t_L
export CTS_TOP_BRANCH_FANOUT = 12
export CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_L
export CTS_LEAF_FANOUT = 16
export CTS_LEAF_DIAMETER = 30
export CTS_LEVELS = 5
# ps of a buffer level on placement wires at the slow corner, for the first assignment of sinks to levels
export CTS_LEVEL_PS = 60
# rounds that move a sink one level when it lies more than the tolerance (ps) from the target, about half a level
export CTS_BALANCE_ROUNDS = 3
export CTS_BALANCE_TOLERANCE = 30
# um from a macro's clock pin to its gate, just outside the halo, and the reach beyond which the gate is upsized
export CTS_MACRO_GATE_OFFSET = 3.0
export CTS_MACRO_GATE_REACH = 10.0
export CTS_MACRO_FAR_GATE_CELL = ICGx8DC_ASAP7_75t_R
# ps at the slow corner on placement wires for a register clock pin on a leaf, against the TT limit of 60; TT
# reads about 0.7 of the slow corner (run r15)
export CTS_LEAF_SLEW_PS = 70
export CTS_SETUP_MARGIN = 0.0
# ps beyond the fast corner's hold and the sdc's uncertainty
export CTS_HOLD_MARGIN = 5.0
export CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export CTS_HOLD_BUFFER_PERCENT = 20
# um, enough to leave the stride channel and the gaps around the replay queue
export CTS_MAX_DISPLACEMENT = 60 60

# route
export ROUTE_BOTTOM_LAYER = M2
export ROUTE_TOP_LAYER = M7
# the trunks above the leaves, on the layers that the tree stage estimates (M5 RC)
export ROUTE_CLOCK_BOTTOM_LAYER = M5
export GRT_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15
# percent; r6 had 120 pins up to 18% over the slew limit on extracted wires that passed at global route, and r15 had
# 7 pins 0.4% over on a net read 1.54 times slower extracted than here (up to 1.56 on other nets), with a 25% margin
export GRT_SLEW_MARGIN = 40
# ps at the slow corner on global-route wires for a register clock pin, about 58 ps at TT against sign-off's 60 at
# the worst ratio seen, 0.74 (a gate clone in run r23 read 82.6 ps here and 61.3 ps at TT)
export GRT_CLOCK_PIN_SLEW_PS = 78
export GRT_CAP_MARGIN = 15
# ps kept at global route for what detailed routing and extraction take back
export GRT_SETUP_MARGIN = 25.0
export GRT_HOLD_MARGIN = 5.0
# detailed routing starts only with setup within 5% of the period at global route
export GRT_START_WNS_PS = 50
# um that legalization may move a repair buffer, as far as after the tree
export GRT_MAX_DISPLACEMENT = 60 60
# the router stops after its regular passes, since its stubborn-tile passes grew to 39 GB here
export DRT_ITERATIONS = 10

# eco
# ps of hold kept on the routed wires, where the flow's two-corner view reads about 2 ps below sign-off's
export ECO_HOLD_MARGIN = 5.0
# ps of setup sought on the routed wires, where the flow's view read 3.4 ps above sign-off's on a port path in run r8
export ECO_SETUP_MARGIN = 8.0
# ps of hold through a cell before it may take the faster flavour
export ECO_SETUP_HOLD_ROOM = 10.0
# ps of setup through a cell before it may take the slower flavour for hold
export ECO_HOLD_SETUP_ROOM = 20.0
# cells of a capture clock, from the register up, that may take a faster flavour for hold
export ECO_CLOCK_DEPTH = 5
# the clock tree's flavour swaps aim below sign-off's port skew of 50.0 ps at 1.0 GHz and the clock-tree bounds of
# 380 ps of insertion and 150 ps of register skew, and keep this much worst hold at FF
export ECO_PORT_SKEW_PS = 44.0
export ECO_INSERTION_PS = 372.0
export ECO_REGISTER_SKEW_PS = 144.0
export ECO_TREE_HOLD_PS = 0.0
export ECO_TREE_ROUNDS = 80

# final
# the fill takes the threshold implant of its neighbours, so each flavour has its own
export FINAL_FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# the kit ships no layout for its fake memories
export FINAL_GDS_ALLOW_EMPTY = fake.*
