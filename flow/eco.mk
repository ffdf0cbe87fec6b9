# FUNCTIONAL ECO OF THE TOP
# Release 1.1 is the routed release 1.0 top with a patch. The patch to RTL,
# testbench, model and cases is applied to a copy of the tree, whose top is
# synthesized again; the ECO stage then changes the routed database towards
# that netlist. Its files lie under build/eco, which holds the ECO's top and
# a link to the release tile, so that the level's scripts and checks run
# there unchanged. The sign-off configuration's design description,
# designs/bicske_dds_eco.json, is the patched tree's, written by
# flow/bicske_dds_eco/design_description.py, and the tree is refused if the
# two differ.
ECO_PATCH := $(ROOT)/eco/dac_enable.patch
ECO_ROOT := $(BUILD)/eco
ECO_TREE_FOLDERS := rtl tb model tests designs
ECO_TOP_BUILD := $(ECO_ROOT)/bicske_dds
ECO_RELEASE := $(BUILD)/bicske_dds
KIT_LIBERTY_SLOW := $(STDCELL_SLOW_LIB)
ECO_SKIPPED_PINS := 'u_tile*/scan_in*' 'scan_out*'

# PATCHED TREE
# Remade whenever the patch or any file of the copied folders changes.
$(ECO_ROOT)/tree/tree.key: flow-always $(ECO_PATCH) \
    $(shell cd $(ROOT) && git ls-files $(ECO_TREE_FOLDERS) 2>/dev/null | sed 's|^|$(ROOT)/|')
	$(write_key)

$(ECO_ROOT)/tree/tree.stamp: $(ECO_ROOT)/tree/tree.key
	@echo "bicske_dds_eco: patched tree"
	@find $(ECO_ROOT)/tree -mindepth 1 -maxdepth 1 ! -name tree.key -exec rm -rf {} +
	@cd $(ROOT) && git ls-files $(ECO_TREE_FOLDERS) | tar -cf - -T - | tar -xf - -C $(ECO_ROOT)/tree
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_ROOT)/tree -i $(ECO_PATCH) \
	    > $(ECO_ROOT)/tree/patch.log 2>&1 || { cat $(ECO_ROOT)/tree/patch.log; exit 1; }
	@cd $(ROOT) && python3 flow/bicske_dds_eco/design_description.py --check \
	    --tree build/eco/tree --output designs/bicske_dds_eco.json
	@touch $@

# The tile of the ECO root is the release tile.
$(ECO_ROOT)/dds_tile:
	@mkdir -p $(ECO_ROOT) && ln -sfn ../dds_tile $@

.PHONY: eco-tree
eco-tree: $(ECO_ROOT)/tree/tree.stamp

# FUNCTIONAL PATCH
$(ECO_TOP_BUILD)/patch.key: flow-always $(ECO_RELEASE)/final/final.v $(ECO_TOP_BUILD)/synth/synth.v \
    $(ROOT)/flow/bicske_dds_eco/functional_patch.py $(TILE_VIEWS)/dds_tile.lef
	$(write_key)

$(ECO_TOP_BUILD)/patch.tsv: $(ECO_TOP_BUILD)/patch.key
	@echo "bicske_dds_eco: functional patch"
	@mkdir -p $(ECO_TOP_BUILD)/logs
	@cd $(ROOT) && python3 flow/bicske_dds_eco/functional_patch.py \
	    --routed $(ECO_RELEASE)/final/final.v --new $(ECO_TOP_BUILD)/synth/synth.v \
	    --liberty $(KIT_LIBERTY_SLOW) --lef $(SRAM_LEF) --lef $(TILE_VIEWS)/dds_tile.lef \
	    --hold scan_en=0 $(foreach pattern,$(ECO_SKIPPED_PINS),--skip $(pattern)) \
	    --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-twin sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	    --patch $@.new --report $(ECO_TOP_BUILD)/patch_report.txt > $(ECO_TOP_BUILD)/logs/patch.log 2>&1 \
	    || { tail -20 $(ECO_TOP_BUILD)/logs/patch.log; exit 1; }
	@cat $(ECO_TOP_BUILD)/logs/patch.log
	@mv $@.new $@

