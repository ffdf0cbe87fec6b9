# HAND-OFF VIEWS
# Every file under build/handoff comes from the final databases and the
# tile's views, and make handoff fails unless each one reads back.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHECK_COMMAND = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Liberty names of the tile's corners, as the kit names its cells' own
HANDOFF_PVT_slow := slow_1p08V_125C
HANDOFF_PVT_typ := typ_1p20V_25C
HANDOFF_PVT_fast := fast_1p32V_m40C

handoff_final = $(BUILD)/$(1)/final/$(2)
handoff_file = $(HANDOFF)/$(1)/$(2)

# The tile, the base top and its 512-segment derivative, which runs the base
# top's scripts (FLOW_SCRIPTS_LEVEL)
HANDOFF_LEVELS := dds_tile bicske_dds bicske_dds_512

# The constraints of the layout's own grade (156.25 MHz) are LEVEL.MODE.sdc;
# those of the 133.33 MHz grade, written in a session with its period,
# LEVEL.133.MODE.sdc.
HANDOFF_GRADE := 133
HANDOFF_GRADE_PERIOD := 7.5

# The tile hands off the abstract and timing views that the top was built
# and signed off with. The top's abstract is written from its database.
HANDOFF_ABSTRACT_dds_tile :=
HANDOFF_ABSTRACT_bicske_dds := $(call handoff_file,bicske_dds,bicske_dds.lef)
HANDOFF_ABSTRACT_bicske_dds_512 := $(call handoff_file,bicske_dds_512,bicske_dds_512.lef)
HANDOFF_LIBERTY_dds_tile := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,dds_tile,dds_tile_$(HANDOFF_PVT_$(corner)).lib))
HANDOFF_LIBERTY_bicske_dds :=
HANDOFF_LIBERTY_bicske_dds_512 :=
HANDOFF_TIMING_VIEWS_dds_tile := $(HANDOFF_CORNERS)
HANDOFF_TIMING_VIEWS_bicske_dds :=
HANDOFF_TIMING_VIEWS_bicske_dds_512 :=

# copy_view SOURCE TARGET
define copy_view
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@mkdir -p $(dir $(2))
	@cp $(1) $(2).new && mv $(2).new $(2)
endef

# MANIFEST ROWS
# Level, file, corner, mode and source of each view
handoff_rows_common = \
    --view $(1) $(1).gds all all $(call handoff_final,$(1),final.gds) \
    --view $(1) $(1).lef all all $(if $(HANDOFF_ABSTRACT_$(1)),$(call handoff_final,$(1),final.odb),$(TILE_VIEWS)/dds_tile.lef) \
    --view $(1) $(1).v all all $(call handoff_final,$(1),final.odb) \
    --view $(1) $(1).pg.v all all $(call handoff_final,$(1),final.odb) \
    --view $(1) $(1).func.sdc all func $(call handoff_final,$(1),final.odb) \
    --view $(1) $(1).shift.sdc all shift $(call handoff_final,$(1),final.odb) \
    --view $(1) $(1).$(HANDOFF_GRADE).func.sdc all func $(call handoff_final,$(1),final.odb) \
    --view $(1) $(1).$(HANDOFF_GRADE).shift.sdc all shift $(call handoff_final,$(1),final.odb) \
    $(foreach corner,$(HANDOFF_CORNERS),--view $(1) $(1)_$(corner).spef $(corner) all $(call handoff_final,$(1),final_$(corner).spef))
handoff_rows_dds_tile = $(foreach corner,$(HANDOFF_CORNERS),\
    --view dds_tile dds_tile_$(HANDOFF_PVT_$(corner)).lib $(HANDOFF_PVT_$(corner)) func $(TILE_VIEWS)/dds_tile_$(corner).lib)
handoff_rows_bicske_dds :=
handoff_rows_bicske_dds_512 :=

# Views of the blocks that a level's read-back needs
HANDOFF_BLOCK_VIEWS_dds_tile :=
HANDOFF_BLOCK_VIEWS_bicske_dds = $(call handoff_file,dds_tile,dds_tile.lef) $(HANDOFF_LIBERTY_dds_tile)
HANDOFF_BLOCK_VIEWS_bicske_dds_512 = $(HANDOFF_BLOCK_VIEWS_bicske_dds)

define handoff_rules
HANDOFF_WRITTEN_$(1) := $(call handoff_file,$(1),$(1).v) $(call handoff_file,$(1),$(1).pg.v) \
    $(call handoff_file,$(1),$(1).func.sdc) $(call handoff_file,$(1),$(1).shift.sdc) $(HANDOFF_ABSTRACT_$(1))
HANDOFF_GRADE_SDC_$(1) := $(call handoff_file,$(1),$(1).$(HANDOFF_GRADE).func.sdc) \
    $(call handoff_file,$(1),$(1).$(HANDOFF_GRADE).shift.sdc)
HANDOFF_FILES_$(1) := $$(HANDOFF_WRITTEN_$(1)) $$(HANDOFF_GRADE_SDC_$(1)) $(call handoff_file,$(1),$(1).gds) $(call handoff_file,$(1),$(1).lef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),$(1)_$(corner).spef)) $(HANDOFF_LIBERTY_$(1))

