SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

-include model/model.mk
include flow/config.mk

export BUILD ?= build/pmh
export DESIGN_JSON ?= design.json
export SDC_FILE ?= constraints/pmh.sdc
export LIB_COPY = $(BUILD)/lib
export TMPDIR = /tmp
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export SLOW_LIBS = $(call cell_libs,$(PLACE_VT),SS) $(MACRO_LIBS)
export FAST_LIBS = $(call cell_libs,$(PLACE_VT),FF) $(MACRO_LIBS)
export TYPICAL_LIBS = $(call cell_libs,$(PLACE_VT),TT) $(MACRO_LIBS)
export SYNTH_LIBS = $(call cell_libs,$(SYNTH_VT),SS)
export CELL_LEFS = $(call cell_lefs,$(PLACE_VT))
export CELL_GDS = $(call cell_gds,$(PLACE_VT))

# a stage reruns when its script, its settings or the content of its inputs change, never on dates alone
settings = $(foreach name,$(sort $(filter $(addsuffix _%,$(1)),$(.VARIABLES))),$(name)=$($(name)))
COMMON = PLATFORM_DIR=$(PLATFORM_DIR) MACROS=$(MACROS) GRADE=$(GRADE)
stamp = @mkdir -p $(@D) && scripts/stamp $@ "$(COMMON) $(call settings,$(1))" $(2)
run_openroad = openroad -exit -no_init -threads $(THREADS) $(1) > $(@D)/$(2).log 2>&1 || { tail -40 $(@D)/$(2).log; exit 1; }

.PHONY: test synth scan floorplan pdn place stitch cts grt route eco final ci-flow check-floorplan early clean-flow FORCE \
  signoff own-checks check-pins check-cells scan-shift reset-xcheck power ir pictures clock-tree model-arcs

synth: $(BUILD)/synth/$(DESIGN_NAME).synth.v
scan: $(BUILD)/scan/$(DESIGN_NAME).odb
floorplan: $(BUILD)/floorplan/$(DESIGN_NAME).odb
pdn: $(BUILD)/pdn/$(DESIGN_NAME).odb
place: $(BUILD)/place/$(DESIGN_NAME).odb
stitch: $(BUILD)/stitch/$(DESIGN_NAME).odb
cts: $(BUILD)/cts/$(DESIGN_NAME).odb
grt: $(BUILD)/grt/$(DESIGN_NAME).odb
route: $(BUILD)/route/$(DESIGN_NAME).odb
eco: $(BUILD)/eco/$(DESIGN_NAME).odb
final: $(BUILD)/final/$(DESIGN_NAME).odb

test:
	signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage -j 8 --out build/test/signoff

ci-flow: place check-floorplan early

SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

# the placed database is held to the floorplan and the pin table, and after a full build the final one to the table
check-floorplan: $(BUILD)/place/$(DESIGN_NAME).odb
	CHECK_DB=$< CHECK_FLOORPLAN_DB=$(BUILD)/floorplan/$(DESIGN_NAME).odb \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

check-pins: $(BUILD)/final/$(DESIGN_NAME).odb
	CHECK_DB=$< CHECK_PINS_ONLY=1 openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# both speed grades, each in a folder of its own since a run empties its folder
early: $(BUILD)/place/$(DESIGN_NAME).odb
	@status=0; \
	signoff run signoff/pmh.toml --early $< --out $(BUILD)/early || status=1; \
	signoff run signoff/pmh_1ghz.toml --early $< --out $(BUILD)/early_1ghz || status=1; \
	exit $$status

# from a clean checkout to GDS and views, then the sign-off command and the project's own checks; every check runs
# even after one fails, and the target fails if any did
signoff: final views
	@status=0; \
	signoff run signoff/pmh.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/pmh_1ghz.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_1ghz $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: check-floorplan check-pins check-cells scan-shift reset-xcheck power ir clock-tree

check-cells: $(BUILD)/final/$(DESIGN_NAME).odb
	DATABASE=$< openroad -exit -no_init -threads 1 scripts/check_cells.tcl

scan-shift: $(BUILD)/final/$(DESIGN_NAME).odb
	python3 scripts/scan_shift.py $(BUILD)/final/$(DESIGN_NAME).v

reset-xcheck: $(BUILD)/final/$(DESIGN_NAME).odb
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py $(BUILD)/final/$(DESIGN_NAME).v

# standard-cell power of three workloads at each speed grade, in a folder a grade, with the ratios, leakage and the
# clock-tree power bounds, then the IR map at 1.25 times
power: $(BUILD)/final/$(DESIGN_NAME).odb | $(TYPICAL_LIBS)
	@status=0; \
	GRADE=900mhz POWER_OUT=$(BUILD)/power python3 scripts/power.py $(BUILD) || status=1; \
	GRADE=1ghz POWER_OUT=$(BUILD)/power_1ghz python3 scripts/power.py $(BUILD) || status=1; \
	exit $$status

