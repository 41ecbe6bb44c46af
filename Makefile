# ============================================================================
# Makefile
# Build of buddleia_wld from RTL through placement
# ============================================================================

SHELL       := /bin/bash
FLOW_BUILD  ?= build/flow
FLOW_LIB    ?= build/flow/lib
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_BUILD FLOW_LIB FLOW_HOME
export TMPDIR ?= /tmp

include flow/config.mk

RTL_FILES   ?= $(shell python3 scripts/rtl_files.py)
export RTL_FILES

PYTHON_EXE  ?= python3
YOSYS       := yosys -c
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
STAGE       := scripts/run_stage.sh

.PHONY: all lib synth floorplan pdn scan global-place place cts groute route close final handoff image check check-layout check-layout-faults early signoff ci model clean

all: place

# ----------------------------------------------------------------------------
# Run-time copies of the platform's Liberty
# ----------------------------------------------------------------------------

lib:
	@mkdir -p $(FLOW_LIB)
	@for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,TT,FF}_nldm_2{11120,20122,20123}.lib*; do \
	    name=$$(basename $$file .gz); \
	    [ -f $(FLOW_LIB)/$$name ] || { case $$file in *.gz) zcat $$file ;; *) cat $$file ;; esac > $(FLOW_LIB)/$$name.part && mv $(FLOW_LIB)/$$name.part $(FLOW_LIB)/$$name; }; \
	done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: lib
	@$(STAGE) $(FLOW_BUILD)/synth flow/settings.tcl flow/synth.tcl $(RTL_FILES) -- \
	    $(YOSYS) flow/synth.tcl

floorplan: synth
	@$(STAGE) $(FLOW_BUILD)/floorplan flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/bands.tcl flow/pins.tcl $(FLOW_BUILD)/synth/key -- \
	    $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(FLOW_BUILD)/pdn flow/settings.tcl flow/pdn.tcl $(FLOW_BUILD)/floorplan/key -- \
	    $(OPENROAD) flow/pdn.tcl

scan: pdn
	@$(STAGE) $(FLOW_BUILD)/scan flow/settings.tcl flow/scan.tcl flow/pins.tcl $(FLOW_BUILD)/pdn/key -- \
	    $(OPENROAD) flow/scan.tcl

# Global placement alone, without the timing-driven rounds, into its own
# folder. CI ends the flow here.
global-place: scan
	@$(STAGE) $(FLOW_BUILD)/global_place flow/settings.tcl flow/place.tcl flow/place_seed.txt flow/timing.tcl constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/scan/key -- \
	    env PLACE_STOP=global $(OPENROAD) flow/place.tcl

place: scan
	@$(STAGE) $(FLOW_BUILD)/place flow/settings.tcl flow/place.tcl flow/place_seed.txt flow/timing.tcl flow/summary.tcl constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/scan/key -- \
	    $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) $(FLOW_BUILD)/cts flow/settings.tcl flow/settings_backend.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan_enable.tcl flow/hold_shift.tcl flow/timing.tcl flow/summary.tcl flow/macro_hold.tcl constraints/func.sdc constraints/flow.sdc constraints/shift.sdc $(FLOW_BUILD)/place/key -- \
	    bash -c "$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/hold_shift.tcl"

# Global routing and the repair on global routes, then the detailed route
# as a stage of its own, which starts again from the repaired database.
groute: cts
	@$(STAGE) $(FLOW_BUILD)/groute flow/settings.tcl flow/settings_backend.tcl flow/groute.tcl flow/timing.tcl flow/summary.tcl flow/macro_hold.tcl constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/cts/key -- \
	    $(OPENROAD_ROUTE) flow/groute.tcl

route: groute
	@$(STAGE) $(FLOW_BUILD)/route flow/settings.tcl flow/settings_backend.tcl flow/route.tcl flow/timing.tcl flow/summary.tcl flow/macro_hold.tcl constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/groute/key -- \
	    $(OPENROAD_ROUTE) flow/route.tcl

