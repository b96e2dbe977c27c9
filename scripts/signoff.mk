# Sign-off of both levels: make signoff builds and signs off the frozen design (affine_mc) and
# then the kit-update ECO (affine_mc_eco); make signoff-frozen and make signoff-eco run one each.
# Each is the signoff command, then the project's own checks on that layout; the ECO has two
# checks more.
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG ?= signoff/affine_mc.toml
POWER_BUSY ?= scripts/power_busy.toml
POWER_IDLE ?= scripts/power_idle.toml
# the ECO's folders, as eco/eco.mk names them (that file is read after this one)
ECO_DIR ?= build/flow_eco
KIT_DIR ?= build/kit_update
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
OWN_DIR ?= build/signoff/own
FINAL_DB ?= $(FLOW_DIR)/final.odb
FINAL_NETLIST ?= $(FLOW_DIR)/final.v
FINAL_GDS ?= $(FLOW_DIR)/final.gds
OWN_OPENROAD := timeout 1800 openroad -exit -no_init -no_splash -threads 1
POWER_CORNER := $(shell sed -n '/^\[power\]/,/^\[/s/^corner *= *"\(.*\)"/\1/p' signoff/affine_mc.limits.toml)
OWN_CHECKS ?= floorplan slvt_share scan_shift reset_known idle_power
ECO_OWN_CHECKS := floorplan slvt_share scan_shift reset_known idle_power banned eco_changes

.PHONY: signoff signoff-frozen signoff-eco signoff-one own-checks $(addprefix own-,$(ECO_OWN_CHECKS))

# The ECO starts from the frozen database, so the frozen level is built first and the ECO on
# it. The two sign-off runs, each with its own checks, then go side by side at SIDE_JOBS each,
# with their make output in build/signoff/make_frozen.log and make_eco.log. Each runs even when
# the other fails, and the target fails if either did.
SIDE_JOBS ?= 7
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

signoff:
	@frozen=0; eco=0; \
	$(SUBMAKE) $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS) || frozen=1; \
	if [ $$frozen = 0 ]; then $(SUBMAKE) $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.gds || eco=1; \
	else eco=1; fi; \
	mkdir -p build/signoff; \
	if [ $$frozen = 0 ]; then \
	  $(SUBMAKE) signoff-frozen SIGNOFF_JOBS=$(SIDE_JOBS) > build/signoff/make_frozen.log 2>&1 & frozen_job=$$!; fi; \
	if [ $$eco = 0 ]; then \
	  $(SUBMAKE) signoff-eco SIGNOFF_JOBS=$(SIDE_JOBS) > build/signoff/make_eco.log 2>&1 & eco_job=$$!; fi; \
	if [ -n "$$frozen_job" ]; then wait $$frozen_job || frozen=1; tail -20 build/signoff/make_frozen.log; fi; \
	if [ -n "$$eco_job" ]; then wait $$eco_job || eco=1; tail -20 build/signoff/make_eco.log; fi; \
	echo "make signoff: affine_mc $$([ $$frozen = 0 ] && echo passed || echo failed)," \
	  "affine_mc_eco $$([ $$eco = 0 ] && echo passed || echo failed)"; \
	exit $$((frozen + eco))

signoff-frozen: $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-one

# Every own check runs even when signoff or another check fails, and the target fails at the
# end if any of them did. Each check leaves NAME.log, and NAME.pass only when it passed.
signoff-one: $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS) $(SRAM_LIB)
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(OWN_DIR)/signoff.log; \
	  echo $$? > $(OWN_DIR)/signoff.status
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory own-checks
	@grep -h -E '^(ok|MISS) ' $(addprefix $(OWN_DIR)/,$(addsuffix .log,$(OWN_CHECKS))) > $(OWN_DIR)/summary.txt || true
	@cat $(OWN_DIR)/summary.txt
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if [ ! -f $(OWN_DIR)/$$check.pass ]; then echo "own check $$check failed or did not run"; failed=1; fi; \
	done; \
	if [ "$$(cat $(OWN_DIR)/signoff.status)" != 0 ]; then echo "signoff run failed"; failed=1; fi; \
	exit $$failed

own-checks: $(addprefix own-,$(OWN_CHECKS))

