# SYNTHESIS OF THE ECO'S TOP
# The ECO's top is the RTL of the tree, synthesized into the ECO root with
# the script and settings of the levels. Its key follows the content of its
# inputs, as theirs does.
ECO_SYNTH := $(ECO_ROOT)/bicske_dds/synth
ECO_SYNTH_SETTINGS := bicske_dds | $(notdir $(bicske_dds_RTL)) | $(bicske_dds_BLACKBOXES) | $(bicske_dds_RESETS) | $(SYNTH_DONT_USE) | $(bicske_dds_LIBERTY) | $(bicske_dds_LEF) | $(SYNTH_PARAMETERS) | $(GATESYN_VERSION)

$(ECO_SYNTH)/inputs.key: tools-always $(SDC_HELPERS)/sdc.tcl
	@mkdir -p $(@D)
	@key=$$( (echo '$(ECO_SYNTH_SETTINGS)'; cat $(bicske_dds_RTL) $(bicske_dds_SDC) $(SDC_HELPERS)/sdc.tcl $(ROOT)/tools/synth.tcl) | sha256sum | cut -d' ' -f1); \
	    if [ "$$key" != "$$(cat $@ 2>/dev/null)" ]; then echo $$key > $@; fi

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.key
	@rm -f $@
	@echo "synthesis of the ECO's bicske_dds"
	@cd $(ROOT) && TMPDIR=/tmp \
	    SYNTH_TOP=bicske_dds \
	    SYNTH_OUT=$(ECO_SYNTH) \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_SOURCES="$(bicske_dds_RTL)" \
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

# NETLIST UPDATE TRIALS
# The router's own commands for a new netlist, tried on a copy of the routed
# release top with the edited netlist of the ECO's plan. They re-derive the
# change and place new cells instead of the spares, so the ECO stage does
# not use them; this target shows what they do (tools/README.rst).
ECO_TRIAL := $(ECO_ROOT)/bicske_dds/trial
ECO_TRIAL_COMMANDS := update_netlist update_layout

.PHONY: eco-netlist-trial
eco-netlist-trial: $(ECO_ROOT)/bicske_dds/eco/eco.odb
	@mkdir -p $(ECO_TRIAL)
	@cd $(ROOT) && for command in $(ECO_TRIAL_COMMANDS); do \
	    TRIAL_LIBERTY="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(TILE_VIEWS)/dds_tile_slow.lib" TRIAL_START=$(BUILD)/bicske_dds/final/final.odb \
	    TRIAL_NETLIST=$(ECO_ROOT)/bicske_dds/eco/edited.v TRIAL_COMMAND=$$command \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit tools/eco_trial.tcl \
	        > $(ECO_TRIAL)/$$command.log 2>&1 || { tail -20 $(ECO_TRIAL)/$$command.log; exit 1; }; \
	    grep -h "ECO-00\|^trial" $(ECO_TRIAL)/$$command.log; \
	done