# Closing ECO on the routed database at extracted parasitics: hold in shift,
# then transition, setup and hold in func, then detailed routing of the
# changed nets. Each repair session reads a SPEF that a session of its own
# extracted. Only the last session holds ROUTE_LOCK, when it is set.
close: route
	@$(STAGE) $(FLOW_BUILD)/close flow/settings.tcl flow/settings_backend.tcl flow/close.tcl flow/timing.tcl flow/summary.tcl flow/macro_hold.tcl constraints/func.sdc constraints/flow.sdc constraints/shift.sdc $(FLOW_BUILD)/route/key -- \
	    bash -c "for step in shift func; do env STEP=extract_\$$step $(OPENROAD) flow/close.tcl && env STEP=\$$step $(OPENROAD) flow/close.tcl || exit 1; done && \
	        env STEP=route \$${ROUTE_LOCK:+flock \$$ROUTE_LOCK} $(OPENROAD_ROUTE) flow/close.tcl"

# Vt swaps for setup and transition on the close stage's extraction, which
# change no wire; then the last data pins over the transition limit (faster
# flip-flops, buffers for far loads, and a detailed route of the changed
# nets); then fill, views and GDS.
final: close
	@$(STAGE) $(FLOW_BUILD)/final flow/settings.tcl flow/settings_backend.tcl flow/vt_swap.tcl flow/swap.tcl flow/slew.tcl flow/final.tcl flow/stream.py flow/timing.tcl constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/close/key -- \
	    bash -c "$(OPENROAD) flow/swap.tcl && env STEP=repair $(OPENROAD) flow/slew.tcl && \
	        env STEP=route $(OPENROAD_ROUTE) flow/slew.tcl && $(OPENROAD) flow/final.tcl"


# ----------------------------------------------------------------------------
# Integration views
# ----------------------------------------------------------------------------

# Views of one revision: REVISION, views folder, stage that made the
# database, and the mode files. The abstract stage checks the LEF against the
# floorplan's M7 bands.
define handoff_views
	@$(STAGE) $(FLOW_BUILD)/$(2)/abstract flow/settings.tcl flow/timing.tcl flow/handoff.tcl scripts/check_abstract.py \
	    $(FLOW_BUILD)/floorplan/m7_bands.txt $(FLOW_BUILD)/$(3)/key -- \
	    bash -c "env REVISION=$(1) VIEW=abstract $(OPENROAD) flow/handoff.tcl && \
	        python3 scripts/check_abstract.py $(FLOW_BUILD)/$(2)/$(DESIGN).lef $(FLOW_BUILD)/floorplan/m7_bands.txt"
	@for view in func shift SS TT FF; do \
	    $(STAGE) $(FLOW_BUILD)/$(2)/$$view flow/settings.tcl flow/timing.tcl flow/handoff.tcl $(4) $(FLOW_BUILD)/$(2)/abstract/key -- \
	        env REVISION=$(1) VIEW=$$view $(OPENROAD) flow/handoff.tcl || exit 1; \
	done
endef

# The B0 views follow once the ECO has written its database.
handoff: final
	$(call handoff_views,A0,handoff,final,constraints/func.sdc constraints/shift.sdc)
	@if [ -f $(FLOW_BUILD)/eco/key ]; then $(MAKE) --no-print-directory handoff-b0; fi

handoff-b0: eco
	$(call handoff_views,B0,handoff_b0,eco,constraints/func.sdc constraints/shift.sdc eco/b0_func.sdc eco/b0_shift.sdc eco/b0_margins.sdc)

image: place
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/place/$(DESIGN).def $(FLOW_BUILD)/place/$(DESIGN).png \
	    $(wildcard $(FLOW_BUILD)/judge/congestion.rpt)

# Global route of the placed database, outside the stages, to judge a
# placement; JUDGE_ARGS adds global_route options
.PHONY: judge-route
judge-route: place
	mkdir -p $(FLOW_BUILD)/judge
	set -o pipefail; env JUDGE_ODB=$(FLOW_BUILD)/place/$(DESIGN).odb JUDGE_OUT=$(FLOW_BUILD)/judge \
	    $(OPENROAD) scripts/route_judge.tcl | tee $(FLOW_BUILD)/judge/judge.log

# ----------------------------------------------------------------------------
# Revision B0
# ----------------------------------------------------------------------------

ECO_THREADS ?= $(THREADS)
OPENROAD_ECO := openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco-repair eco signoff-b0 check-layout-b0 handoff-b0

# The ECO reads the routed A0 database and writes B0 beside it, with the
# record of every instance it touched. Routing is a stage of its own, so
# that the repair can be run and judged while the machine is busy.
ECO_SOURCES := flow/settings.tcl flow/settings_backend.tcl flow/timing.tcl \
    constraints/func.sdc constraints/shift.sdc constraints/flow.sdc \
    eco/b0_margins.sdc eco/b0_flow.sdc eco/b0_shift.sdc

