# Metal-only ECO on the signed-off 1.3 base. The top Makefile includes it at commit cb23255 only.

# The release's change is the default. The trial of release 1.3 (ECO_NAME=trial)
# keeps its own change script and configuration.
ECO_NAME ?= cascade_sat
ifeq ($(ECO_NAME),trial)
ECO_CHANGE ?= eco/trial_change.tcl
ECO_CONFIG ?= signoff/valleybrook_eco.toml
else
ECO_CHANGE ?= eco/$(ECO_NAME)/apply_change.tcl
ECO_CONFIG ?= $(CONFIG)
endif
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD := build/eco_$(ECO_NAME)
ECO_LOGS := $(ECO_BUILD)/logs
ECO_THREADS ?= 4
ECO_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
ECO_ENVIRONMENT = ECO_BUILD=$(ECO_BUILD) ECO_CHANGE=$(ECO_CHANGE) ECO_LEFS='$(ECO_LEFS)'

.PHONY: metal-eco eco-check-bad eco-spacing-bad eco-drc-bad eco-corner-bad eco-signoff

# Start
# The base's database, parasitics and netlist are copied once and never
# refreshed, so the base build can change later. Delete the folder to restart
# the ECO on a new base. A base built here must first match the 1.3 fingerprint.
$(ECO_BUILD)/start.odb: | $(ECO_BASE)/final.gds $(if $(filter $(FLOW_BUILD),$(ECO_BASE)),check-base)
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	cp $(ECO_BASE)/eco.spef $(ECO_BUILD)/start.spef
	cp $(ECO_BASE)/synth.v $(ECO_BUILD)/synth.v
	cp $(ECO_BASE)/final.odb $@

# Connections changed and touched nets unrouted
$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/start.odb eco/metal_eco.tcl $(ECO_CHANGE) $(wildcard $(dir $(ECO_CHANGE))change.txt) $(STAGE_COMMON)
	$(ECO_ENVIRONMENT) $(ECO_OPENROAD) -log $(ECO_LOGS)/metal_eco.log eco/metal_eco.tcl

# Route and splice
# The touched nets are routed in a scratch session from the DEF, every other net
# held, and their new wires spliced into the patched database. The router does not
# apply the convex corner rule against held shapes, so each pass ends with the
# corner check, whose violations become keepouts for the next pass.
CORNER_CHECK = $(OPENROAD_PYTHON) scripts/check_corner_spacing.py --
ECO_ROUTE_PASSES := 8

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/patched.odb eco/route_touched.tcl eco/splice_routes.tcl flow/settings.tcl \
		scripts/check_corner_spacing.py scripts/check_metal_eco.py
	rm -f $(ECO_BUILD)/keepouts.txt $(ECO_BUILD)/reports/corner_spacing_*.rpt
	touch $(ECO_BUILD)/keepouts.txt
	for pass in $$(seq $(ECO_ROUTE_PASSES)); do \
		ECO_LEFS='$(ECO_LEFS)' ECO_PATCHED_DEF=$(ECO_BUILD)/patched.def ECO_TOUCHED=$(ECO_BUILD)/touched_nets.txt \
		ECO_ROUTED_DEF=$(ECO_BUILD)/routed.def ECO_KEEPOUTS=$(ECO_BUILD)/keepouts.txt \
			$(ECO_OPENROAD) -log $(ECO_LOGS)/route_touched_$$pass.log eco/route_touched.tcl || exit 1; \
		$(ECO_ENVIRONMENT) $(ECO_OPENROAD) -log $(ECO_LOGS)/splice_routes_$$pass.log eco/splice_routes.tcl || exit 1; \
		if $(CORNER_CHECK) $@ --touched $(ECO_BUILD)/touched_nets.txt --keepouts $(ECO_BUILD)/keepouts.txt \
			> $(ECO_BUILD)/reports/corner_spacing_$$pass.rpt 2>&1; then \
			cp $(ECO_BUILD)/reports/corner_spacing_$$pass.rpt $(ECO_BUILD)/reports/corner_spacing.rpt; break; fi; \
		grep '^check_corner_spacing: M\|^FAIL' $(ECO_BUILD)/reports/corner_spacing_$$pass.rpt; \
		if [ $$pass = $(ECO_ROUTE_PASSES) ]; then rm -f $@; exit 1; fi; \
	done
	grep '^check_corner_spacing' $(ECO_BUILD)/reports/corner_spacing.rpt
	python3 scripts/check_metal_eco.py --touched $(ECO_BUILD)/touched_nets.txt \
		$(ECO_BUILD)/start.def $(ECO_BUILD)/final.def | tee $(ECO_BUILD)/reports/check_metal_eco.rpt
	$(M7_CHECK) $@ | tee $(ECO_BUILD)/reports/final.m7.rpt

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb eco/metal_eco_reports.tcl flow/reports.tcl
	$(ECO_ENVIRONMENT) $(ECO_OPENROAD) -log $(ECO_LOGS)/reports.log eco/metal_eco_reports.tcl