$(ECO_TOP_BUILD)/synth/synth.v: $(ECO_ROOT)/tree/tree.stamp

# ECO STAGE
# It starts from a copy of the routed release top, and the floorplan check
# reads the release's placed DEF beside it.
$(ECO_TOP_BUILD)/start.odb: $(ECO_RELEASE)/final/final.odb
	@mkdir -p $(@D) && cp $< $@

$(ECO_TOP_BUILD)/placed.def: $(ECO_RELEASE)/placed.def
	@mkdir -p $(@D) && cp $< $@

ECO_STAGE_INPUTS := $(ECO_TOP_BUILD)/start.odb $(ECO_TOP_BUILD)/patch.tsv $(FLOW_LIBRARY) \
    $(ROOT)/flow/bicske_dds/setup.tcl $(ROOT)/flow/bicske_dds_eco/eco.tcl $(ROOT)/flow/bicske_dds_eco/patch.tcl \
    $(FLOW_SDC_bicske_dds) $(wildcard $(ROOT)/constraints/bicske_dds.*.sdc) $(SIGNOFF_SDC) \
    $(SCENE_VIEWS_bicske_dds) $(ECO_RELEASE)/scan/chains.txt $(ECO_RELEASE)/reports/final.summary \
    $(PLATFORM_DIR)/IHP_rcx_patterns.rules

$(ECO_TOP_BUILD)/eco.key: flow-always $(ECO_STAGE_INPUTS) | $(ECO_ROOT)/dds_tile
	$(write_key)

# eco_stage SCRIPT LOG [VARIABLES]: a stage of the top run in the ECO root
define eco_stage
	@mkdir -p $(ECO_TOP_BUILD)/logs
	@echo "bicske_dds_eco: $(2)"
	@start=$$(date +%s); cd $(ROOT) && \
	    FLOW_ROOT=$(ROOT) FLOW_BUILD=$(ECO_ROOT) FLOW_LEVEL=bicske_dds \
	    FLOW_NETLIST=$(ECO_TOP_BUILD)/synth/synth.v FLOW_SDC=$(FLOW_SDC_bicske_dds) \
	    FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC_bicske_dds) $(3) \
	    $(PNR_COMMAND) $(1) > $(ECO_TOP_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -30 $(ECO_TOP_BUILD)/logs/$(2).log; exit 1; }; \
	    echo "bicske_dds_eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

$(ECO_TOP_BUILD)/eco.odb $(ECO_TOP_BUILD)/scan/chains.txt &: $(ECO_TOP_BUILD)/eco.key | $(ECO_TOP_BUILD)/placed.def
	$(call eco_stage,flow/bicske_dds_eco/eco.tcl,eco,FLOW_ECO_PATCH=$(ECO_TOP_BUILD)/patch.tsv \
	    FLOW_CHAINS=$(ECO_RELEASE)/scan/chains.txt FLOW_RELEASE_SUMMARY=$(ECO_RELEASE)/reports/final.summary)
	$(call check_summary_eco)

# The stage's figures against its limits
define check_summary_eco
	@awk '{ value[$$1] = $$2 } \
	     END { if (!("setup_slack_ns" in value)) { print "bicske_dds_eco: summary is incomplete"; exit 1 } \
	           if (value["setup_slack_ns"] + 0 < value["wns_limit_ns"] + 0 || value["worst_hold_ns"] + 0 < value["hold_limit_ns"] + 0 \
	               || value["drc_count"] + 0 > 0) { print "bicske_dds_eco: eco stage misses its limits"; exit 1 } \
	           print "bicske_dds_eco: eco setup slack " value["setup_slack_ns"] " ns, hold " value["worst_hold_ns"] " ns" }' \
	    $(ECO_TOP_BUILD)/reports/eco.summary
endef

