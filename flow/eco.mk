# METAL-ONLY ECO OF THE TOP
# Release 1.3 is the routed release 1.2 top (build/bicske_dds, flow/base.mk)
# with DAC_FORMAT made from its spare cells, in metal only. The ECO's files
# lie under build/eco, which holds the ECO's top and a link to the release
# tile, so that the level's scripts and checks run there unchanged.
ECO_TOP := $(ECO_ROOT)/bicske_dds
ECO_RELEASE := $(BUILD)/bicske_dds

# The tile of the ECO root is the release tile.
$(ECO_ROOT)/dds_tile:
	@mkdir -p $(ECO_ROOT) && ln -sfn ../dds_tile $@

# The stage opens a copy of the routed release top in the ECO root, and the
# floorplan check reads the release's placed DEF beside the ECO's top.
$(ECO_TOP)/start.odb: $(ECO_RELEASE)/final/final.odb
	@mkdir -p $(@D) && cp $< $@

$(ECO_TOP)/placed.def: $(ECO_RELEASE)/placed.def
	@mkdir -p $(@D) && cp $< $@

# eco_stage SCRIPT LOG [VARIABLES]: a script of the top run in the ECO root
define eco_stage
	@mkdir -p $(ECO_TOP)/logs
	@echo "bicske_dds_eco: $(2)"
	@start=$$(date +%s); cd $(ROOT) && \
	    FLOW_ROOT=$(ROOT) FLOW_BUILD=$(ECO_ROOT) FLOW_LEVEL=bicske_dds \
	    FLOW_NETLIST=$(ECO_SYNTH)/synth.v FLOW_SDC=$(FLOW_SDC_bicske_dds) \
	    FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC_bicske_dds) $(3) \
	    $(PNR_COMMAND) $(1) > $(ECO_TOP)/logs/$(2).log 2>&1 \
	    || { tail -30 $(ECO_TOP)/logs/$(2).log; exit 1; }; \
	    echo "bicske_dds_eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