# the IR map reads the power run's tables, so it follows power in own-checks, and runs even when a power ratio fails
# the picture is drawn even when the drop fails, from the map that ir.py has written by then
ir: $(BUILD)/final/$(DESIGN_NAME).odb
	@status=0; \
	export GRADE=900mhz POWER_OUT=$(BUILD)/power IR_OUT=$(BUILD)/ir; \
	python3 scripts/ir.py $(BUILD) || status=1; \
	python3 scripts/ir_png.py $(BUILD) $$IR_OUT/ir_drop.png $(if $(RUN),--run $(RUN)) || status=1; \
	export GRADE=1ghz POWER_OUT=$(BUILD)/power_1ghz IR_OUT=$(BUILD)/ir_1ghz; \
	python3 scripts/ir.py $(BUILD) || status=1; \
	python3 scripts/ir_png.py $(BUILD) $$IR_OUT/ir_drop.png $(if $(RUN),--run $(RUN)) || status=1; \
	exit $$status

# the final clock tree at SS and FF, held against the timing models' clock latency and the clock-tree bounds
# the tree does not depend on the grade, which chooses only the power run that its share is taken from
clock-tree: $(BUILD)/final/$(DESIGN_NAME).odb views
	@mkdir -p $(BUILD)/records
	GRADE=1ghz POWER_OUT=$(BUILD)/power_1ghz MODE=func CLOCK_TREE_REPORT=$(BUILD)/records/clock_tree.txt \
	  openroad -exit -no_init -threads 1 scripts/clock_tree.tcl > $(BUILD)/records/clock_tree.log 2>&1 || \
	  { tail -20 $(BUILD)/records/clock_tree.log; exit 1; }
	@cat $(BUILD)/records/clock_tree.txt

# a clock-tree trial on the tree that the cts stage last wrote, with placement parasitics, summed up in one line
# it reruns no stage, so that a trial can run beside the flow, and it is judged at the grade that the flow implements
TRIAL = $(BUILD)/trial

.PHONY: tree-trial
tree-trial: | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	@mkdir -p $(TRIAL) && rm -f $(TRIAL)/clock_tree.txt $(TRIAL)/power/power.txt; status=0; \
	export GRADE=$(GRADE); \
	CLOCK_TREE_STAGE=cts MODE=func CLOCK_TREE_REPORT=$(TRIAL)/clock_tree.txt openroad -exit -no_init -threads 1 \
	  scripts/clock_tree.tcl > $(TRIAL)/clock_tree.log 2>&1 || status=1; \
	POWER_STAGE=cts POWER_OUT=$(TRIAL)/power python3 scripts/power.py $(BUILD) > $(TRIAL)/power.log 2>&1 || status=1; \
	clock=$$(sed -n 's/^trial clock: //p' $(TRIAL)/clock_tree.txt 2>/dev/null); \
	power=$$(sed -n 's/^trial power: //p' $(TRIAL)/power/power.txt 2>/dev/null); \
	timing=$$(sed -n 's/^trial timing: //p' $(TRIAL)/clock_tree.txt 2>/dev/null); \
	echo "tree trial: $${clock:-no clock-tree figures}; $${power:-no power figures}; $${timing:-no timing figures}"; \
	grep -h -E '^FAIL|FAIL$$' $(TRIAL)/clock_tree.log $(TRIAL)/power.log; \
	exit $$status

# arcs of the slow timing model against the flat timing of the final database
model-arcs: $(BUILD)/final/$(DESIGN_NAME).odb views
	@mkdir -p $(BUILD)/records
	MODE=func ARCS=all openroad -exit -no_init -threads 1 scripts/model_arcs.tcl > $(BUILD)/records/model_arcs.txt 2>&1 || \
	  { tail -20 $(BUILD)/records/model_arcs.txt; exit 1; }
	@sed -n '/^Timing model/,$$p' $(BUILD)/records/model_arcs.txt

# layout pictures of the final database, copied into runs/ when a run is recorded
pictures: $(BUILD)/final/$(DESIGN_NAME).odb
	@mkdir -p $(BUILD)/pictures
	IMAGE=$(BUILD)/pictures/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads 2 -exit -no_init -gui \
	  scripts/layout_png.tcl > $(BUILD)/pictures/final.log 2>&1
	VIEW=routing IMAGE=$(BUILD)/pictures/routing.png QT_QPA_PLATFORM=offscreen openroad -threads 2 -exit -no_init \
	  -gui scripts/layout_png.tcl > $(BUILD)/pictures/routing.log 2>&1
	VIEW=clock IMAGE=$(BUILD)/pictures/clock_tree.png QT_QPA_PLATFORM=offscreen openroad -threads 2 -exit -no_init \
	  -gui scripts/layout_png.tcl > $(BUILD)/pictures/clock_tree.log 2>&1

$(LIB_COPY)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gzip -dc $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,SYNTH,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES))

$(BUILD)/synth/$(DESIGN_NAME).synth.v: $(BUILD)/synth/inputs.sha | $(SYNTH_LIBS)
	yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

