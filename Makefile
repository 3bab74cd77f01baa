# Valleybrook-BF: RTL, bench, flow and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/valleybrook.toml
BUILD := build
THREADS ?= 8
OPENROAD_PYTHON := openroad -python -exit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all ci ci-signoff bench mutants coverage early signoff own-checks check-m7 check-vt check-cases handoff-checks hold-census clean
.PHONY: check-spares check-spares-bad

all: final

# Views, own checks and sign-off read the flow's final database.
RELEASE_ODB := build/flow/final.odb
RELEASE_GDS := build/flow/final.gds

include flow/flow.mk
include scripts/checks.mk

# checks that run on every landing
ci: ci-signoff early check-floorplan check-floorplan-bad check-cases xprop xprop-bad

# With the RTL frozen, coverage and mutants join the bench in CI.
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

# The cascade_sat run with a fault that the RTL and the model share: a sum of
# +2^25-1 flagged as clamped. The model agrees with the design, so the run must fail
# on its own expectation of CASCADE_SAT.
CASCADE_SAT_BAD := $(BUILD)/checks/cascade_sat_bad
CASCADE_SAT_BAD_LOG := $(CASCADE_SAT_BAD)/cascade_sat.log

.PHONY: cascade-sat-bench-bad
cascade-sat-bench-bad: $(CELL_MODELS)
	rm -rf $(CASCADE_SAT_BAD)
	mkdir -p $(CASCADE_SAT_BAD)
	cp -r rtl model $(CASCADE_SAT_BAD)/
	patch -p1 -s --fuzz=0 -d $(CASCADE_SAT_BAD) < tests/cases/cascade_sat_top_edge.patch
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
		--top-module valleybrook_tb -o bench --Mdir $(CASCADE_SAT_BAD)/obj $(CELL_MODELS) \
		$(addprefix $(CASCADE_SAT_BAD)/,$(RTL_FILES)) \
		$(CASCADE_SAT_BAD)/model/fakeram_256x64.sv $(CASCADE_SAT_BAD)/model/valleybrook_model.sv \
		tb/valleybrook_tb.sv > $(CASCADE_SAT_BAD)/build.log 2>&1 || { tail -20 $(CASCADE_SAT_BAD)/build.log; exit 1; }
	$(CASCADE_SAT_BAD)/obj/bench +test=cascade_sat +period_ns=0.8138 > $(CASCADE_SAT_BAD_LOG) 2>&1 || true
	@grep '^MISMATCH' $(CASCADE_SAT_BAD_LOG) | head -5
	@if grep -q '^BENCH FAIL' $(CASCADE_SAT_BAD_LOG) && \
		grep -q '^MISMATCH .* with every sum at a limit, expected CASCADE_SAT 0x00$$' $(CASCADE_SAT_BAD_LOG); then \
		echo "cascade-sat-bench-bad: the run failed on the shared fault, as it must"; \
	else echo "cascade-sat-bench-bad: the shared fault was not caught"; exit 1; fi

# own checks against the project's own bad inputs: each must fail
check-cases:
	! $(OPENROAD_PYTHON) scripts/check_m7_tracks.py -- --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef tests/cases/m7_track_bad.def
	! $(OPENROAD_PYTHON) scripts/check_m7_tracks.py -- --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef tests/cases/m7_track_via_bad.def
	$(OPENROAD_PYTHON) scripts/check_m7_tracks.py -- --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef tests/cases/m7_track_good.def
	! $(OPENROAD_PYTHON) scripts/check_vt_mix.py -- --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	    tests/cases/vt_mix_over_cap.def

check-m7:
	$(OPENROAD_PYTHON) scripts/check_m7_tracks.py -- $(RELEASE_ODB)

check-vt:
	$(OPENROAD_PYTHON) scripts/check_vt_mix.py -- $(RELEASE_ODB)

# Spare cells by kind against the plan that the global placement stage wrote
SPARE_DB ?= $(RELEASE_ODB)
SPARE_PLAN ?= $(BUILD)/flow/spares.plan
# SPARE_CHANGE names the change file of a metal-only change, whose spares are then
# held to the nets that it names.
SPARE_CHANGE ?=
SPARE_REPORT := $(OPENROAD_PYTHON) scripts/spare_report.py --
SPARE_USE := $(if $(SPARE_CHANGE),--change $(SPARE_CHANGE))
SPARE_FAULTS := reach output tie clock chain $(if $(SPARE_CHANGE),used)
SPARE_BAD := $(BUILD)/checks/spares

check-spares:
	$(SPARE_REPORT) $(SPARE_DB) --plan $(SPARE_PLAN) $(SPARE_USE)

