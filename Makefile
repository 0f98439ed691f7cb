# Espinho-SPI4 build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON_EXE ?= python3
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/espinho/base
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/espinho/base

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route eco finish flow views picture ci-flow lockstep

synth:
	$(ORFS) synth

$(RESULTS)/outline.mk: $(RESULTS)/1_synth.odb flow/outline.py
	$(PYTHON_EXE) flow/outline.py --report $(REPORTS)/synth_stat.txt --output $@

floorplan: synth $(RESULTS)/outline.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Timing ECO on the routed database, once: the result replaces the routed
# database, and the routed database before it is kept beside it. The wires
# are extracted in a session of their own (flow/eco_rcx.tcl), and their
# capacitance is scaled per corner as sign-off scales it (C_UNIT 1.12 slow,
# 0.88 fast); flow/eco_shift.tcl lists the shift-mode hold misses, and
# flow/eco.tcl repairs and routes the changes in one session, and
# flow/eco_check.tcl finds the nets that a new extraction reads open;
# flow/eco_reroute.tcl routes those again once, and the check must then pass.
eco: $(RESULTS)/5_eco.done

$(RESULTS)/5_eco.done: | route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_rcx.tcl RUN_LOG_NAME_STEM=5_3_eco_rcx \
		ECO_RCX_DB=5_route.odb ECO_RCX_SPEF=5_eco_nominal.spef
	grep -q '^\*C_UNIT 1 PF$$' $(RESULTS)/5_eco_nominal.spef
	sed '1,50s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(RESULTS)/5_eco_nominal.spef > $(RESULTS)/5_eco_slow.spef
	sed '1,50s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(RESULTS)/5_eco_nominal.spef > $(RESULTS)/5_eco_fast.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_rcx.tcl RUN_LOG_NAME_STEM=5_6_eco_rcx \
		ECO_RCX_DB=5_route_eco.odb ECO_RCX_SPEF=5_eco_check.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_7_eco_check \
		ECO_CHECK_DB=5_route_eco.odb ECO_CHECK_SPEF=5_eco_check.spef ECO_OPEN_NETS=5_eco_open_nets.txt || { \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_8_eco_reroute \
		ECO_OPEN_NETS=5_eco_open_nets.txt && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_rcx.tcl RUN_LOG_NAME_STEM=5_9_eco_rcx \
		ECO_RCX_DB=5_route_eco.odb ECO_RCX_SPEF=5_eco_check.spef && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_10_eco_check \
		ECO_CHECK_DB=5_route_eco.odb ECO_CHECK_SPEF=5_eco_check.spef; }
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_before_eco.odb
	mv $(RESULTS)/5_route_eco.odb $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/5_eco_nominal.spef $(RESULTS)/5_eco_slow.spef $(RESULTS)/5_eco_fast.spef $(RESULTS)/5_eco_check.spef $(RESULTS)/5_eco_open_nets.txt
	mv $(RESULTS)/5_eco_shift_hold.txt $(REPORTS)/5_eco_shift_hold.txt
	touch $@

# ECO=1, the default, runs the ECO stage between routing and finishing;
# ECO=0 finishes the routed database as it is.
ECO ?= 1
ifeq ($(ECO),1)
finish: eco
else
finish: route
endif
	$(ORFS) finish

flow: finish

# Hand-off views: GDS, abstract LEF, Liberty at each corner, netlist, SPEF
# and SDC. Each Liberty view is written in a session of its own with one
# corner loaded, because with several loaded the fast view takes the slow
# corner's delays, and from the constraints without their input driving
# cells, which the model builder would count into every arc.
# The SPEF views scale the extracted capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, as the sign-off timing does. VIEWS_VARIANT names
# the flow variant whose final database is read; only base is built first.
VIEWS ?= build/views
VIEWS_VARIANT ?= base
VIEWS_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/espinho/$(VIEWS_VARIANT)
VIEWS_SESSION = VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) \
	openroad -exit -no_splash -threads 4 scripts/write_views.tcl
VIEWS_CHECK_WORK ?= build/checks/views

