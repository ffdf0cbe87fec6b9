# SYNTHESIS OF THE PATCHED TOP
# The ECO's top is synthesized from the patched copy of the tree with the
# release's script and settings. Its sources are read from the copy's
# design description when the rule runs, since the copy is made by make.
ECO_SYNTH := $(BUILD)/eco/bicske_dds/synth

eco_tree_rtl = $$(cd $(BUILD)/eco/tree && python3 -c 'import glob, json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for p in d["files"] for f in sorted(glob.glob(p))))' designs/bicske_dds.json)

$(ECO_SYNTH)/synth.v: $(BUILD)/eco/tree/tree.key $(ROOT)/tools/synth.tcl $(ROOT)/tools/eco.mk
	@rm -f $@ && mkdir -p $(@D)
	@echo "synthesis of the patched bicske_dds"
	@cd $(ROOT) && TMPDIR=/tmp \
	    SYNTH_TOP=bicske_dds \
	    SYNTH_OUT=$(ECO_SYNTH) \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_SOURCES="$(eco_tree_rtl)" \
	    SYNTH_BLACKBOXES="$(bicske_dds_BLACKBOXES)" \
	    SYNTH_RESETS="$(bicske_dds_RESETS)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    SYNTH_LIBERTY="$(bicske_dds_LIBERTY)" \
	    SYNTH_LEF="$(bicske_dds_LEF)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	    SYNTH_SDC=constraints/bicske_dds.sdc \
	    SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	    $(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH)/synth.log

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)/synth.v
