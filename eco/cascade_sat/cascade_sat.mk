# Release 1.3.1 sources and synthesis. The top Makefile includes it at commit cb23255 only.

CASCADE_SAT := build/cascade_sat
CASCADE_SAT_PATCH := eco/cascade_sat/function.patch
CASCADE_SAT_JSON := eco/cascade_sat/design.json
CASCADE_SAT_INPUTS = $(sort $(wildcard rtl/* model/*)) $(CASCADE_SAT_PATCH)

.PHONY: cascade-sat-sources cascade-sat-synth

# Patched copies
# The stamp holds the hashes of rtl/, model/ and the patch. The copies are made again
# whenever that content changes or a copy is missing, whatever the file dates say. The
# patch must apply without fuzz, so an edit of rtl/ that moves its context stops here.
$(CASCADE_SAT)/stamp: FORCE
	@mkdir -p $(CASCADE_SAT)
	@sha256sum $(CASCADE_SAT_INPUTS) > $@.new
	@if cmp -s $@.new $@ && [ -d $(CASCADE_SAT)/rtl ] && [ -d $(CASCADE_SAT)/model ]; then \
		rm $@.new; \
	else \
		rm -rf $@ $(CASCADE_SAT)/rtl $(CASCADE_SAT)/model; \
		cp -r rtl model $(CASCADE_SAT)/; \
		patch -p1 -s --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(CASCADE_SAT) < $(CASCADE_SAT_PATCH) \
			|| { echo "FAIL $(CASCADE_SAT_PATCH) does not apply to rtl/ and model/"; rm -f $@.new; exit 1; }; \
		mv $@.new $@; \
		echo "$(CASCADE_SAT)/rtl and model made again from rtl/, model/ and $(CASCADE_SAT_PATCH)"; \
	fi

cascade-sat-sources: $(CASCADE_SAT)/stamp

# Synthesis
# The base's ORFS synthesis with its settings, in a work folder of its own.
CASCADE_SAT_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CASCADE_SAT_JSON))
CASCADE_SAT_ORFS := $(abspath $(CASCADE_SAT)/orfs)
CASCADE_SAT_RESULTS := $(CASCADE_SAT_ORFS)/results/asap7/valleybrook/base

$(CASCADE_SAT)/synth.stamp: $(CASCADE_SAT)/stamp FORCE
	$(call content_stamp,$(CASCADE_SAT_JSON) $(CASCADE_SAT_RTL) flow/config.mk,$(SYNTH_DONT_USE))

$(CASCADE_SAT)/synth.v: DESIGN_JSON = $(CASCADE_SAT_JSON)
$(CASCADE_SAT)/synth.v: ORFS_WORK = $(CASCADE_SAT_ORFS)
$(CASCADE_SAT)/synth.v: $(CASCADE_SAT)/synth.stamp
	@mkdir -p $(CASCADE_SAT)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(CASCADE_SAT_RESULTS)/1_2_yosys.v
	cp $(CASCADE_SAT_RESULTS)/1_2_yosys.v $@
	cp $(CASCADE_SAT_ORFS)/reports/asap7/valleybrook/base/synth_stat.txt $(CASCADE_SAT)/synth_stat.txt
	cp $(CASCADE_SAT_ORFS)/logs/asap7/valleybrook/base/1_2_yosys.log $(CASCADE_SAT)/logs/synth.log

cascade-sat-synth: $(CASCADE_SAT)/synth.v