eco-repair: final
	@$(STAGE) $(FLOW_BUILD)/eco_repair $(ECO_SOURCES) eco/b0_extract.tcl eco/b0_repair.tcl $(FLOW_BUILD)/final/key -- \
	    bash -c "for step in shift func; do env STEP=\$$step $(OPENROAD_ECO) eco/b0_extract.tcl && env STEP=\$$step $(OPENROAD_ECO) eco/b0_repair.tcl || exit 1; done"

eco: eco-repair
	@$(STAGE) $(FLOW_BUILD)/eco $(ECO_SOURCES) flow/stream.py eco/b0_route.tcl eco/b0_extract.tcl flow/vt_swap.tcl eco/b0_setup.tcl eco/record.tcl $(FLOW_BUILD)/eco_repair/key -- \
	    bash -c "$(OPENROAD_ECO) eco/b0_route.tcl && env STEP=routed $(OPENROAD_ECO) eco/b0_extract.tcl && \
	        $(OPENROAD_ECO) eco/b0_setup.tcl && $(OPENROAD_ECO) eco/record.tcl"

# Vt share, hold buffers and clock tree of B0
check-layout-b0: eco
	env CHECK_CORNER=SS CHECK_ODB=$(FLOW_BUILD)/eco/$(DESIGN).odb openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_layout.tcl

signoff-b0: eco
	signoff run signoff/buddleia_wld_b0.toml -D flow=$(FLOW_BUILD)
	$(MAKE) check-layout-b0

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both read the legalized placement, or with PLACED=global-place the global
# placement that CI stops at.
PLACED      ?= place
PLACED_ODB  := $(if $(filter global-place,$(PLACED)),$(FLOW_BUILD)/global_place/$(DESIGN)_global.odb,$(FLOW_BUILD)/place/$(DESIGN).odb)

check: $(PLACED)
	env CHECK_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

early: $(PLACED)
	signoff run signoff/buddleia_wld.toml --early $(PLACED_ODB)

# Both sign-off configurations read their supply taps from one list, which
# must match the grid of the pdn stage. POWER_LIST names another list, to
# see the comparison fail.
POWER_LIST  ?= signoff/buddleia_wld.power.toml
.PHONY: power-sources
power-sources: pdn
	$(OPENROAD) scripts/power_sources.tcl > $(FLOW_BUILD)/pdn/power.toml
	@diff -u $(POWER_LIST) $(FLOW_BUILD)/pdn/power.toml > $(FLOW_BUILD)/pdn/power.diff || { \
	    echo "power-sources: $(POWER_LIST) differs from the grid of the pdn stage ($(FLOW_BUILD)/pdn/power.diff)"; exit 1; }
	@echo "power-sources: $(POWER_LIST) matches the grid of the pdn stage"

# Vt share, hold buffers, clock tree and M7 bands of the final layout, with
# the clock figures at both corners.
check-layout: final
	env CHECK_CORNER=SS openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_layout.tcl
	env CHECK_CORNER=FF openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_layout.tcl

# Each planted fault must make the layout check fail.
check-layout-faults: final
	@for fault in slvt hold skew m7; do \
	    if env CHECK_FAULT=$$fault openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_layout.tcl; then \
	        echo "check_layout passed with fault $$fault"; exit 1; \
	    fi; \
	done; echo "check_layout failed on every planted fault"

# The whole sign-off of both revisions and the project's own checks, from
# the committed files. Every part runs, and any miss fails the target.
signoff: final eco handoff
	@status=0; \
	signoff run signoff/buddleia_wld.toml -D flow=$(FLOW_BUILD) || status=1; \
	signoff run signoff/buddleia_wld_b0.toml -D flow=$(FLOW_BUILD) --out build/signoff/buddleia_wld_b0 || status=1; \
	$(MAKE) --no-print-directory check power-sources check-layout check-layout-b0 four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=eco || status=1; \
	exit $$status

ci:
	.ci/run

model:
	$(MAKE) -C murphi

clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: four-state

four-state:
	scripts/four_state.sh

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# Reads the database of SCAN_STAGE (scan, final or eco) as it stands and
# never rebuilds it.
SCAN_STAGE  ?= scan
.PHONY: scan-shift
scan-shift:
	env SCAN_ODB=$(FLOW_BUILD)/$(SCAN_STAGE)/$(DESIGN).odb SCAN_WORK=build/scanshift/$(SCAN_STAGE) scripts/scan_shift.sh