# One copy of the database for each planted fault. Each report must exit non-zero
# with a FAIL line that names its fault.
check-spares-bad:
	@mkdir -p $(SPARE_BAD)
	@for fault in $(SPARE_FAULTS); do \
		$(OPENROAD_PYTHON) tests/cases/spare_faults.py -- $(SPARE_DB) $(SPARE_BAD)/$$fault.odb --fault $$fault $(SPARE_USE) \
			> $(SPARE_BAD)/$$fault.plant.log 2>&1 || { cat $(SPARE_BAD)/$$fault.plant.log; exit 1; }; \
		grep '^spare_faults:' $(SPARE_BAD)/$$fault.plant.log; \
		if $(SPARE_REPORT) $(SPARE_BAD)/$$fault.odb $(SPARE_USE) > $(SPARE_BAD)/$$fault.log 2>&1; then \
			echo "check-spares-bad $$fault: the report passed"; exit 1; fi; \
		grep "^FAIL $$fault:" $(SPARE_BAD)/$$fault.log | head -3 || { echo "check-spares-bad $$fault: no FAIL $$fault line"; exit 1; }; \
		echo "check-spares-bad $$fault: failed, as it must"; \
	done

# The hand-off views against each other, and eight of them in a row with their bad
# inputs. They read build/views alone, so they need views from a routed database.
handoff-checks: check-views check-views-bad top-check top-check-bad

# Floorplan, scan and spare targets, scan shift and four-state reset simulation on the routed design
own-checks: check-m7 check-vt check-spares check-spares-bad $(BUILD)/views/valleybrook.v
	$(MAKE) check-floorplan PLACED_ODB=$(RELEASE_ODB)
	$(MAKE) scan-sim SCAN_DB=$(RELEASE_ODB)
	$(MAKE) xprop SYNTH_NETLIST=$(BUILD)/views/valleybrook.v
	$(MAKE) handoff-checks

# SIGNOFF_FLAGS takes --record for a run whose figures go to runs/signoff.csv, or --release;
# the sign-off command refuses the two together.
SIGNOFF_FLAGS ?=
signoff: final views own-checks
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# Hold buffers of the final database by load, asking check, chain skew and power,
# and the clock tree. It reads the parasitics, power table and report of a full
# sign-off run.
CENSUS_RUN ?= $(BUILD)/signoff/valleybrook
hold-census:
	@mkdir -p $(BUILD)/checks/census
	CENSUS_ODB=$(RELEASE_ODB) CENSUS_SPEF_DIR=$(CENSUS_RUN)/parasitics \
	CENSUS_POWER=$(CENSUS_RUN)/power/instances.tsv CENSUS_SIGNOFF_REPORT=$(CENSUS_RUN)/report.json \
	CENSUS_OUT=$(BUILD)/checks/census/hold_census.rpt \
	openroad -no_init -no_splash -threads 4 -exit scripts/hold_census.tcl > $(BUILD)/checks/census/hold_census.log \
	    || { grep -h '^FAIL' $(BUILD)/checks/census/hold_census.log || echo "FAIL hold census: openroad stopped, see $(BUILD)/checks/census/hold_census.log"; exit 1; }
	@cat $(BUILD)/checks/census/hold_census.rpt

# The census on planted bad inputs. Each run must exit non-zero with a FAIL line
# that names its fault.
# $(1): case name, $(2): parasitics directory, $(3): power table, $(4): text the FAIL line must hold
CENSUS_BAD := $(BUILD)/checks/census/bad
define census_bad_run
	@if CENSUS_ODB=$(RELEASE_ODB) CENSUS_SPEF_DIR=$(2) CENSUS_POWER=$(3) \
	    CENSUS_SIGNOFF_REPORT=$(CENSUS_RUN)/report.json CENSUS_OUT=$(CENSUS_BAD)/$(1).rpt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/hold_census.tcl > $(CENSUS_BAD)/$(1).log 2>&1; then \
	    echo "hold-census-bad $(1): the census passed"; exit 1; fi
	@grep -h '^FAIL' $(CENSUS_BAD)/$(1).log
	@grep -q '^FAIL hold census: .*$(4)' $(CENSUS_BAD)/$(1).log || { echo "hold-census-bad $(1): no FAIL line names $(4)"; exit 1; }
	@echo "hold-census-bad $(1): failed, as it must"
endef

.PHONY: hold-census-bad
hold-census-bad:
	bash tests/cases/census_faults.sh $(CENSUS_RUN) $(CENSUS_BAD)
	$(call census_bad_run,no_tt,$(CENSUS_BAD)/no_tt,$(CENSUS_RUN)/power/instances.tsv,TT.spef)
	$(call census_bad_run,no_clock_cell,$(CENSUS_RUN)/parasitics,$(CENSUS_BAD)/no_clock_cell.tsv,clkbuf_0_clk)
	$(call census_bad_run,short_tt,$(CENSUS_BAD)/short_tt,$(CENSUS_RUN)/power/instances.tsv,TT.spef)
	$(call census_bad_run,partial_tt,$(CENSUS_BAD)/partial_tt,$(CENSUS_RUN)/power/instances.tsv,TT.spef leaves)

clean:
	rm -rf $(BUILD)/*
