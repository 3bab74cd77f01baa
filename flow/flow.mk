# Physical flow of valleybrook, included by the top Makefile and run from the project root

FLOW_BUILD := build/flow
FLOW_THREADS ?= 8
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

.DELETE_ON_ERROR:

# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on a real edit and not on a touched file.
define content_stamp
	@mkdir -p $(FLOW_STAMPS)
	@(sha256sum $(1); echo '$(2)') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ renewed"; fi
endef

.PHONY: synth floorplan pdn taps scan global_place place cts route eco final views picture check-abstract-bad
.PHONY: check-floorplan check-floorplan-bad early check-views check-views-bad top-check top-check-bad

# Synthesis
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/valleybrook/base
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

$(FLOW_STAMPS)/synth: FORCE
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk,$(SYNTH_DONT_USE))

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_LOGS)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/valleybrook/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/valleybrook/base/1_2_yosys.log $(FLOW_LOGS)/synth.log

synth: $(FLOW_BUILD)/synth.v

# Back-end stages, each from the database of the one before
STAGE_COMMON := flow/settings.tcl flow/libraries.tcl flow/constraints.tcl constraints/func.sdc

define stage_rule
$(FLOW_STAMPS)/$(1): FORCE
	$$(call content_stamp,flow/$(1).tcl $(3) $(STAGE_COMMON))

$(FLOW_BUILD)/$(1).odb: $(2) $(FLOW_STAMPS)/$(1)
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/$(1).log flow/$(1).tcl
endef

$(eval $(call stage_rule,floorplan,$(FLOW_BUILD)/synth.v,))
$(eval $(call stage_rule,pdn,$(FLOW_BUILD)/floorplan.odb,))
$(eval $(call stage_rule,taps,$(FLOW_BUILD)/pdn.odb,))
$(eval $(call stage_rule,scan,$(FLOW_BUILD)/taps.odb,))
$(eval $(call stage_rule,global_place,$(FLOW_BUILD)/scan.odb,flow/spares.tcl flow/stitch.tcl flow/reports.tcl))
$(eval $(call stage_rule,place,$(FLOW_BUILD)/global_place.odb,flow/reports.tcl))

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
taps: $(FLOW_BUILD)/taps.odb
scan: $(FLOW_BUILD)/scan.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb

$(eval $(call stage_rule,cts,$(FLOW_BUILD)/place.odb,flow/reports.tcl flow/restitch.tcl))

cts: $(FLOW_BUILD)/cts.odb

# Register clock pin slew at SS and TT, one session a corner. A stage whose tree
# has a pin over the limit stops the flow here and keeps its database.
define clock_slew_rule
$(FLOW_BUILD)/reports/$(1).clock_slew.rpt: $(FLOW_BUILD)/$(2).odb flow/clock_slew.tcl
	for corner in slow typical; do \
		CLOCK_SLEW_STAGE=$(1) CLOCK_SLEW_CORNER=$$$$corner \
			$$(OPENROAD_RUN) -log $(FLOW_LOGS)/$(1).clock_slew_$$$$corner.log flow/clock_slew.tcl || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/$(1).clock_slew_SS.rpt $(FLOW_BUILD)/reports/$(1).clock_slew_TT.rpt > $$@
endef

$(eval $(call clock_slew_rule,cts,cts))
$(eval $(call clock_slew_rule,route,route))
$(eval $(call clock_slew_rule,eco,final))

# Routing and the ECO each end with the reserved M7 track check on their database.
M7_CHECK = $(OPENROAD) -python -exit scripts/check_m7_tracks.py --

$(FLOW_STAMPS)/route: FORCE
	$(call content_stamp,flow/route.tcl flow/reports.tcl scripts/check_m7_tracks.py $(STAGE_COMMON))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/reports/cts.clock_slew.rpt $(FLOW_STAMPS)/route
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/route.log flow/route.tcl
	$(M7_CHECK) $@ | tee $(FLOW_BUILD)/reports/route.m7.rpt

