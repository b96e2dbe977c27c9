# Build of affine_mc on ASAP7: synthesis to GDS and the hand-off views
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
THREADS ?= 8

design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))' 2>/dev/null)
export DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
export RTL_FILES := $(call design_field,files)
export PLATFORM_DIR FLOW_DIR THREADS
export FLOW_SOURCE := flow
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
PYTHON_EXE ?= python3

# A stage reruns when the content of its inputs or its settings change; a touched file alone
# leaves it be. The scratch file is named per shell, because make signoff's two sign-off
# sub-makes check the same stamps at once.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(STAGE_SETTINGS)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# A constraint that names nothing is an error, whatever the tool lets pass.
define check_log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(1); then \
	  echo "error: a constraint in $(1) matches nothing"; exit 1; fi
endef

.PHONY: synth floorplan pdn global_place place cts global_route route eco final gds views ci-flow check-floorplan clean-flow FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.swaps
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# run-time SRAM view
SRAM_LIB := $(FLOW_DIR)/lib/fakeregfile_128x64.lib

$(FLOW_DIR)/sram_lib.inputs: scripts/sram_liberty.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib FORCE
	$(content_stamp)

$(SRAM_LIB): $(FLOW_DIR)/sram_lib.inputs
	tclsh scripts/sram_liberty.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# synthesis
$(FLOW_DIR)/synth.inputs: private STAGE_SETTINGS = DESIGN_TOP=$(DESIGN_TOP) RTL_FILES=$(RTL_FILES)
$(FLOW_DIR)/synth.inputs: $(RTL_FILES) flow/synth.tcl flow/abc.script $(SRAM_LIB) FORCE
	$(content_stamp)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	yosys -c flow/synth.tcl -l $(FLOW_DIR)/synth.log > /dev/null
	@cat $(FLOW_DIR)/synth_cells.txt

# floorplan, power grid and placement
$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v flow/platform.tcl flow/floorplan.tcl constraints/func.sdc $(SRAM_LIB) FORCE
	$(content_stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log
	$(call check_log,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb flow/platform.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log

export GPL_TIMING_DRIVEN ?= 1
$(FLOW_DIR)/global_place.inputs: private STAGE_SETTINGS = GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN)
$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/pdn.odb flow/platform.tcl flow/global_place.tcl flow/scan_stitch.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log
	$(call check_log,$(FLOW_DIR)/global_place.log)

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/global_place.odb flow/platform.tcl flow/place.tcl constraints/func.sdc scripts/layout_image.py FORCE
	$(content_stamp)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log
	$(call check_log,$(FLOW_DIR)/place.log)
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_DIR)/place_objects.txt $(FLOW_DIR)/place.png

# clock tree: the tree with setup repair, hold at the fast corner alone in each mode, setup at the
# slow one
$(FLOW_DIR)/cts_tree.inputs: $(FLOW_DIR)/place.odb flow/platform.tcl flow/cts.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/cts_tree.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts_tree.log
	$(call check_log,$(FLOW_DIR)/cts_tree.log)

$(FLOW_DIR)/cts_hold.inputs: $(FLOW_DIR)/cts_tree.odb flow/platform.tcl flow/cts_hold.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/cts_hold.odb: $(FLOW_DIR)/cts_hold.inputs
	CORNERS=fast $(OPENROAD) flow/cts_hold.tcl 2>&1 | tee $(FLOW_DIR)/cts_hold.log
	$(call check_log,$(FLOW_DIR)/cts_hold.log)

$(FLOW_DIR)/cts_hold_shift.inputs: $(FLOW_DIR)/cts_hold.odb flow/platform.tcl flow/cts_hold_shift.tcl constraints/shift.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/cts_hold_shift.odb: $(FLOW_DIR)/cts_hold_shift.inputs
	CORNERS=fast MODE=shift $(OPENROAD) flow/cts_hold_shift.tcl 2>&1 | tee $(FLOW_DIR)/cts_hold_shift.log
	$(call check_log,$(FLOW_DIR)/cts_hold_shift.log)

$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/cts_hold_shift.odb flow/platform.tcl flow/cts_setup.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	CORNERS=slow $(OPENROAD) flow/cts_setup.tcl 2>&1 | tee $(FLOW_DIR)/cts.log
	$(call check_log,$(FLOW_DIR)/cts.log)

# routing
$(FLOW_DIR)/global_route.inputs: $(FLOW_DIR)/cts.odb flow/platform.tcl flow/global_route.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.inputs
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/global_route.log
	$(call check_log,$(FLOW_DIR)/global_route.log)