.PHONY: views-check
views: $(if $(filter base,$(VIEWS_VARIANT)),finish)
	mkdir -p $(VIEWS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/espinho.gds
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(VIEWS_RESULTS)/6_final.spef > $(VIEWS)/espinho_slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(VIEWS_RESULTS)/6_final.spef > $(VIEWS)/espinho_fast.spef
	head -20 $(VIEWS)/espinho_slow.spef | grep -q '^\*C_UNIT 1.12 PF$$'
	head -20 $(VIEWS)/espinho_fast.spef | grep -q '^\*C_UNIT 0.88 PF$$'
	VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_WRITE="sdc netlist lef" $(VIEWS_SESSION)
	VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_WRITE=liberty $(VIEWS_SESSION)
	VIEWS_CORNER=fast VIEWS_MODE=func VIEWS_WRITE=liberty $(VIEWS_SESSION)
	VIEWS_CORNER=slow VIEWS_MODE=shift VIEWS_WRITE=sdc $(VIEWS_SESSION)

views-check:
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS) --odb $(VIEWS_RESULTS)/6_final.odb --work $(VIEWS_CHECK_WORK)

# Placed picture for the documents
PICTURE_ODB ?= $(RESULTS)/3_place.odb
picture:
	python3 flow/picture.py $(PICTURE_ODB) doc/layout.png

# CI: synthesis through global placement with the chains stitched, in a
# variant of its own. Global placement skips its routability pass, which only
# moves cells, to keep CI short.
CI_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/espinho/ci
CI_REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/espinho/ci
CI_PLACED := $(CI_RESULTS)/3_3_place_gp.odb
CI_ORFS = $(ORFS) FLOW_VARIANT=ci GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1

ci-flow:
	$(CI_ORFS) synth
	$(PYTHON_EXE) flow/outline.py --report $(CI_REPORTS)/synth_stat.txt --output $(CI_RESULTS)/outline.mk
	$(CI_ORFS) floorplan
	$(CI_ORFS) $(CI_PLACED)
	@status=0; \
	for mode in func shift; do \
		echo "ci-flow: checking the placed database in $$mode mode"; \
		CHECK_ODB=$(CI_PLACED) CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc \
			$(CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode || status=1; \
	done; \
	echo "ci-flow: checking floorplan and scan"; \
	python3 scripts/check_layout.py $(CI_PLACED) || status=1; \
	echo "ci-flow: early sign-off run"; \
	signoff run signoff/espinho.toml --early $(CI_PLACED) --out $(WORK_HOME)/ci-early || status=1; \
	if [ $$status -ne 0 ]; then echo "ci-flow: FAIL"; exit 1; fi; \
	echo "ci-flow: PASS"

# Project checks outside sign-off
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
PLACED_ODB ?= $(RESULTS)/3_place.odb
SCAN_ODB ?= $(RESULTS)/6_final.odb

.PHONY: density detours fourstate latency slack clocks fit-check utilization scan-shift model ci

# FOURSTATE_NETLIST simulates that netlist, such as a final 6_final.v
FOURSTATE_NETLIST ?=
fourstate:
	$(PYTHON_EXE) scripts/fourstate.py $(if $(FOURSTATE_NETLIST),--netlist $(FOURSTATE_NETLIST))

latency:
	$(PYTHON_EXE) scripts/latency.py


# Setup slack at the slow corner after the tree, on placement estimates
SLACK_ODB ?= $(CLOCK_ODB)
slack:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slack.tcl RUN_LOG_NAME_STEM=slack \
		SLACK_ODB=$(SLACK_ODB) SLACK_SDC=$(CURDIR)/constraints/func.sdc SLACK_PROPAGATED=1

# Each corner may take its own parasitics (CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST),
# and both corners' crossing tables are joined in CROSSING_REPORT.
CLOCK_SPEF ?=
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)
CLOCK_REPORT_DIR ?= build/checks/clocks
CROSSING_REPORT ?= $(CLOCK_REPORT_DIR)/crossings.txt
clocks:
	@status=0; \
	for corner in slow fast; do \
		spef=$(CLOCK_SPEF_SLOW); \
		if [ $$corner = fast ]; then spef=$(CLOCK_SPEF_FAST); fi; \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner RC_CORNER=$$corner CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) \
			LAYER_PARASITICS_FILE=$(CURDIR)/flow/setrc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
			openroad -exit -no_splash -threads 4 scripts/clock_report.tcl || status=1; \
	done; \
	$(PYTHON_EXE) scripts/crossing_report.py --slow $(CLOCK_REPORT_DIR)/crossings_slow.txt \
		--fast $(CLOCK_REPORT_DIR)/crossings_fast.txt --output $(CROSSING_REPORT) || status=1; \
	if [ $$status -ne 0 ]; then echo FAIL; exit 1; fi