# ECO STAGE
# The stage rewires spare cells of the routed release top to the new
# netlist and routes the changed nets. Its inputs are the release top, the
# new netlist and the stage's own files (plans, scripts and helpers, keyed
# by content as they come), besides the level's settings and views.
ECO_STAGE_FILES = $(sort $(wildcard $(ROOT)/eco/*.plan $(ROOT)/flow/bicske_dds_eco/*.tcl $(ROOT)/scripts/eco_*.py))
ECO_STAGE_INPUTS = $(ECO_RELEASE)/final/final.odb $(ECO_RELEASE)/final/final.def $(ECO_RELEASE)/final/final.v \
    $(ECO_RELEASE)/scan/chains.txt $(ECO_TOP)/start.odb $(ECO_SYNTH)/synth.v $(ECO_STAGE_FILES) \
    $(FLOW_LIBRARY) $(ROOT)/flow/bicske_dds/setup.tcl \
    $(FLOW_SDC_bicske_dds) $(wildcard $(ROOT)/constraints/bicske_dds.*.sdc) $(SIGNOFF_SDC) \
    $(SCENE_VIEWS_bicske_dds) $(PLATFORM_DIR)/IHP_rcx_patterns.rules
ECO_STAGE_OUTPUTS := $(ECO_TOP)/eco/eco.odb $(ECO_TOP)/eco/eco.def $(ECO_TOP)/scan/chains.txt \
    $(ECO_TOP)/reports/eco.summary

# The plan's script picks the spares and writes the pin moves and the new
# chains; the router stage applies the moves and routes the changed nets.
ECO_PLAN := $(ROOT)/eco/dac_format.plan

define ECO_STAGE_COMMAND
	@mkdir -p $(ECO_TOP)/eco $(ECO_TOP)/scan $(ECO_TOP)/logs
	@cd $(ROOT) && python3 scripts/eco_plan.py --plan $(ECO_PLAN) \
	    --netlist $(ECO_RELEASE)/final/final.v --def $(ECO_RELEASE)/final/final.def \
	    --chains $(ECO_RELEASE)/scan/chains.txt --edited $(ECO_TOP)/eco/edited.v \
	    --connections $(ECO_TOP)/eco/connections.tsv --chains-out $(ECO_TOP)/scan/chains.txt \
	    --report $(ECO_TOP)/eco/plan.txt > $(ECO_TOP)/logs/plan.log 2>&1 \
	    || { cat $(ECO_TOP)/logs/plan.log; exit 1; }
	@cat $(ECO_TOP)/logs/plan.log
	$(call eco_stage,flow/bicske_dds_eco/eco.tcl,eco,FLOW_ECO_CONNECTIONS=$(ECO_TOP)/eco/connections.tsv)
	@grep "^ECO:" $(ECO_TOP)/logs/eco.log
endef

$(ECO_TOP)/eco.key: flow-always $(ECO_STAGE_INPUTS) | $(ECO_ROOT)/dds_tile
	$(write_key)

$(ECO_STAGE_OUTPUTS) &: $(ECO_TOP)/eco.key
	@rm -f $(ECO_STAGE_OUTPUTS)
	$(ECO_STAGE_COMMAND)
	@for output in $(ECO_STAGE_OUTPUTS); do \
	    test -s $$output || { echo "bicske_dds_eco: the eco stage wrote no $$output"; exit 1; }; \
	done
	$(call check_summary,eco/bicske_dds,eco)

# FINAL VIEWS AND GDS
# The level's final script and GDS merge, run in the ECO root. The script
# opens the level's eco.odb, which must be the stage's database: a link to
# it unless a copy already stands there. It writes the database, DEF,
# netlist, constraints and SPEFs and changes no cell, place or wire.
ECO_FINAL := $(foreach file,final.odb final.def final.v final.sdc final_slow.spef final_typ.spef final_fast.spef \
    final.gds,$(ECO_TOP)/final/$(file))

$(ECO_TOP)/final.key: flow-always $(ECO_TOP)/eco/eco.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/bicske_dds/setup.tcl $(ROOT)/flow/bicske_dds/final.tcl $(ROOT)/flow/merge_gds.py \
    $(FLOW_SDC_bicske_dds) $(wildcard $(ROOT)/constraints/bicske_dds.*.sdc) $(SIGNOFF_SDC) \
    $(FINAL_VIEWS_bicske_dds) $(PLATFORM_DIR)/IHP_rcx_patterns.rules | $(ECO_ROOT)/dds_tile
	$(write_key)

$(ECO_FINAL) &: $(ECO_TOP)/final.key
	@rm -f $(ECO_FINAL)
	@cmp -s $(ECO_TOP)/eco/eco.odb $(ECO_TOP)/eco.odb || ln -sfn eco/eco.odb $(ECO_TOP)/eco.odb
	$(call eco_stage,flow/bicske_dds/final.tcl,final)
	@echo "bicske_dds_eco: GDS"
	@cd $(ROOT) && $(PYTHON_EXE) flow/merge_gds.py --level bicske_dds --build $(ECO_ROOT) \
	    > $(ECO_TOP)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/merge_gds.log; exit 1; }

.PHONY: eco-bicske_dds_eco final-bicske_dds_eco image-bicske_dds_eco
eco-bicske_dds_eco: $(ECO_TOP)/eco/eco.odb
final-bicske_dds_eco: $(ECO_FINAL) $(ECO_TOP)/placed.def
image-bicske_dds_eco: $(ROOT)/doc/images/bicske_dds_eco.png

$(ROOT)/doc/images/bicske_dds_eco.png: $(ECO_TOP)/final/final.def $(ROOT)/flow/image.tcl
	@echo "bicske_dds_eco: picture of the final DEF"
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(ECO_ROOT) FLOW_LEVEL=bicske_dds \
	    FLOW_DEF=$< FLOW_IMAGE=$(ECO_TOP)/reports/routed.png FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH_bicske_dds) \
	    FLOW_IMAGE_VIEW=layout $(VIEWER_COMMAND) flow/image.tcl > $(ECO_TOP)/logs/image_routed.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/image_routed.log; exit 1; }
	@$(IMAGE_CONVERT) $(ECO_TOP)/reports/routed.png -colors 32 -strip $@

# SIGN-OFF OF RELEASE 1.3
# The tile and the ECO's top are judged. The release top is not: its layout
# is release 1.2's, signed off at that commit, and against the RTL of the
# tree its rtl and equiv checks fail by design. Its rebuilt DEF is held to
# the record run's instead. The own checks are the tile's, those of the ECO
# root, the proofs on the release 1.1 RTL and that identity.
SIGNOFF_LEVELS := dds_tile bicske_dds_eco
signoff-build: final-bicske_dds_eco $(ECO_SYNTH)/synth.v
OWN_CHECKS := check-floorplan-final-dds_tile check-scan-shift-dds_tile check-scan-shift-timed-dds_tile \
    check-ir-split-dds_tile check-registers-dds_tile checks-eco check-base-identical formal formal-faults

# HAND-OFF VIEWS OF RELEASE 1.3
# The hand-off rules run in the ECO root: the top's views come from the ECO
# database, and the tile's are the release tile's. The layout files are
# taken as they are, so that the root's make never rebuilds them.
ECO_HANDOFF_INPUTS := $(foreach file,final.odb final.gds final_slow.spef final_typ.spef final_fast.spef, \
        $(ECO_ROOT)/bicske_dds/final/$(file) $(ECO_ROOT)/dds_tile/final/$(file)) \
    $(ECO_ROOT)/dds_tile/views/dds_tile.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_ROOT)/dds_tile/views/dds_tile_$(corner).lib)

.PHONY: handoff-eco handoff-manifest-eco
handoff-eco: final-bicske_dds_eco views-dds_tile
	@$(MAKE) --no-print-directory BUILD=$(ECO_ROOT) $(foreach file,$(ECO_HANDOFF_INPUTS),-o $(file)) \
	    handoff-check-dds_tile handoff-check-bicske_dds handoff-manifest-eco

handoff-manifest-eco:
	@cd $(ROOT) && $(PYTHON_EXE) flow/handoff_manifest.py --folder $(HANDOFF) --root $(ROOT) \
	    $(foreach level,$(LEVELS),$(call handoff_rows_common,$(level)) $(handoff_rows_$(level)))

handoff: handoff-eco

# INTEGRATION NOTES OF RELEASE 1.3
# The generated tables, written from the ECO root's hand-off views and
# reports.
.PHONY: integration-tables-eco
integration-tables-eco: handoff-eco
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-tables-eco: INTEGRATION_RUN must name the commits of the build"; exit 1; }
	@cd $(ROOT) && python3 scripts/integration_tables.py --build $(ECO_ROOT) --document doc/integration.rst \
	    --run "$(INTEGRATION_RUN)"

# SPARE TABLES
# The clusters that the change used, before and after, from the netlists
# that the router wrote from the release's and the ECO's databases.
.PHONY: eco-spare-table
eco-spare-table: $(ECO_TOP)/final/final.v
	@test -n "$(ECO_SPARE_RUN)" || { echo "eco-spare-table: ECO_SPARE_RUN must name the build's commit"; exit 1; }
	@cd $(ROOT) && python3 scripts/spare_table.py --start $(ECO_RELEASE)/final/final.v --eco $< \
	    --run "$(ECO_SPARE_RUN)" --output doc/eco_spares.rst