# The detailed route runs alone on the machine at a thread count of its own (about 45 GB at 8
# threads, 3 h): the router's result depends on the count, so it is pinned and stamped.
ROUTE_THREADS ?= 14
$(FLOW_DIR)/route.inputs: private STAGE_SETTINGS = ROUTE_THREADS=$(ROUTE_THREADS)
$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/global_route.odb flow/platform.tcl flow/detail_route.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

# Vt-only timing ECO on the routed database: setup and clock leaves at the slow corner, then
# hold at the fast one, each in a session of its own; each writes a list of swaps
ECO_SCRIPTS := flow/platform.tcl flow/eco.tcl flow/eco_swaps.tcl flow/routed.tcl constraints/func.sdc
$(FLOW_DIR)/eco_setup.inputs: $(FLOW_DIR)/route.odb $(ECO_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/eco_setup.swaps: $(FLOW_DIR)/eco_setup.inputs
	CORNERS=slow ECO_EARLIER="" ECO_TARGET=eco_setup.swaps $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco_setup.log

$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco_setup.swaps $(ECO_SCRIPTS) FORCE
	$(content_stamp)

$(FLOW_DIR)/eco.swaps: $(FLOW_DIR)/eco.inputs
	CORNERS=fast ECO_EARLIER="eco_setup.swaps" ECO_TARGET=eco.swaps $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log

# final database, netlist, parasitics: the routed ECO's database, which holds the Vt swaps too
FINAL_SOURCE ?= eco_route.odb
FINAL_SWAPS ?=
$(FLOW_DIR)/final.inputs: private STAGE_SETTINGS = FINAL_SOURCE=$(FINAL_SOURCE) FINAL_SWAPS=$(FINAL_SWAPS)
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/$(FINAL_SOURCE) $(addprefix $(FLOW_DIR)/,$(FINAL_SWAPS)) flow/platform.tcl \
  flow/final.tcl flow/eco_swaps.tcl flow/routed.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	CORNERS=slow FINAL_SOURCE=$(FINAL_SOURCE) FINAL_SWAPS="$(FINAL_SWAPS)" $(OPENROAD) flow/final.tcl 2>&1 | \
	  tee $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# GDS, streamed by KLayout from the DEF with the kit's cell layouts; the register-file macros
# have no layout in the kit and stay empty cells.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_DIR)/klayout_tech.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/gds.log

# hand-off views: GDS, LEF, Liberty per corner (one corner a session), netlist, SPEF, SDC
VIEWS := $(FLOW_DIR)/views
views: $(VIEWS)/affine_mc_slow.lib $(VIEWS)/affine_mc_typical.lib $(VIEWS)/affine_mc_fast.lib $(FLOW_DIR)/final.gds
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef $(VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/

$(VIEWS)/affine_mc_%.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/routed.tcl constraints/func.sdc
	CORNERS=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/views_$*.log

# clock latency and skew at each stage, one corner a session
clock-report-%: $(FLOW_DIR)/%.odb scripts/clock_report.tcl flow/routed.tcl
	for corner in slow typical fast; do \
	  CORNERS=$$corner DATABASE=$< PARASITICS=$(if $(filter final,$*),$(FLOW_DIR)/final.spef,placement) \
	  REPORT=$(FLOW_DIR)/clock_$*_$$corner.txt $(OPENROAD) scripts/clock_report.tcl > $(FLOW_DIR)/clock_$*_$$corner.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/clock_$*_$$corner.log; exit 1; }; \
	done

# pictures of the final GDS of both levels, committed under runs/
.PHONY: pictures
pictures: $(FLOW_DIR)/final.gds build/flow_eco/final.gds scripts/gds_image.py
	$(PYTHON_EXE) scripts/gds_image.py $(FLOW_DIR)/final.gds runs/route.png
	$(PYTHON_EXE) scripts/gds_image.py build/flow_eco/final.gds runs/eco_kit.png

# checks
check-floorplan: $(FLOW_DIR)/global_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# CI checks the constraints, macros, supplies and floorplan through global placement in its own
# folder, placing for wire length alone: timing-driven placement takes 15 minutes there.
ci-flow:
	$(MAKE) check-floorplan FLOW_DIR=build/flow-ci GPL_TIMING_DRIVEN=0

clean-flow:
	rm -rf $(FLOW_DIR)

# CI: the README's test command
SIGNOFF_CORES := 8

.PHONY: test test-bench test-early
test: test-bench ci-flow test-early

# The goals need the layout since the outline joined them (die_area_um2), so the whole sign-off
# judges them; here the bench prints its figures.
test-bench:
	signoff run signoff/affine_mc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-bench

test-early: ci-flow $(SRAM_LIB)
	signoff run signoff/affine_mc.toml --early build/flow-ci/global_place.odb -j $(SIGNOFF_CORES)

include model/model.mk
include scripts/signoff.mk
include eco/eco.mk
include flow/eco_route.mk