# FINAL VIEWS AND GDS
# The release's final stage and GDS merge, run in the ECO root.
$(ECO_TOP_BUILD)/final.key: flow-always $(ECO_TOP_BUILD)/eco.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/bicske_dds/setup.tcl $(ROOT)/flow/bicske_dds/final.tcl $(ROOT)/flow/merge_gds.py \
    $(FLOW_SDC_bicske_dds) $(wildcard $(ROOT)/constraints/bicske_dds.*.sdc) $(SIGNOFF_SDC) \
    $(FINAL_VIEWS_bicske_dds) $(PLATFORM_DIR)/IHP_rcx_patterns.rules
	$(write_key)

$(ECO_TOP_BUILD)/final/final.odb $(ECO_TOP_BUILD)/final/final.def $(ECO_TOP_BUILD)/final/final.gds &: \
    $(ECO_TOP_BUILD)/final.key
	$(call eco_stage,flow/bicske_dds/final.tcl,final)
	@echo "bicske_dds_eco: GDS"
	@cd $(ROOT) && $(PYTHON_EXE) flow/merge_gds.py --level bicske_dds --build $(ECO_ROOT) \
	    > $(ECO_TOP_BUILD)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP_BUILD)/logs/merge_gds.log; exit 1; }

.PHONY: eco-patch eco-bicske_dds final-bicske_dds_eco
eco-patch: $(ECO_TOP_BUILD)/patch.tsv
eco-bicske_dds: $(ECO_TOP_BUILD)/eco.odb
final-bicske_dds_eco: $(ECO_TOP_BUILD)/final/final.gds $(ECO_TOP_BUILD)/placed.def

$(ROOT)/doc/images/bicske_dds_eco.png: $(ECO_TOP_BUILD)/final/final.def $(ROOT)/flow/image.tcl
	@echo "bicske_dds_eco: picture of the final DEF"
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(ECO_ROOT) FLOW_LEVEL=bicske_dds \
	    FLOW_DEF=$< FLOW_IMAGE=$(ECO_TOP_BUILD)/reports/routed.png FLOW_IMAGE_WIDTH=$(IMAGE_WIDTH_bicske_dds) \
	    $(VIEWER_COMMAND) flow/image.tcl > $(ECO_TOP_BUILD)/logs/image_routed.log 2>&1 \
	    || { tail -20 $(ECO_TOP_BUILD)/logs/image_routed.log; exit 1; }
	@$(IMAGE_CONVERT) $(ECO_TOP_BUILD)/reports/routed.png -colors 32 -strip $@

# SIGN-OFF OF THE ECO
# The ECO is judged as a level of its own after the release levels, and
# the own checks run on its root too.
SIGNOFF_LEVELS += bicske_dds_eco
OWN_CHECKS += checks-eco
signoff-build: final-bicske_dds_eco

# The removed cells that the configuration excepts are those of the patch.
.PHONY: check-frozen-except-eco
check-frozen-except-eco:
	@test -f $(ECO_TOP_BUILD)/patch_report.txt || { echo "check-frozen-except-eco: no patch report"; exit 1; }
	@cd $(ROOT) && python3 flow/bicske_dds_eco/frozen_except.py --check \
	    --report $(ECO_TOP_BUILD)/patch_report.txt --config signoff/bicske_dds_eco.toml
OWN_CHECKS += check-frozen-except-eco

# HAND-OFF VIEWS OF RELEASE 1.1
# The release's hand-off rules, run in the ECO root: its top's views come
# from the ECO database and the tile's are the release tile's. The layout
# files are taken as they are, so that the root's make never rebuilds them.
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

# INTEGRATION NOTES OF RELEASE 1.1
# The generated tables, written from the ECO root's hand-off views and
# reports.
.PHONY: integration-tables-eco
integration-tables-eco: handoff-eco
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-tables-eco: INTEGRATION_RUN must name the commits of the build"; exit 1; }
	@cd $(ROOT) && python3 scripts/integration_tables.py --build $(ECO_ROOT) --document doc/integration.rst \
	    --run "$(INTEGRATION_RUN)"