# Netlists, constraints and the top's abstract from one session on the
# final database
$$(HANDOFF_WRITTEN_$(1)) $(BUILD)/$(1)/reports/handoff.boundary.txt &: $(call handoff_final,$(1),final.odb) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_final,$(1),final_$(corner).spef)) \
    $(FLOW_LIBRARY) $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/handoff.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC) $(FINAL_VIEWS_$(1))
	@rm -f $$(HANDOFF_WRITTEN_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs
	@echo "$(1): hand-off views"
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(FLOW_SCRIPTS_$(1)) \
	    FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC_$(1)) FLOW_CORE_PERIOD=$(CORE_PERIOD) \
	    FLOW_HANDOFF=$(HANDOFF)/$(1) FLOW_ABSTRACT=$(HANDOFF_ABSTRACT_$(1)) \
	    $(PNR_COMMAND) flow/handoff.tcl > $(BUILD)/$(1)/logs/handoff.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/handoff.log; exit 1; }

# Constraints of the other grade, from a session with its core period
$$(HANDOFF_GRADE_SDC_$(1)) &: $(call handoff_final,$(1),final.odb) \
    $(FLOW_LIBRARY) $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/handoff.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC)
	@rm -f $$(HANDOFF_GRADE_SDC_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs
	@echo "$(1): hand-off constraints of the $(HANDOFF_GRADE) grade"
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(FLOW_SCRIPTS_$(1)) \
	    FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC_$(1)) FLOW_CORE_PERIOD=$(HANDOFF_GRADE_PERIOD) \
	    FLOW_HANDOFF=$(HANDOFF)/$(1) FLOW_HANDOFF_GRADE=$(HANDOFF_GRADE) \
	    $(PNR_COMMAND) flow/handoff.tcl > $(BUILD)/$(1)/logs/handoff_$(HANDOFF_GRADE).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/handoff_$(HANDOFF_GRADE).log; exit 1; }

$(call handoff_file,$(1),$(1).gds): $(call handoff_final,$(1),final.gds)
	$$(call copy_view,$$<,$$@)

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),$(1)_$(corner).spef)): \
    $(call handoff_file,$(1),$(1)_%.spef): $(call handoff_final,$(1),final_%.spef)
	$$(call copy_view,$$<,$$@)

# READ-BACK
# The timer that reads them here is not the one that wrote them.
.PHONY: handoff-check-$(1)
handoff-check-$(1): $$(HANDOFF_FILES_$(1)) $$(HANDOFF_BLOCK_VIEWS_$(1))
	@rm -f $(HANDOFF)/manifest.csv
	@for check in func shift $(HANDOFF_GRADE).func $(HANDOFF_GRADE).shift supply; do \
	    cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(FLOW_SCRIPTS_$(1)) \
	        FLOW_HANDOFF=$(HANDOFF) FLOW_CHECK=$$$$check \
	        FLOW_TIMING_VIEWS="$(HANDOFF_TIMING_VIEWS_$(1))" \
	        $(HANDOFF_CHECK_COMMAND) flow/handoff_check.tcl > $(BUILD)/$(1)/logs/handoff_check_$$$$check.log 2>&1 \
	        || { grep -v "^\[INFO\|^\[WARNING" $(BUILD)/$(1)/logs/handoff_check_$$$$check.log | tail -10; \
	             echo "handoff: $(1) fails its $$$$check read-back"; exit 1; }; \
	    grep "^$(1): " $(BUILD)/$(1)/logs/handoff_check_$$$$check.log; \
	done
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

$(call handoff_file,dds_tile,dds_tile.lef): $(TILE_VIEWS)/dds_tile.lef
	$(call copy_view,$<,$@)

# The library takes the corner's name by process, voltage and temperature,
# as its file does.
define tile_liberty_rule
$(call handoff_file,dds_tile,dds_tile_$(HANDOFF_PVT_$(1)).lib): $(TILE_VIEWS)/dds_tile_$(1).lib
	@test -s $$< || { echo "handoff: $$< is missing or empty"; exit 1; }
	@mkdir -p $$(dir $$@)
	@sed '0,/^library (dds_tile_$(1))/s//library (dds_tile_$(HANDOFF_PVT_$(1)))/' $$< > $$@.new
	@grep -q '^library (dds_tile_$(HANDOFF_PVT_$(1)))' $$@.new \
	    || { rm -f $$@.new; echo "handoff: $$< holds no library dds_tile_$(1)"; exit 1; }
	@mv $$@.new $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call tile_liberty_rule,$(corner))))

# The manifest is removed by each read-back, so that one stands only beside
# views that all passed theirs.
.PHONY: handoff
handoff: final-dds_tile views-dds_tile final-bicske_dds final-bicske_dds_512 \
    $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(level))
	@cd $(ROOT) && $(PYTHON_EXE) flow/handoff_manifest.py --folder $(HANDOFF) --root $(ROOT) \
	    $(foreach level,$(HANDOFF_LEVELS),$(call handoff_rows_common,$(level)) $(handoff_rows_$(level)))

# INTEGRATION NOTES
# The generated tables of the integration notes are written from the top's
# hand-off views and reports. INTEGRATION_RUN names the commits that made
# the build, because the build does not record them.
INTEGRATION_RUN ?=

.PHONY: integration-tables
integration-tables: handoff
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-tables: INTEGRATION_RUN must name the commits of the build"; exit 1; }
	@cd $(ROOT) && python3 scripts/integration_tables.py --build $(BUILD) --document doc/integration.rst \
	    --run "$(INTEGRATION_RUN)"