# Register clock pin slew at SS and TT, as after the base's own ECO
$(ECO_BUILD)/reports/clock_slew.rpt: $(ECO_BUILD)/final.spef flow/clock_slew.tcl
	for corner in slow typical; do \
		CLOCK_SLEW_STAGE=eco CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_ODB=$(ECO_BUILD)/final.odb \
		CLOCK_SLEW_SPEF=$(ECO_BUILD)/final.spef CLOCK_SLEW_REPORTS=$(ECO_BUILD)/reports \
			$(ECO_OPENROAD) -log $(ECO_LOGS)/clock_slew_$$corner.log flow/clock_slew.tcl || exit 1; \
	done
	cat $(ECO_BUILD)/reports/eco.clock_slew_SS.rpt $(ECO_BUILD)/reports/eco.clock_slew_TT.rpt > $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/reports/clock_slew.rpt flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_BUILD)/final.def $(GDS_ARGUMENTS) --out $@ \
		> $(ECO_LOGS)/gds.log 2>&1 || { cat $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log

# New wires against the clock tree's spacing, from the rule's definition
$(ECO_BUILD)/reports/clock_spacing.rpt: $(ECO_BUILD)/final.odb scripts/check_clock_spacing.py
	$(OPENROAD_PYTHON) scripts/check_clock_spacing.py -- $(ECO_BUILD)/final.odb \
		--touched $(ECO_BUILD)/touched_nets.txt | tee $@.part
	mv $@.part $@

# Sign-off's DRC reads only some windows, so the router's own check covers
# every touched net's area.
$(ECO_BUILD)/reports/touched_drc.rpt: $(ECO_BUILD)/final.odb eco/touched_drc.tcl
	ECO_BUILD=$(ECO_BUILD) TOUCHED_DRC_DB=$(ECO_BUILD)/final.odb TOUCHED_DRC_REPORT=$@.part \
		TOUCHED_DRC_MARKERS=$(ECO_BUILD)/reports/touched_drc \
		$(ECO_OPENROAD) -log $(ECO_LOGS)/touched_drc.log eco/touched_drc.tcl
	cat $@.part
	mv $@.part $@

metal-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/clock_spacing.rpt $(ECO_BUILD)/reports/touched_drc.rpt

# A filler moved by one site and a held net's wire shifted must both fail the check.
eco-check-bad: $(ECO_BUILD)/final.odb
	python3 tests/cases/metal_eco_faults.py $(ECO_BUILD)/final.def $(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/faulty.def
	! python3 scripts/check_metal_eco.py --touched $(ECO_BUILD)/touched_nets.txt \
		$(ECO_BUILD)/start.def $(ECO_BUILD)/faulty.def > $(ECO_BUILD)/reports/faulty.rpt
	@cat $(ECO_BUILD)/reports/faulty.rpt
	@grep -q '^FAIL cells changed: 1, FILLER' $(ECO_BUILD)/reports/faulty.rpt
	@grep -q '^FAIL wires changed outside the change: 1, ' $(ECO_BUILD)/reports/faulty.rpt
	@echo "check_metal_eco failed on the moved filler and the shifted wire, as it must"

# A touched wire planted diagonally within 20 nm of a held wire's corner on M3 must
# fail the corner check.
eco-corner-bad: $(ECO_BUILD)/final.odb
	$(OPENROAD_PYTHON) tests/cases/corner_spacing_faults.py -- $(ECO_BUILD)/final.odb \
		$(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/corner_fault.odb $(ECO_BUILD)/corner_fault_nets.txt
	! $(CORNER_CHECK) $(ECO_BUILD)/corner_fault.odb --touched $(ECO_BUILD)/corner_fault_nets.txt \
		> $(ECO_BUILD)/reports/corner_fault.rpt
	@cat $(ECO_BUILD)/reports/corner_fault.rpt
	@grep -q '^  M3 [0-9.]* nm: corner_fault and ' $(ECO_BUILD)/reports/corner_fault.rpt
	@echo "check_corner_spacing failed on the planted corner, as it must"

# A touched net's wire planted 28 nm from a clock wire on M2 must fail the spacing check.
eco-spacing-bad: $(ECO_BUILD)/final.odb
	$(OPENROAD_PYTHON) tests/cases/clock_spacing_faults.py -- $(ECO_BUILD)/final.odb \
		$(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/spacing_fault.odb
	! $(OPENROAD_PYTHON) scripts/check_clock_spacing.py -- $(ECO_BUILD)/spacing_fault.odb \
		--touched $(ECO_BUILD)/touched_nets.txt > $(ECO_BUILD)/reports/spacing_fault.rpt
	@cat $(ECO_BUILD)/reports/spacing_fault.rpt
	@grep -q '^FAIL clock spacing: .* on M2' $(ECO_BUILD)/reports/spacing_fault.rpt
	@grep -q ' 28.0 nm from ' $(ECO_BUILD)/reports/spacing_fault.rpt
	@echo "check_clock_spacing failed on the wire planted 28 nm from a clock wire, as it must"

# The same wire planted 9 nm from the clock wire, under the layer's own
# spacing, must give the router's check a marker.
eco-drc-bad: $(ECO_BUILD)/final.odb
	$(OPENROAD_PYTHON) tests/cases/clock_spacing_faults.py -- $(ECO_BUILD)/final.odb \
		$(ECO_BUILD)/touched_nets.txt $(ECO_BUILD)/drc_fault.odb --gap 9
	! ECO_BUILD=$(ECO_BUILD) TOUCHED_DRC_DB=$(ECO_BUILD)/drc_fault.odb TOUCHED_DRC_REPORT=$(ECO_BUILD)/reports/drc_fault.rpt \
		TOUCHED_DRC_MARKERS=$(ECO_BUILD)/reports/drc_fault \
		$(ECO_OPENROAD) -log $(ECO_LOGS)/drc_fault.log eco/touched_drc.tcl
	@cat $(ECO_BUILD)/reports/drc_fault.rpt
	@grep -q '^FAIL touched DRC: [1-9]' $(ECO_BUILD)/reports/drc_fault.rpt
	@echo "touched_drc failed on the wire planted 9 nm from a clock wire, as it must"

# SIGNOFF_FLAGS takes --record, as for the base.
eco-signoff: metal-eco
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# Base layers of the rebuilt base against release 1.3's own database
CHECKS_OPENROAD_PYTHON := openroad -python -exit
BASE_DB ?= $(BUILD)/flow/final.odb
BASE_FINGERPRINT := eco/base_1_3.fingerprint
BASE_BAD := $(CHECKS_BUILD)/base

.PHONY: check-base check-base-bad

check-base:
	$(CHECKS_OPENROAD_PYTHON) scripts/base_fingerprint.py -- $(BASE_DB) --check $(BASE_FINGERPRINT)

# A filler moved by one site must fail in the two views of the instances and nowhere else.
check-base-bad:
	@mkdir -p $(BASE_BAD)
	$(CHECKS_OPENROAD_PYTHON) tests/cases/base_faults.py -- $(BASE_DB) $(BASE_BAD)/moved_filler.odb
	@if $(CHECKS_OPENROAD_PYTHON) scripts/base_fingerprint.py -- $(BASE_BAD)/moved_filler.odb --check $(BASE_FINGERPRINT) \
		> $(BASE_BAD)/moved_filler.log 2>&1; then \
		echo "check-base-bad: the check passed on the moved filler"; exit 1; fi
	@grep -A8 '^FAIL' $(BASE_BAD)/moved_filler.log || true
	@grep -q '^FAIL base fingerprint: instances, instances_by_place differ from' $(BASE_BAD)/moved_filler.log \
		|| { echo "check-base-bad: no FAIL line naming the instances alone, by name and by place"; exit 1; }
	@echo "check-base-bad: failed on the moved filler, as it must"