# The ECO's database, netlist and GDS, its own configuration and power runs, and its own folder.
# Sign-off writes build/signoff/affine_mc_eco, whose frozen check gives the changed instances.
signoff-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-one SIGNOFF_CONFIG=signoff/affine_mc_eco.toml \
	  FINAL_DB=$(ECO_DIR)/final.odb FINAL_NETLIST=$(ECO_DIR)/final.v FINAL_GDS=$(ECO_DIR)/final.gds \
	  OWN_DIR=build/signoff/own-eco POWER_BUSY=scripts/power_busy_eco.toml \
	  POWER_IDLE=scripts/power_idle_eco.toml OWN_CHECKS="$(ECO_OWN_CHECKS)"

# no banned cell in the netlist (eco/README.rst)
own-banned: $(KIT_DIR)/banned_cells.txt
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/banned.pass
	python3 scripts/check_banned.py $(FINAL_NETLIST) --banned $< 2>&1 | tee $(OWN_DIR)/banned.log
	touch $(OWN_DIR)/banned.pass

# the ECO's changed instances and nets, from sign-off's frozen check
own-eco_changes:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/eco_changes.pass
	python3 scripts/eco_changes.py build/signoff/affine_mc_eco/report.json 2>&1 | tee $(OWN_DIR)/eco_changes.log
	touch $(OWN_DIR)/eco_changes.pass

# starting utilization, outline, pin sides, macros, chains and supplies on the final database
own-floorplan:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/floorplan.pass
	CHECK_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(OWN_DIR)/floorplan.log
	touch $(OWN_DIR)/floorplan.pass

own-slvt_share:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/slvt_share.pass
	SLVT_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OWN_DIR)/slvt_share.log
	touch $(OWN_DIR)/slvt_share.pass

# gate-level bench on the final netlist, four-state, with the kit's cell models
$(OWN_DIR)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR) $@

$(OWN_DIR)/netlist_tb.vvp: scripts/netlist_tb.sv $(FINAL_NETLIST) $(OWN_DIR)/cells.v tb/models/fakeregfile_128x64.sv
	timeout 1800 iverilog -g2012 -o $@ $^ > $(OWN_DIR)/netlist_tb.compile.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(OWN_DIR)/netlist_tb.compile.log | tail -20; exit 1; }

# The chain list is traced in the database, and the bench checks each chain's length and
# data against it.
own-scan_shift: $(OWN_DIR)/netlist_tb.vvp
	@rm -f $(OWN_DIR)/scan_shift.pass
	CHAIN_DB=$(FINAL_DB) CHAIN_LIST=$(OWN_DIR)/chains.txt $(OWN_OPENROAD) scripts/scan_chains.tcl 2>&1 | \
	  tee $(OWN_DIR)/scan_shift.log
	timeout 3600 vvp -n $< +test=scan_shift +chains=$(OWN_DIR)/chains.txt 2>&1 | tee -a $(OWN_DIR)/scan_shift.log
	grep -q '^scan_shift PASS$$' $(OWN_DIR)/scan_shift.log
	touch $(OWN_DIR)/scan_shift.pass

own-reset_known: $(OWN_DIR)/netlist_tb.vvp
	@rm -f $(OWN_DIR)/reset_known.pass
	timeout 1800 vvp -n $< +test=reset_known 2>&1 | tee $(OWN_DIR)/reset_known.log
	grep -q '^reset_known PASS$$' $(OWN_DIR)/reset_known.log
	touch $(OWN_DIR)/reset_known.pass

# idle power ratio from two signoff power runs, each over one window of the workload
# These runs read the final files that their configuration names, whatever FINAL_DB says.
own-idle_power:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/idle_power.pass
	-signoff run $(POWER_BUSY) --only power -j $(SIGNOFF_JOBS) --out $(OWN_DIR)/power_busy
	-signoff run $(POWER_IDLE) --only power -j $(SIGNOFF_JOBS) --out $(OWN_DIR)/power_idle
	tclsh scripts/idle_power_ratio.tcl $(OWN_DIR)/power_busy/report.json $(OWN_DIR)/power_idle/report.json \
	  $(POWER_CORNER) 2>&1 | tee $(OWN_DIR)/idle_power.log
	touch $(OWN_DIR)/idle_power.pass
