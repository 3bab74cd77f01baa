# Gate-level reset and scan shift simulations, run from the project root

SYNTH_NETLIST ?= build/flow/synth.v
SCAN_DB ?= build/flow/place.odb

CHECKS_BUILD := build/checks
CELL_MODELS := $(CHECKS_BUILD)/cells.v
SRAM_MODEL := model/fakeram_256x64.sv
CHECKS_IVERILOG := iverilog -g2012
CHECKS_VVP := vvp -n
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
FLOW_HOME ?= /opt/orfs/flow

.PHONY: xprop xprop-bad scan-netlist scan-sim scan-sim-bad

# Cell models from the kit's Liberty files
$(CELL_MODELS): scripts/xprop_cell_models.py
	@mkdir -p $(CHECKS_BUILD)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/xprop_cell_models.py $@

# Four-state reset check
# A run ends in its log, and each target judges the log: a crash or a missing verdict
# line fails the good run and the bad run alike.
# $(1): netlist, $(2): run name under build/checks/xprop
define xprop_run
	@test -f $(1) || { echo "xprop: $(1) is missing"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/xprop
	$(CHECKS_IVERILOG) -o $(CHECKS_BUILD)/xprop/$(2).vvp -s xprop_tb \
		tests/xprop/xprop_tb.sv $(CELL_MODELS) $(SRAM_MODEL) $(1)
	$(CHECKS_VVP) $(CHECKS_BUILD)/xprop/$(2).vvp > $(CHECKS_BUILD)/xprop/$(2).log 2>&1 || true
	@cat $(CHECKS_BUILD)/xprop/$(2).log
endef

xprop: $(CELL_MODELS)
	$(call xprop_run,$(SYNTH_NETLIST),synth)
	@grep -q '^XPROP PASS$$' $(CHECKS_BUILD)/xprop/synth.log

# The register behind s_axil_bvalid loses its reset and must show as unknown.
xprop-bad: $(CELL_MODELS)
	@test -f $(SYNTH_NETLIST) || { echo "xprop-bad: $(SYNTH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/xprop
	python3 tests/cases/xprop_drop_reset.py $(SYNTH_NETLIST) $(CHECKS_BUILD)/xprop/no_reset.v --port s_axil_bvalid
	$(call xprop_run,$(CHECKS_BUILD)/xprop/no_reset.v,no_reset)
	@if grep -q 'XPROP FAIL' $(CHECKS_BUILD)/xprop/no_reset.log && \
		grep -q '^xprop: s_axil_bvalid is x' $(CHECKS_BUILD)/xprop/no_reset.log; then \
		echo "xprop-bad: the check failed on the unreset s_axil_bvalid, as it must"; \
	else echo "xprop-bad: the check did not catch the unreset s_axil_bvalid"; exit 1; fi

# Scan shift check
# $(1): stitched netlist, $(2): run name under build/checks/scan
# A failed trace still writes the header, and the testbench then stops at once.
define scan_run
	@mkdir -p $(CHECKS_BUILD)/scan/$(2)
	python3 scripts/scan_chains.py $(1) --header $(CHECKS_BUILD)/scan/$(2)/chains.svh \
		> $(CHECKS_BUILD)/scan/$(2)/trace.log 2>&1 || true
	@cat $(CHECKS_BUILD)/scan/$(2)/trace.log
	$(CHECKS_IVERILOG) -I $(CHECKS_BUILD)/scan/$(2) -o $(CHECKS_BUILD)/scan/$(2)/shift.vvp -s scan_tb \
		tests/scan/scan_tb.sv $(CELL_MODELS) $(SRAM_MODEL) $(1)
	$(CHECKS_VVP) $(CHECKS_BUILD)/scan/$(2)/shift.vvp > $(CHECKS_BUILD)/scan/$(2)/shift.log 2>&1 || true
	@cat $(CHECKS_BUILD)/scan/$(2)/shift.log
endef

SCAN_NETLIST := $(CHECKS_BUILD)/scan/stitched.v

scan-netlist:
	@test -f $(SCAN_DB) || { echo "scan-netlist: $(SCAN_DB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/scan
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) $(CHECKS_OPENROAD) scripts/scan_write_netlist.tcl \
		> $(CHECKS_BUILD)/scan/write_netlist.log 2>&1 || { cat $(CHECKS_BUILD)/scan/write_netlist.log; exit 1; }

scan-sim: scan-netlist $(CELL_MODELS)
	$(call scan_run,$(SCAN_NETLIST),stitched)
	@grep -q '^SCAN TRACE PASS$$' $(CHECKS_BUILD)/scan/stitched/trace.log
	@grep -q '^SCAN SIM PASS$$' $(CHECKS_BUILD)/scan/stitched/shift.log

# Two planted faults in chain 7: a cut SI, which the trace must catch, and a scan
# enable tied low, which traces whole and only the shift simulation can catch.
scan-sim-bad: scan-netlist $(CELL_MODELS)
	python3 tests/cases/scan_break_chain.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan/cut.v --fault cut
	$(call scan_run,$(CHECKS_BUILD)/scan/cut.v,cut)
	python3 tests/cases/scan_break_chain.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan/hold.v --fault hold
	$(call scan_run,$(CHECKS_BUILD)/scan/hold.v,hold)
	@if grep -q '^error: chain 7 ends after' $(CHECKS_BUILD)/scan/cut/trace.log && \
		grep -q '^SCAN TRACE FAIL$$' $(CHECKS_BUILD)/scan/cut/trace.log; then \
		echo "scan-sim-bad: the trace failed on the cut chain, as it must"; \
	else echo "scan-sim-bad: the cut chain was not caught"; exit 1; fi
	@if grep -q '^SCAN TRACE PASS$$' $(CHECKS_BUILD)/scan/hold/trace.log && \
		grep -q '^scan chain  7: .*first miss after' $(CHECKS_BUILD)/scan/hold/shift.log && \
		grep -q 'SCAN SIM FAIL' $(CHECKS_BUILD)/scan/hold/shift.log; then \
		echo "scan-sim-bad: the shift simulation failed on the held flop, as it must"; \
	else echo "scan-sim-bad: the held flop was not caught by the shift simulation"; exit 1; fi