# Routed wire against each net's half-perimeter: an analysis, not a check
DETOUR_ODB ?= $(RESULTS)/6_final.odb
# DETOUR_GUIDES takes each net's length from a global route's guides instead
DETOUR_GUIDES ?=
detours:
	DETOUR_ODB=$(DETOUR_ODB) DETOUR_GUIDES=$(DETOUR_GUIDES) openroad -python -exit scripts/detours.py

# Cell density of a logic region, whole and by 200 um tile: an analysis
DENSITY_ODB ?= $(RESULTS)/4_cts.odb
DENSITY_REGION ?= west
density:
	DENSITY_ODB=$(DENSITY_ODB) DENSITY_REGION=$(DENSITY_REGION) openroad -python -exit scripts/region_density.py
# Wire fit: the worst setup endpoints on the global route's estimates, timed
# again on the extracted wires of the same database
FIT_ODB ?= $(RESULTS)/6_final.odb
FIT_ESTIMATE ?= $(RESULTS)/5_1_grt_estimate_global_routing_slow.spef
FIT_EXTRACTED ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
fit-check:
	FIT_ODB=$(FIT_ODB) FIT_ESTIMATE=$(FIT_ESTIMATE) FIT_EXTRACTED=$(FIT_EXTRACTED) \
		FIT_SDC=$(CURDIR)/constraints/func.sdc \
		openroad -exit -no_splash -threads 4 scripts/fit_check.tcl

utilization:
	$(PYTHON_EXE) scripts/utilization.py $(PLACED_ODB)

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py $(SCAN_ODB)

model:
	$(MAKE) -C model model

# Feed points of the drop analysis, from the routed grid
power-sources:
	POWER_ODB=$(RESULTS)/6_final.odb POWER_TOML=$(CURDIR)/signoff/power_sources.toml \
		openroad -exit -no_splash -threads 4 scripts/power_sources.tcl

# Sign-off of the routed level: the flow to GDS, the sign-off command and the
# project's own checks. Every step runs, and the last line counts them.
FINAL_ODB := $(RESULTS)/6_final.odb
SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_CORES ?= 8

.PHONY: power-sources signoff
signoff:
	@mkdir -p build
	@passed=0; failed=0; \
	step() { name=$$1; shift; echo "signoff: $$name"; \
		if "$$@"; then passed=$$((passed + 1)); echo "signoff: $$name passed"; \
		else failed=$$((failed + 1)); echo "signoff: $$name FAILED"; fi; }; \
	step "flow to GDS" $(MAKE) flow; \
	step "supply feed points" $(MAKE) power-sources; \
	step "sign-off run ended (its SIGNOFF line is the verdict: only SIGNOFF PASS signs off)" signoff run signoff/espinho.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT); \
	step "utilization" $(MAKE) utilization PLACED_ODB=$(FINAL_ODB); \
	step "clock trees and crossings" $(MAKE) clocks CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(RESULTS)/6_final.spef; \
	step "latency bounds" $(MAKE) latency; \
	step "four-state reset" $(MAKE) fourstate FOURSTATE_NETLIST=$(RESULTS)/6_final.v; \
	step "scan shift" $(MAKE) scan-shift SCAN_ODB=$(FINAL_ODB); \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration: every step runs, and the last line counts them
ci:
	@mkdir -p build
	@passed=0; failed=0; \
	step() { name=$$1; shift; echo "ci: $$name"; \
		if "$$@"; then passed=$$((passed + 1)); echo "ci: $$name passed"; \
		else failed=$$((failed + 1)); echo "ci: $$name FAILED"; fi; }; \
	step "sign-off lock, design, bench, coverage and mutants" \
		signoff run signoff/espinho.toml --only lock,design,bench,coverage,mutants --out build/ci-signoff; \
	step "reference model self-test" python3 model/espinho_model.py --self-test; \
	step "test vectors match the model" python3 model/make_vectors.py --check; \
	step "flow through global placement" $(MAKE) ci-flow; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Compare reworked units with an earlier revision, cycle by cycle
lockstep:
	$(MAKE) -C tests/lockstep BUILD=$(CURDIR)/build/lockstep
