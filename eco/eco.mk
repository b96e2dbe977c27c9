# Kit update: banned cells and scaled wire capacitance, derived from the installed platform
KIT_DIR := build/kit_update
KIT_FILES := $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules
# the Liberty files that eco/kit_update.py reads
KIT_LIBERTY_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
KIT_SOURCES := $(foreach flavour,$(foreach vt,LVT RVT SLVT,$(addprefix $(vt)_,SS TT FF)), \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(flavour),$(KIT_LIBERTY_GROUPS)))) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
# The netlist is no prerequisite, so that the check never starts a flow stage.
BANNED_NETLIST ?= build/flow_eco/final.v

.PHONY: kit-update check-banned

kit-update: $(KIT_FILES)

$(KIT_DIR)/kit_update.inputs: eco/kit_update.py $(KIT_SOURCES) FORCE
	$(content_stamp)

# The script writes every file or none, so one stamp serves all three.
$(KIT_FILES) &: $(KIT_DIR)/kit_update.inputs
	python3 eco/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)

check-banned: $(KIT_DIR)/banned_cells.txt
	python3 scripts/check_banned.py $(BANNED_NETLIST) --banned $<

# The ECO on the frozen routed database: the banned gates replaced and their nets routed again
# (flow/eco_route.tcl), Vt swaps for setup at the slow corner and for hold at the fast one under
# the new RC, then the final database, netlist, SPEF and GDS. The frozen design's stages are not
# touched.
ECO_DIR ?= build/flow_eco
KIT_ENV = KIT_RC=$(KIT_DIR)/setRC.tcl KIT_RULES=$(KIT_DIR)/rcx_patterns.rules KIT_BANNED=$(KIT_DIR)/banned_cells.txt
KIT_SCRIPTS := eco/kit_edits.tcl flow/platform.tcl flow/eco_route.tcl flow/eco_place.tcl flow/eco.tcl flow/eco_swaps.tcl \
  flow/final.tcl flow/routed.tcl constraints/func.sdc

.PHONY: eco-kit eco-kit-gds

eco-kit: $(ECO_DIR)/final.odb
eco-kit-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/lib/fakeregfile_128x64.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/kit_route.inputs: $(FLOW_DIR)/final.odb $(KIT_FILES) $(KIT_SCRIPTS) FORCE
	$(content_stamp)

# The edits and their placement in one session, the detailed route in another that holds no
# timing data, at the routed ECO's pinned thread count; a route that stops on pins without
# access lists their nets, which the next attempt routes again too (flow/eco_route.tcl).
$(ECO_DIR)/kit_route_placed.odb: $(ECO_DIR)/kit_route.inputs $(ECO_DIR)/lib/fakeregfile_128x64.lib
	rm -f $(ECO_DIR)/kit_route_access_nets.txt
	ECO_STEP=place CORNERS=slow FLOW_DIR=$(ECO_DIR) $(KIT_ENV) ECO_SOURCE=$(FLOW_DIR)/final.odb \
	  ECO_EDITS=eco/kit_edits.tcl ECO_TARGET=$(ECO_DIR)/kit_route.odb \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_DIR)/kit_place.log

$(ECO_DIR)/kit_route.odb: $(ECO_DIR)/kit_route_placed.odb
	for attempt in 1 2 3 4; do \
	  ECO_STEP=route CORNERS=slow FLOW_DIR=$(ECO_DIR) $(KIT_ENV) ECO_TARGET=$@ \
	    openroad -exit -no_init -no_splash -threads $(ECO_ROUTE_THREADS) flow/eco_route.tcl 2>&1 | \
	    tee $(ECO_DIR)/kit_route_$$attempt.log && exit 0; \
	  grep -q 'run again' $(ECO_DIR)/kit_route_$$attempt.log || exit 1; \
	done; exit 1

$(ECO_DIR)/kit_setup.swaps: $(ECO_DIR)/kit_route.odb
	CORNERS=slow FLOW_DIR=$(ECO_DIR) $(KIT_ENV) ECO_DATABASE=$< ECO_EARLIER="" ECO_TARGET=kit_setup.swaps \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/kit_setup.log

# drivers of edges near the slew limit under the new RC take SLVT (eco/kit_slew.tcl)
$(ECO_DIR)/kit_slew.swaps: $(ECO_DIR)/kit_route.odb $(ECO_DIR)/kit_setup.swaps eco/kit_slew.tcl
	CORNERS=slow FLOW_DIR=$(ECO_DIR) $(KIT_ENV) ECO_DATABASE=$< ECO_EARLIER=kit_setup.swaps ECO_TARGET=kit_slew.swaps \
	  $(OPENROAD) eco/kit_slew.tcl 2>&1 | tee $(ECO_DIR)/kit_slew.log

$(ECO_DIR)/kit_hold.swaps: $(ECO_DIR)/kit_route.odb $(ECO_DIR)/kit_setup.swaps $(ECO_DIR)/kit_slew.swaps
	CORNERS=fast FLOW_DIR=$(ECO_DIR) $(KIT_ENV) ECO_DATABASE=$< ECO_EARLIER="kit_setup.swaps kit_slew.swaps" \
	  ECO_TARGET=kit_hold.swaps $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/kit_hold.log

$(ECO_DIR)/final.odb: $(ECO_DIR)/kit_route.odb $(ECO_DIR)/kit_setup.swaps $(ECO_DIR)/kit_slew.swaps $(ECO_DIR)/kit_hold.swaps
	CORNERS=slow FLOW_DIR=$(ECO_DIR) $(KIT_ENV) FINAL_SOURCE=kit_route.odb \
	  FINAL_SWAPS="kit_setup.swaps kit_slew.swaps kit_hold.swaps" \
	  $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_DIR)/final.log

$(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(FLOW_DIR)/klayout.lyt
	cp $(FLOW_DIR)/klayout.lyt $(FLOW_DIR)/klayout_tech.lef $(ECO_DIR)/
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$< \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log

# hand-off views of the ECO database, as make views writes them for the frozen design: GDS,
# LEF, Liberty per corner (one corner a session, from the ECO's SPEF of the kit update's
# extraction rules), netlist, SPEF and SDC
ECO_VIEWS := $(ECO_DIR)/views

.PHONY: eco-views

eco-views: $(ECO_VIEWS)/affine_mc_slow.lib $(ECO_VIEWS)/affine_mc_typical.lib $(ECO_VIEWS)/affine_mc_fast.lib $(ECO_DIR)/final.gds
	cp $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_VIEWS)/
	cp constraints/func.sdc constraints/shift.sdc $(ECO_VIEWS)/

$(ECO_VIEWS)/affine_mc_%.lib: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef flow/views.tcl flow/routed.tcl constraints/func.sdc
	CORNERS=$* FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_DIR)/views_$*.log