$(BUILD)/scan/inputs.sha: FORCE | $(BUILD)/synth/$(DESIGN_NAME).synth.v
	$(call stamp,SCAN,flow/scan.tcl $(BUILD)/synth/$(DESIGN_NAME).synth.v)

$(BUILD)/scan/$(DESIGN_NAME).odb: $(BUILD)/scan/inputs.sha
	$(call run_openroad,flow/scan.tcl,scan)
	@cat $(@D)/scan.txt

$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/scan/$(DESIGN_NAME).odb
	$(call stamp,FLOORPLAN,flow/floorplan.tcl flow/pins.tcl flow/pins.csv $(BUILD)/scan/$(DESIGN_NAME).odb)

$(BUILD)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_openroad,flow/floorplan.tcl,floorplan)
	@cat $(@D)/floorplan.txt

$(BUILD)/pdn/inputs.sha: FORCE | $(BUILD)/floorplan/$(DESIGN_NAME).odb
	$(call stamp,PDN,flow/pdn.tcl $(SDC_FILE) $(BUILD)/floorplan/$(DESIGN_NAME).odb)

$(BUILD)/pdn/$(DESIGN_NAME).odb: $(BUILD)/pdn/inputs.sha | $(TYPICAL_LIBS)
	$(call run_openroad,flow/pdn.tcl,pdn)
	@cat $(@D)/ir.txt

$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/pdn/$(DESIGN_NAME).odb
	$(call stamp,PLACE,flow/place.tcl flow/corners.tcl $(SDC_FILE) $(BUILD)/pdn/$(DESIGN_NAME).odb)

$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,flow/place.tcl,place)
	@cat $(@D)/place.txt

$(BUILD)/stitch/inputs.sha: FORCE | $(BUILD)/place/$(DESIGN_NAME).odb
	$(call stamp,STITCH,flow/stitch.tcl flow/corners.tcl $(SDC_FILE) $(BUILD)/place/$(DESIGN_NAME).odb)

$(BUILD)/stitch/$(DESIGN_NAME).odb: $(BUILD)/stitch/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,flow/stitch.tcl,stitch)
	@cat $(@D)/stitch.txt

$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/stitch/$(DESIGN_NAME).odb
	$(call stamp,CTS,flow/cts.tcl flow/corners.tcl $(SDC_FILE) $(BUILD)/stitch/$(DESIGN_NAME).odb)

$(BUILD)/cts/$(DESIGN_NAME).odb: $(BUILD)/cts/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,flow/cts.tcl,cts)
	@cat $(@D)/cts.txt

$(BUILD)/grt/inputs.sha: FORCE | $(BUILD)/cts/$(DESIGN_NAME).odb
	$(call stamp,GRT ROUTE,flow/global_route.tcl flow/corners.tcl $(SDC_FILE) $(BUILD)/cts/$(DESIGN_NAME).odb)

$(BUILD)/grt/$(DESIGN_NAME).odb: $(BUILD)/grt/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,flow/global_route.tcl,global_route)
	@cat $(@D)/global.txt

$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/grt/$(DESIGN_NAME).odb
	$(call stamp,DRT ROUTE,flow/route.tcl $(BUILD)/grt/$(DESIGN_NAME).odb)

$(BUILD)/route/$(DESIGN_NAME).odb: $(BUILD)/route/inputs.sha
	$(call run_openroad,flow/route.tcl,route)
	@grep -c "violation type:" $(@D)/drc.rpt || true

$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/route/$(DESIGN_NAME).odb
	$(call stamp,ECO,flow/eco.tcl flow/corners.tcl $(SDC_FILE) $(BUILD)/route/$(DESIGN_NAME).odb)

$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,flow/eco.tcl,eco)
	ECO_SWAPS=$(@D)/swaps.txt ECO_STEP=eco ECO_RESULT=$(@D)/swapped.odb $(call run_openroad,flow/eco.tcl,eco_apply)
	ECO_TREE=1 ECO_BASE=$(@D)/swapped.odb $(call run_openroad,flow/eco.tcl,eco_tree)
	ECO_SWAPS=$(@D)/tree_swaps.txt ECO_STEP=tree ECO_BASE=$(@D)/swapped.odb ECO_RESULT=$@ \
	  $(call run_openroad,flow/eco.tcl,eco_tree_apply)
	@cat $(@D)/eco.txt

$(BUILD)/final/inputs.sha: FORCE | $(BUILD)/eco/$(DESIGN_NAME).odb
	$(call stamp,FINAL,flow/final.tcl flow/stream.py flow/corners.tcl $(SDC_FILE) $(BUILD)/eco/$(DESIGN_NAME).odb)

$(BUILD)/final/$(DESIGN_NAME).odb: $(BUILD)/final/inputs.sha | $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_openroad,flow/final.tcl,final)
	@cat $(@D)/final.txt

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/scan $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/stitch $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views

include flow/views.mk