route: $(FLOW_BUILD)/route.odb

# The ECO writes final.odb and final.def; with nothing to mend they hold the routed design.
$(FLOW_STAMPS)/eco: FORCE
	$(call content_stamp,flow/eco.tcl flow/reports.tcl scripts/check_m7_tracks.py scripts/route_changes.py $(STAGE_COMMON))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/reports/route.clock_slew.rpt $(FLOW_STAMPS)/eco
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/eco.log flow/eco.tcl
	python3 scripts/route_changes.py $(FLOW_BUILD)/route.def $(FLOW_BUILD)/final.def | tee $(FLOW_BUILD)/reports/eco.route_changes.rpt
	$(M7_CHECK) $@ | tee $(FLOW_BUILD)/reports/final.m7.rpt

eco: $(FLOW_BUILD)/final.odb

# GDS
# The fakeram has no layout of its own and stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_ARGUMENTS := --top valleybrook --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	--allow-empty 'fakeram_256x64$$'

$(FLOW_STAMPS)/gds: FORCE
	$(call content_stamp,flow/gds.py,$(GDS_ARGUMENTS))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/reports/eco.clock_slew.rpt $(FLOW_STAMPS)/gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_BUILD)/final.def $(GDS_ARGUMENTS) --out $@ \
		> $(FLOW_LOGS)/gds.log 2>&1 || { cat $(FLOW_LOGS)/gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/gds.log

final: $(FLOW_BUILD)/final.gds

# Hand-off views, from the release database
VIEWS_BUILD := build/views
VIEW_FILES := $(addprefix $(VIEWS_BUILD)/valleybrook,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef) \
	$(VIEWS_BUILD)/func.sdc $(VIEWS_BUILD)/shift.sdc

$(FLOW_STAMPS)/view_timing: FORCE
	$(call content_stamp,flow/view_timing.tcl $(STAGE_COMMON))

$(FLOW_STAMPS)/views: FORCE
	$(call content_stamp,flow/views.tcl flow/settings.tcl scripts/check_m7_tracks.py)

# One session for each corner
$(VIEWS_BUILD)/valleybrook_ss.lib $(VIEWS_BUILD)/valleybrook_ss.spef &: $(RELEASE_ODB) $(FLOW_STAMPS)/view_timing
	VIEW_DB=$(RELEASE_ODB) VIEW_CORNER=slow $(OPENROAD_RUN) -log $(FLOW_LOGS)/view_ss.log flow/view_timing.tcl

$(VIEWS_BUILD)/valleybrook_ff.lib $(VIEWS_BUILD)/valleybrook_ff.spef &: $(RELEASE_ODB) $(FLOW_STAMPS)/view_timing
	VIEW_DB=$(RELEASE_ODB) VIEW_CORNER=fast $(OPENROAD_RUN) -log $(FLOW_LOGS)/view_ff.log flow/view_timing.tcl

# The abstract is placed once in a scratch DEF and held to the reserved tracks.
$(VIEWS_BUILD)/valleybrook.lef $(VIEWS_BUILD)/valleybrook.v &: $(RELEASE_ODB) $(FLOW_STAMPS)/views
	VIEW_DB=$(RELEASE_ODB) $(OPENROAD_RUN) -log $(FLOW_LOGS)/views.log flow/views.tcl
	$(M7_CHECK) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(VIEWS_BUILD)/valleybrook.lef \
		$(FLOW_BUILD)/abstract_placed.def | tee $(FLOW_BUILD)/reports/abstract.m7.rpt

$(VIEWS_BUILD)/valleybrook.gds: $(RELEASE_GDS)
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

views: $(VIEW_FILES)

# The unsplit abstract, with M7 obstructed over the whole die, must fail the track check.
check-abstract-bad: $(VIEWS_BUILD)/valleybrook.lef
	! $(M7_CHECK) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(FLOW_BUILD)/abstract_unsplit.lef \
		$(FLOW_BUILD)/abstract_placed.def
	@echo "check_m7_tracks failed on the unsplit abstract, as it must"

# Hand-off checks, from build/views alone
# The views must agree with each other (names, pins, outline, supply straps, reserved
# M7 tracks), and eight slices placed by the integration rule must keep the top's
# reserved tracks free and meet the cascade timing between neighbours at SS and FF,
# and the row timed flat from the netlist and SPEF must meet timing with and without
# the neighbour skew that the integration notes allow.
VIEW_CHECK = $(KLAYOUT_PYTHON) scripts/check_views.py --views $(VIEWS_BUILD) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --settings flow/settings.tcl
VIEW_FAULTS := outline pin_shapes pin_names supply_pins pins_clear m7_tracks
VIEW_CHECKS_BUILD := build/checks/views

check-views:
	$(VIEW_CHECK)

# Every planted fault must be reported by name; a crash is no catch.
check-views-bad:
	@mkdir -p $(VIEW_CHECKS_BUILD)
	python3 tests/cases/lef_faults.py $(VIEWS_BUILD)/valleybrook.lef $(VIEW_CHECKS_BUILD)/faulty.lef
	! $(VIEW_CHECK) --lef $(VIEW_CHECKS_BUILD)/faulty.lef > $(VIEW_CHECKS_BUILD)/faulty.rpt 2>&1
	@grep '^FAIL\|failed$$' $(VIEW_CHECKS_BUILD)/faulty.rpt
	@for item in $(VIEW_FAULTS); do \
		grep -q "^FAIL $$item:" $(VIEW_CHECKS_BUILD)/faulty.rpt || { echo "fault not caught: $$item"; exit 1; }; \
	done
	@echo "check_views failed on every planted fault, as it must"

TOP_BUILD := build/top
TOP_OPENROAD := $(OPENROAD) -no_init -no_splash -threads 1 -exit
TOP_STA := sta -no_init -no_splash -threads 4 -exit

# One session a corner, then the reserved tracks over the whole row. Each step ends
# in its log, and the targets judge the logs.
# $(1): run name under build/top, $(2): abstract, $(3): settings for the sessions
define top_run
	@mkdir -p $(TOP_BUILD)/$(1)
	for corner in ss ff; do \
		TOP_VIEWS=$(VIEWS_BUILD) TOP_LEF=$(2) TOP_BUILD=$(TOP_BUILD)/$(1) TOP_CORNER=$$corner $(3) \
			$(TOP_OPENROAD) scripts/top_check.tcl > $(TOP_BUILD)/$(1)/$$corner.log 2>&1 || true; \
	done
	$(M7_CHECK) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(2) --max-report 100000 \
		$(TOP_BUILD)/$(1)/row_ss.def > $(TOP_BUILD)/$(1)/m7.log 2>&1 || true
	@grep -h '^top_check: slice_[0-9] to\|^top_check: .. worst\|^top_check: [A-Z]' $(TOP_BUILD)/$(1)/ss.log $(TOP_BUILD)/$(1)/ff.log || true
	@grep -h '^check_m7_tracks:' $(TOP_BUILD)/$(1)/m7.log | head -16 || true
endef

# Flat timing from the netlist and SPEF: for each corner, one slice alone and then
# the row of eight, each a session of its own, timed with /usr/bin/time.
# $(1): run name under build/top, $(2): corners, $(3): settings for the sessions
define top_flat_run
	@mkdir -p $(TOP_BUILD)/$(1)
	for corner in $(2); do \
		for scope in alone row; do \
			TOP_VIEWS=$(VIEWS_BUILD) TOP_BUILD=$(TOP_BUILD)/$(1) TOP_CORNER=$$corner TOP_SCOPE=$$scope $(3) \
				/usr/bin/time -v -o $(TOP_BUILD)/$(1)/$${scope}_$$corner.time \
				$(TOP_STA) scripts/top_flat.tcl > $(TOP_BUILD)/$(1)/$${scope}_$$corner.log 2>&1 || true; \
		done; \
	done
	@grep -h '^top_flat: .. \(alone\|aligned\|skewed\|hold\)\|^top_flat: [A-Z]' \
		$(foreach corner,$(2),$(TOP_BUILD)/$(1)/alone_$(corner).log $(TOP_BUILD)/$(1)/row_$(corner).log) || true
	@grep -H 'Elapsed\|Maximum resident' $(TOP_BUILD)/$(1)/*.time || true
endef

top-check:
	$(call top_run,row,$(VIEWS_BUILD)/valleybrook.lef,)
	$(call top_flat_run,flat,ss ff,)
	@grep -q '^top_check: PASS$$' $(TOP_BUILD)/row/ss.log
	@grep -q '^top_check: PASS$$' $(TOP_BUILD)/row/ff.log
	@grep -q '^check_m7_tracks: PASS$$' $(TOP_BUILD)/row/m7.log
	@for log in alone_ss row_ss alone_ff row_ff; do \
		grep -q '^top_flat: PASS$$' $(TOP_BUILD)/flat/$$log.log || { echo "top-check: $$log did not pass"; exit 1; }; \
	done

# Five bad rows: slice_3 off the 0.192 um grid, an M7 obstruction on a reserved
# track of the LEF, a 600 um gap in the cascade, slice_4 clocked 200 ps after
# slice_3 in flat timing, and axil_clk 60 ps late at slice_3 and 60 ps early at
# slice_5 against their clk. Each must fail on its own fault. The skewed axil_clk
# is timed at FF, where the crossings keep the least hold. At SS run 25 kept
# +62.1 ps of hold from axil_clk to clk, so slice_5 still passed there with +2.1 ps.
top-check-bad:
	$(call top_run,off_grid,$(VIEWS_BUILD)/valleybrook.lef,TOP_CASE=tests/cases/top_slice_off_grid.tcl)
	@grep -q '^check_m7_tracks: violation cell obstruction of slice_3 ' $(TOP_BUILD)/off_grid/m7.log
	@! grep -q '^check_m7_tracks: violation cell obstruction of slice_[0-24-7] ' $(TOP_BUILD)/off_grid/m7.log
	@grep -q '^top_check: PASS$$' $(TOP_BUILD)/off_grid/ss.log
	@echo "top-check-bad: the reserved track check failed on slice_3 alone, as it must"
	python3 tests/cases/lef_faults.py $(VIEWS_BUILD)/valleybrook.lef $(TOP_BUILD)/m7_obstruction.lef --faults m7_tracks
	$(call top_run,m7_obstruction,$(TOP_BUILD)/m7_obstruction.lef,)
	@for k in 0 1 2 3 4 5 6 7; do \
		grep -q "^check_m7_tracks: violation cell obstruction of slice_$$k " $(TOP_BUILD)/m7_obstruction/m7.log \
			|| { echo "top-check-bad: slice_$$k not caught"; exit 1; }; \
	done
	@echo "top-check-bad: the reserved track check failed on every slice, as it must"
	$(call top_run,wide_gap,$(VIEWS_BUILD)/valleybrook.lef,TOP_CASE=tests/cases/top_wide_gap.tcl)
	@grep -q '^top_check: slice_3 to slice_4, 56 endpoints, setup -' $(TOP_BUILD)/wide_gap/ss.log
	@grep -q '^top_check: FAIL$$' $(TOP_BUILD)/wide_gap/ss.log
	@echo "top-check-bad: the cascade timing failed across the gap, as it must"
	$(call top_flat_run,flat_late_neighbour,ff,TOP_CASE=tests/cases/top_flat_late_neighbour.tcl)
	@grep -q '^top_flat: PASS$$' $(TOP_BUILD)/flat_late_neighbour/alone_ff.log
	@grep -q '^top_flat: ff skewed slice_3 to slice_4, 56 endpoints, setup +[0-9.]* ps, hold -' \
		$(TOP_BUILD)/flat_late_neighbour/row_ff.log
	@! grep -q '^top_flat: ff [a-z]* slice_[0-24-7] to slice_[0-9]*, [0-9]* endpoints, setup [^,]*, hold -' \
		$(TOP_BUILD)/flat_late_neighbour/row_ff.log
	@grep -q '^top_flat: FAIL$$' $(TOP_BUILD)/flat_late_neighbour/row_ff.log
	@echo "top-check-bad: flat hold failed on the hop to the late slice_4 alone, as it must"
	$(call top_flat_run,flat_axil_skew,ff,TOP_CASE=tests/cases/top_flat_axil_skew.tcl)
	@grep -q '^top_flat: PASS$$' $(TOP_BUILD)/flat_axil_skew/alone_ff.log
	@for k in 3 5; do \
		grep -q "^top_flat: ff aligned slice_$$k, [0-9]* endpoints, setup +[0-9.]* ps, hold -" \
			$(TOP_BUILD)/flat_axil_skew/row_ff.log || { echo "top-check-bad: slice_$$k not caught"; exit 1; }; \
	done
	@! grep -q '^top_flat: ff [a-z]* slice_[0-246-7], [0-9]* endpoints, setup [^,]*, hold -' \
		$(TOP_BUILD)/flat_axil_skew/row_ff.log
	@! grep -q '^top_flat: ff [a-z]* slice_[0-9] to slice_[0-9], [0-9]* endpoints, setup [^,]*, hold -' \
		$(TOP_BUILD)/flat_axil_skew/row_ff.log
	@grep -q '^top_flat: FAIL$$' $(TOP_BUILD)/flat_axil_skew/row_ff.log
	@echo "top-check-bad: flat hold failed inside slice_3 and slice_5 alone, whose axil_clk is skewed, as it must"

# Picture of the routed layout for the README, cells coloured by unit
doc/layout.png: $(RELEASE_ODB) scripts/layout_picture.py
	$(OPENROAD) -python -exit scripts/layout_picture.py -- $< $@ 900

picture: doc/layout.png

# Checks on the placed database; CI can point them at global_place.odb to save the repair time
PLACED_ODB ?= $(FLOW_BUILD)/place.odb

check-floorplan: $(PLACED_ODB) $(FLOW_BUILD)/floorplan.odb
	FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan.odb PLACED_ODB=$(PLACED_ODB) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl

# Every planted fault must be reported by name; a crash is no catch.
FLOORPLAN_FAULTS := memory_gen_bank pin_sides m7_blockages m7_reserved_free scan_chains

check-floorplan-bad: $(PLACED_ODB) $(FLOW_BUILD)/floorplan.odb
	PLACED_ODB=$(PLACED_ODB) FAULTY_ODB=$(FLOW_BUILD)/faulty.odb $(OPENROAD_RUN) tests/cases/floorplan_faults.tcl
	FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan.odb PLACED_ODB=$(FLOW_BUILD)/faulty.odb \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/faulty.rpt 2>&1 || true
	@grep '^FAIL\|failed$$' $(FLOW_BUILD)/reports/faulty.rpt
	@grep -q '^check_floorplan: [1-9][0-9]* failed$$' $(FLOW_BUILD)/reports/faulty.rpt
	@for item in $(FLOORPLAN_FAULTS); do \
		grep -q "^FAIL $$item" $(FLOW_BUILD)/reports/faulty.rpt || { echo "fault not caught: $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed on every planted fault, as it must"

early: $(PLACED_ODB)
	signoff run signoff/valleybrook.toml --early $(PLACED_ODB)

.PHONY: FORCE
FORCE:
