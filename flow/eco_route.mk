# Routed ECO: the routed database with the Vt swaps, closure edits made in place, and only the
# changed nets routed again; timing of the source and of the result in each mode and corner
ECO_ROUTE_EDITS ?= flow/eco_closure_edits.tcl
ECO_ROUTE_SWAPS ?= eco_setup.swaps eco.swaps
ECO_ROUTE_SCRIPTS := flow/platform.tcl flow/eco_route.tcl flow/eco_place.tcl flow/eco_swaps.tcl \
  flow/eco_timing.tcl flow/routed.tcl constraints/func.sdc constraints/shift.sdc
ECO_ROUTE_CHECKS := func_slow func_fast shift_slow shift_fast
# The routing session runs alone: it holds about the memory of a full route, and its thread
# count is pinned, since the router's result depends on it.
ECO_ROUTE_THREADS ?= 14

.PHONY: eco-route eco-route-gds eco-route-timing

eco-route: $(FLOW_DIR)/eco_route.odb
eco-route-gds: $(FLOW_DIR)/eco_route.gds
eco-route-timing: $(foreach check,$(ECO_ROUTE_CHECKS),$(FLOW_DIR)/eco_source_$(check).txt $(FLOW_DIR)/eco_route_$(check).txt)

$(FLOW_DIR)/eco_route.inputs: private STAGE_SETTINGS = ECO_ROUTE_EDITS=$(ECO_ROUTE_EDITS) ECO_ROUTE_SWAPS=$(ECO_ROUTE_SWAPS)
$(FLOW_DIR)/eco_route.inputs: $(FLOW_DIR)/route.odb $(addprefix $(FLOW_DIR)/,$(ECO_ROUTE_SWAPS)) \
  $(ECO_ROUTE_EDITS) $(ECO_ROUTE_SCRIPTS) FORCE
	$(content_stamp)

# extraction of the source, which the timing session writes when its SPEF is missing
$(FLOW_DIR)/eco_source.spef: $(FLOW_DIR)/route.odb $(addprefix $(FLOW_DIR)/,$(ECO_ROUTE_SWAPS)) \
  flow/eco_timing.tcl flow/routed.tcl flow/platform.tcl
	rm -f $@
	CORNERS=slow TIMING_MODE=func TIMING_DATABASE=$(FLOW_DIR)/route.odb \
	  TIMING_SWAPS="$(addprefix $(FLOW_DIR)/,$(ECO_ROUTE_SWAPS))" TIMING_SPEF=$@ \
	  $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(FLOW_DIR)/eco_source_spef.log

# The stage edits in two sessions, at the fast corner and then at the slow one, and routes in a
# session of its own, which holds no parasitics. One corner a session: with both loaded, the csr
# clock, generated at its gate, took the slow latency at the fast corner too (worst hold
# -127.2 ps against sign-off's -13.6). Edits at FF alone left one scan input 0.4 ps short of
# hold at SS and a scan connection with a 331 ps edge there (eco-3's first try). The second
# session reads the source's extraction, which no longer fits the nets that the first changed;
# it leaves their slew alone and routes them too.
$(FLOW_DIR)/eco_route_fast_placed.odb: $(FLOW_DIR)/eco_route.inputs $(FLOW_DIR)/eco_source.spef
	ECO_STEP=place CORNERS=fast ECO_SOURCE=$(FLOW_DIR)/route.odb \
	  ECO_SWAPS="$(addprefix $(FLOW_DIR)/,$(ECO_ROUTE_SWAPS))" ECO_SOURCE_SPEF=$(FLOW_DIR)/eco_source.spef \
	  ECO_EDITS=$(ECO_ROUTE_EDITS) ECO_TARGET=$(FLOW_DIR)/eco_route_fast.odb \
	  $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/eco_place_fast.log

$(FLOW_DIR)/eco_route_placed.odb: $(FLOW_DIR)/eco_route_fast_placed.odb
	rm -f $(FLOW_DIR)/eco_route_access_nets.txt
	ECO_STEP=place CORNERS=slow ECO_SOURCE=$< ECO_SOURCE_SPEF=$(FLOW_DIR)/eco_source.spef \
	  ECO_PRIOR_NETS=$(FLOW_DIR)/eco_route_fast_nets.txt ECO_EDITS=$(ECO_ROUTE_EDITS) \
	  ECO_TARGET=$(FLOW_DIR)/eco_route.odb $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/eco_place.log

# A run that stops on pins without access lists their nets, which the next run routes again too.
$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/eco_route_placed.odb
	for attempt in 1 2 3 4; do \
	  ECO_STEP=route CORNERS=fast ECO_TARGET=$@ \
	    openroad -exit -no_init -no_splash -threads $(ECO_ROUTE_THREADS) flow/eco_route.tcl 2>&1 | \
	    tee $(FLOW_DIR)/eco_route_$$attempt.log && exit 0; \
	  grep -q 'run again' $(FLOW_DIR)/eco_route_$$attempt.log || exit 1; \
	done; exit 1

$(FLOW_DIR)/eco_route.def: $(FLOW_DIR)/eco_route.odb

# extraction of the result, which the timing session writes when its SPEF is missing
$(FLOW_DIR)/eco_route.spef: $(FLOW_DIR)/eco_route.odb
	rm -f $@
	CORNERS=slow TIMING_MODE=func TIMING_DATABASE=$< TIMING_SPEF=$@ \
	  $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(FLOW_DIR)/eco_route_spef.log

# one session a mode and corner
eco_mode = $(word 1,$(subst _, ,$(1)))
eco_corner = $(word 2,$(subst _, ,$(1)))

$(FLOW_DIR)/eco_source_%.txt: $(FLOW_DIR)/eco_source.spef
	CORNERS=$(call eco_corner,$*) TIMING_MODE=$(call eco_mode,$*) TIMING_DATABASE=$(FLOW_DIR)/route.odb \
	  TIMING_SWAPS="$(addprefix $(FLOW_DIR)/,$(ECO_ROUTE_SWAPS))" TIMING_SPEF=$< \
	  $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $@

$(FLOW_DIR)/eco_route_%.txt: $(FLOW_DIR)/eco_route.spef
	CORNERS=$(call eco_corner,$*) TIMING_MODE=$(call eco_mode,$*) TIMING_DATABASE=$(FLOW_DIR)/eco_route.odb \
	  TIMING_SPEF=$< $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $@

# GDS of the ECO database, streamed as the final GDS is, from the DEF beside it
$(FLOW_DIR)/eco_route.gds: $(FLOW_DIR)/eco_route.def $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$< \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/eco_route_gds.log
