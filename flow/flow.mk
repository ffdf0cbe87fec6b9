# COMMAND LINES
# The programs come from tools/tools.mk; the options are OpenROAD's own.
PNR_COMMAND = $(PLACE_ROUTE) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_COMMAND = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
# Labels and highlights are drawn only by the viewer's own window, which
# the floorplan pictures therefore open off screen.
WINDOW_VIEWER_COMMAND = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) -exit
IMAGE_CONVERT ?= convert
PYTHON_EXE ?= python3

FLOW_LIBRARY := $(sort $(wildcard $(ROOT)/flow/lib/*.tcl))
SIGNOFF_SDC := $(SIGNOFF_HOME)/sdc.tcl
VIEW_CORNERS := slow typ fast
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# SCRIPT FOLDERS
# A level runs the scripts and constraints of the folder named here. The
# 512-segment derivative shares the base top's, which find what differs
# (SRAM master, outline) in the design itself.
FLOW_SCRIPTS_dds_tile := dds_tile
FLOW_SCRIPTS_bicske_dds := bicske_dds
FLOW_SCRIPTS_bicske_dds_512 := bicske_dds

# flow/merge_gds.py is part of every level's final key, the released tile's
# too, so a level that shares another's scripts is streamed through a script
# of its own that finds its SRAMs in its DEF.
GDS_MERGE_SHARED_bicske_dds_512 := $(ROOT)/flow/merge_shared_gds.py

# Pictures in pixels across; the tile is twice as tall as wide.
IMAGE_WIDTH_dds_tile := 360
IMAGE_WIDTH_bicske_dds := 700
IMAGE_WIDTH_bicske_dds_512 := 700
CTS_IMAGE_PREFIX ?= cts_

# CORE CLOCK
# CORE_PERIOD in ns times the core clock at another period in every stage,
# for trials. Left empty, the constraints keep the release's 7.5 ns, which
# sign-off reads. A stage's key holds the period only where one is given.
CORE_PERIOD ?=

# INPUTS
# Either can be overridden on the command line to try another netlist.
FLOW_NETLIST_dds_tile ?= $(BUILD)/dds_tile/synth/synth.v
FLOW_NETLIST_bicske_dds ?= $(BUILD)/bicske_dds/synth/synth.v
FLOW_NETLIST_bicske_dds_512 ?= $(BUILD)/bicske_dds_512/synth/synth.v
FLOW_SDC_dds_tile ?= $(ROOT)/constraints/dds_tile.sdc
FLOW_SDC_bicske_dds ?= $(ROOT)/constraints/bicske_dds.sdc
FLOW_SDC_bicske_dds_512 ?= $(ROOT)/constraints/bicske_dds.sdc
FLOW_SHIFT_SDC_dds_tile ?= $(ROOT)/constraints/dds_tile.shift.sdc
FLOW_SHIFT_SDC_bicske_dds ?= $(ROOT)/constraints/bicske_dds.shift.sdc
FLOW_SHIFT_SDC_bicske_dds_512 ?= $(ROOT)/constraints/bicske_dds.shift.sdc

# Patch scripts that the ECO stage of a level applies, in order
ECO_PATCHES_dds_tile ?=
ECO_PATCHES_bicske_dds ?=
ECO_PATCHES_bicske_dds_512 ?= $(ROOT)/flow/bicske_dds/eco_slew.tcl

# The top is built on the views of the routed tile.
TILE_VIEWS := $(BUILD)/dds_tile/views
TILE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/dds_tile_$(corner).lib)
FLOORPLAN_VIEWS_dds_tile :=
FLOORPLAN_VIEWS_bicske_dds := $(TILE_VIEWS)/dds_tile.lef
FLOORPLAN_VIEWS_bicske_dds_512 := $(TILE_VIEWS)/dds_tile.lef
PLACE_VIEWS_dds_tile :=
PLACE_VIEWS_bicske_dds := $(TILE_VIEWS)/dds_tile_slow.lib $(BUILD)/dds_tile/scan/chains.txt
PLACE_VIEWS_bicske_dds_512 := $(TILE_VIEWS)/dds_tile_slow.lib $(BUILD)/dds_tile/scan/chains.txt
SCENE_VIEWS_dds_tile :=
SCENE_VIEWS_bicske_dds := $(TILE_LIBS)
SCENE_VIEWS_bicske_dds_512 := $(TILE_LIBS)
FINAL_VIEWS_dds_tile :=
FINAL_VIEWS_bicske_dds := $(TILE_LIBS) $(BUILD)/dds_tile/final/final.gds
FINAL_VIEWS_bicske_dds_512 := $(TILE_LIBS) $(BUILD)/dds_tile/final/final.gds

.PHONY: flow-always floorplan place cts route eco final images
flow-always:

floorplan: floorplan-dds_tile floorplan-bicske_dds floorplan-bicske_dds_512
place: place-dds_tile place-bicske_dds place-bicske_dds_512
cts: cts-dds_tile cts-bicske_dds cts-bicske_dds_512
route: route-dds_tile route-bicske_dds route-bicske_dds_512
eco: eco-dds_tile eco-bicske_dds eco-bicske_dds_512
final: final-dds_tile views-dds_tile final-bicske_dds final-bicske_dds_512
images: image-dds_tile image-bicske_dds image-bicske_dds_512

# STAGE KEYS
# A key holds the hash of a stage's inputs and is rewritten only when that
# hash moves, so each stage reruns exactly when the content of its inputs
# changed, whatever their dates.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out flow-always,$^) | sed 's|  $(ROOT)/|  |; s|  $(BUILD)/|  build/|'; \
	    $(if $(CORE_PERIOD),echo "core period $(CORE_PERIOD)";) } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage LEVEL SCRIPT [VARIABLES] [LOG SUFFIX]
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)$(4)"
	@start=$$(date +%s); cd $(ROOT) && \
	    FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(FLOW_SCRIPTS_$(1)) \
	    FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_SDC=$(FLOW_SDC_$(1)) \
	    FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC_$(1)) FLOW_CORE_PERIOD=$(CORE_PERIOD) $(3) \
	    $(PNR_COMMAND) flow/$(FLOW_SCRIPTS_$(1))/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }; \
	    echo "$(1): $(2)$(4) took $$(( $$(date +%s) - start )) s"
endef

# check_summary LEVEL STAGE: the stage's figures against its limits. It runs
# after the stage is saved, so a miss leaves the database and its reports
# for study and fails again on every call.
define check_summary
	@awk -v level=$(1) -v stage=$(2) \
	    '{ value[$$1] = $$2 } \
	     END { if (!("setup_slack_ns" in value) || !("wns_limit_ns" in value)) { print level ": " stage " summary is incomplete"; exit 1 } \
	           fault = 0; \
	           if (value["setup_slack_ns"] + 0 < value["wns_limit_ns"] + 0) { print level ": " stage " setup slack " value["setup_slack_ns"] " ns is below " value["wns_limit_ns"] " ns"; fault = 1 } \
	           if ("hold_limit_ns" in value && value["worst_hold_ns"] + 0 < value["hold_limit_ns"] + 0) { print level ": " stage " hold slack " value["worst_hold_ns"] " ns is below " value["hold_limit_ns"] " ns"; fault = 1 } \
	           if ("overflow_limit" in value && value["routing_overflow"] + 0 > value["overflow_limit"] + 0) { print level ": " stage " routing overflow " value["routing_overflow"]; fault = 1 } \
	           if ("drc_count" in value && value["drc_count"] + 0 > 0) { print level ": " stage " " value["drc_count"] " router violations"; fault = 1 } \
	           if (fault) exit 1; \
	           print level ": " stage " setup slack " value["setup_slack_ns"] " ns, hold " value["worst_hold_ns"] " ns" }' \
	    $(BUILD)/$(1)/reports/$(2).summary
endef

# STAGES OF A LEVEL
define level_rules
$(BUILD)/$(1)/floorplan.key: flow-always $(FLOW_NETLIST_$(1)) $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/frozen_pins.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/floorplan.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/pdn.tcl \
    $(FLOORPLAN_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.key
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/place.key: flow-always $(BUILD)/$(1)/floorplan.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/place.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC) \
    $(PLACE_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/scan/chains.txt &: $(BUILD)/$(1)/place.key
	$$(call run_stage,$(1),place)

$(BUILD)/$(1)/cts.key: flow-always $(BUILD)/$(1)/place.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/clock.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC) \
    $(SCENE_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.key
	$$(call run_stage,$(1),clock)

$(BUILD)/$(1)/route.key: flow-always $(BUILD)/$(1)/cts.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/route.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC) \
    $(SCENE_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.key
	$$(call run_stage,$(1),route)

$(BUILD)/$(1)/eco.key: flow-always $(BUILD)/$(1)/route.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/eco.tcl $(ECO_PATCHES_$(1)) \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC) \
    $(SCENE_VIEWS_$(1)) $(PLATFORM_DIR)/IHP_rcx_patterns.rules
	$$(write_key)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.key
	$$(call run_stage,$(1),eco,FLOW_ECO_PATCHES="$(abspath $(ECO_PATCHES_$(1)))")

# The final stage writes the hand-off files, and the GDS is merged from the
# cells' own layouts.
$(BUILD)/$(1)/final.key: flow-always $(BUILD)/$(1)/eco.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/setup.tcl $(ROOT)/flow/$(FLOW_SCRIPTS_$(1))/final.tcl $(ROOT)/flow/merge_gds.py \
    $(GDS_MERGE_SHARED_$(1)) \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(FLOW_SCRIPTS_$(1)).*.sdc) $(SIGNOFF_SDC) \
    $(FINAL_VIEWS_$(1)) $(PLATFORM_DIR)/IHP_rcx_patterns.rules
	$$(write_key)

$(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.v \
    $(BUILD)/$(1)/final/final.gds &: $(BUILD)/$(1)/final.key
	$$(call run_stage,$(1),final)
	@echo "$(1): GDS"
	@cd $(ROOT) && $(PYTHON_EXE) $(or $(GDS_MERGE_SHARED_$(1)),flow/merge_gds.py) --level $(1) \
	    $(if $(GDS_MERGE_SHARED_$(1)),--scripts $(FLOW_SCRIPTS_$(1))) --build $(BUILD) \
	    > $(BUILD)/$(1)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/merge_gds.log; exit 1; }

# The picture is cut to a few colours to keep it small enough to commit.
$(ROOT)/doc/images/$(1)_placed.png: $(BUILD)/$(1)/placed.def $(ROOT)/flow/image.tcl
	$$(call draw,$(1),placed.def,placed,$(IMAGE_WIDTH_$(1)),layout,$(VIEWER_COMMAND))

$(ROOT)/doc/images/$(1).png: $(BUILD)/$(1)/final/final.def $(ROOT)/flow/image.tcl
	$$(call draw,$(1),final/final.def,routed,$(IMAGE_WIDTH_$(1)),layout,$(VIEWER_COMMAND))

$(ROOT)/doc/images/$(1)_floorplan.png: $(BUILD)/$(1)/final/final.def $(ROOT)/flow/image.tcl
	$$(call draw,$(1),final/final.def,floorplan,$(IMAGE_WIDTH_$(1)),floorplan,$(WINDOW_VIEWER_COMMAND))

# A trial's clock stage, drawn from the DEF that the power estimate writes.
# CTS_IMAGE_PREFIX names the picture under doc/images.
$(ROOT)/doc/images/$(CTS_IMAGE_PREFIX)$(1).png: $(BUILD)/$(1)/power/cts/cts.def $(ROOT)/flow/image.tcl
	$$(call draw,$(1),power/cts/cts.def,cts,$(IMAGE_WIDTH_$(1)),layout,$(VIEWER_COMMAND))

.PHONY: image-cts-$(1)
image-cts-$(1): $(ROOT)/doc/images/$(CTS_IMAGE_PREFIX)$(1).png

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
.PHONY: check-place-$(1) check-cts-$(1) check-route-$(1) check-eco-$(1) check-floorplan-$(1)
.PHONY: check-floorplan-final-$(1) image-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): check-place-$(1)
cts-$(1): check-cts-$(1)
route-$(1): check-route-$(1)
eco-$(1): check-eco-$(1)
final-$(1): $(BUILD)/$(1)/final/final.gds

check-place-$(1): $(BUILD)/$(1)/place.odb
	$$(call check_summary,$(1),place)
check-cts-$(1): $(BUILD)/$(1)/cts.odb
	$$(call check_summary,$(1),cts)
check-route-$(1): $(BUILD)/$(1)/route.odb
	$$(call check_summary,$(1),route)
check-eco-$(1): $(BUILD)/$(1)/eco.odb
	$$(call check_summary,$(1),eco)

# The plain check takes the final DEF where one was built, and CI, which
# stops at placement, runs it without. The final check requires it.
check-floorplan-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/scan/chains.txt
	@cd $(ROOT) && python3 scripts/check_floorplan $(1) --def $(BUILD)/$(1)/placed.def \
	    --build $(BUILD) --final-def $(BUILD)/$(1)/final/final.def --final-optional

check-floorplan-final-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/scan/chains.txt
	@cd $(ROOT) && python3 scripts/check_floorplan $(1) --def $(BUILD)/$(1)/placed.def \
	    --build $(BUILD) --final-def $(BUILD)/$(1)/final/final.def

image-$(1): $(ROOT)/doc/images/$(1)_placed.png $(ROOT)/doc/images/$(1).png \
    $(ROOT)/doc/images/$(1)_floorplan.png
endef

# draw LEVEL DEF NAME WIDTH VIEW COMMAND
define draw
	@echo "$(1): $(5) picture of $(2)"
	@rm -f $(BUILD)/$(1)/reports/$(3).png
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(FLOW_SCRIPTS_$(1)) \
	    FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_DEF=$(BUILD)/$(1)/$(2) FLOW_IMAGE=$(BUILD)/$(1)/reports/$(3).png FLOW_IMAGE_WIDTH=$(4) \
	    FLOW_IMAGE_VIEW=$(5) $(6) flow/image.tcl > $(BUILD)/$(1)/logs/image_$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/image_$(3).log; exit 1; }
	@$(IMAGE_CONVERT) $(BUILD)/$(1)/reports/$(3).png -colors 32 -strip $@
endef

$(eval $(call level_rules,dds_tile))
$(eval $(call level_rules,bicske_dds))
$(eval $(call level_rules,bicske_dds_512))

# PATHS OF A STAGE
# Every endpoint of a placed, clock, globally routed (groute, the clock
# stage routed as the route stage starts), routed or ECO stage at or below
# PATHS_SLACK ns, with its start, logic depth and wire, in
# reports/STAGE.paths.tsv, and those endpoints grouped by class
# (scripts/path_classes.py). PATHS_PERIOD times a stage built at the other
# grade's period, without touching the stage keys, into
# reports/STAGE_PERIOD.paths.tsv.
PATHS_STAGE ?= cts
PATHS_SLACK ?= 0.3
PATHS_PERIOD ?=
paths_odb = $(if $(filter groute,$(PATHS_STAGE)),cts,$(PATHS_STAGE))
paths_name = $(PATHS_STAGE)$(if $(PATHS_PERIOD),_$(PATHS_PERIOD))

define paths_rule
.PHONY: stage-paths-$(1)
stage-paths-$(1): $(BUILD)/$(1)/$$(paths_odb).odb
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_SCRIPTS=$(FLOW_SCRIPTS_$(1)) \
	    FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_STAGE=$(PATHS_STAGE) FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC_$(1)) \
	    FLOW_CORE_PERIOD=$(or $(PATHS_PERIOD),$(CORE_PERIOD)) \
	    FLOW_SLACK_LIMIT=$(PATHS_SLACK) FLOW_PATHS=$(BUILD)/$(1)/reports/$$(paths_name).paths.tsv \
	    $(PNR_COMMAND) flow/stage_paths.tcl > $(BUILD)/$(1)/logs/paths_$$(paths_name).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/paths_$$(paths_name).log; exit 1; }
	@grep "^$(1) $(PATHS_STAGE) " $(BUILD)/$(1)/logs/paths_$$(paths_name).log
	@cd $(ROOT) && python3 scripts/path_classes.py $(BUILD)/$(1)/reports/$$(paths_name).paths.tsv
endef
$(foreach level,$(LEVELS) bicske_dds_512,$(eval $(call paths_rule,$(level))))

# TILE VIEWS
# One session for each corner, because a session with several corners gives
# every view the slow corner's clock to output.
$(BUILD)/dds_tile/views.key: flow-always $(BUILD)/dds_tile/final/final.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/dds_tile/setup.tcl $(ROOT)/flow/dds_tile/views.tcl $(ROOT)/flow/merge_views.py \
    $(FLOW_SDC_dds_tile) $(wildcard $(ROOT)/constraints/dds_tile.*.sdc) $(SIGNOFF_SDC)
	$(write_key)

$(TILE_VIEWS)/dds_tile.lef $(TILE_VIEWS)/dds_tile_slow.lib &: $(BUILD)/dds_tile/views.key
	$(call write_view,slow)

$(TILE_VIEWS)/dds_tile_typ.lib $(TILE_VIEWS)/dds_tile_fast.lib: $(TILE_VIEWS)/dds_tile_%.lib: \
    $(BUILD)/dds_tile/views.key
	$(call write_view,$*)

# A view takes its checks from a session with the tile's derates and its
# delays from one without, and the top derates those delays once. The checks
# of scan_en come from a third session, which leaves it free for the top's
# shift mode.
define write_view
	$(call run_stage,dds_tile,views,FLOW_CORNER=$(1) FLOW_DERATES=plain,_$(1)_plain)
	$(call run_stage,dds_tile,views,FLOW_CORNER=$(1) FLOW_DERATES=derated,_$(1)_derated)
	$(call run_stage,dds_tile,views,FLOW_CORNER=$(1) FLOW_DERATES=derated FLOW_SCAN_ENABLE_ARCS=1,_$(1)_scan_enable)
	@cd $(ROOT) && python3 flow/merge_views.py --delays $(TILE_VIEWS)/dds_tile_$(1).plain.lib \
	    --checks $(TILE_VIEWS)/dds_tile_$(1).derated.lib \
	    --pin-checks scan_en $(TILE_VIEWS)/dds_tile_$(1).scan_enable.lib --output $(TILE_VIEWS)/dds_tile_$(1).lib
endef

.PHONY: views-dds_tile ci-place-dds_tile
views-dds_tile: $(TILE_VIEWS)/dds_tile.lef $(TILE_LIBS)

# SPARE TABLE
# The top's spare clusters as the final database holds them, each with its
# place and cells by kind. SPARE_RUN names the build's commit.
.PHONY: spare-table-bicske_dds
spare-table-bicske_dds: $(BUILD)/bicske_dds/final/final.v $(BUILD)/bicske_dds/final/final.def
	@test -n "$(SPARE_RUN)" || { echo "spare-table-bicske_dds: SPARE_RUN must name the build's commit"; exit 1; }
	@cd $(ROOT) && python3 scripts/spare_table.py --start $(BUILD)/bicske_dds/final/final.v \
	    --def $(BUILD)/bicske_dds/final/final.def --run "$(SPARE_RUN)" --output doc/spares_bicske_dds.rst

# POWER ESTIMATE
# The bench runs the workload with the placed netlist of a level in place of
# its RTL, and the simulator counts each net's toggles. Each stage's layout
# is then priced at the typical corner with those toggles and placement wire
# estimates (flow/power.tcl). The clock stage's tree and repair buffers,
# which the placed netlist lacks, take their toggles from their inputs. The
# power engine of the open timer stands in for the router's, which counts a
# flop's internal power otherwise than sign-off (runs/power-peak.rst).
# POWER_RUN gives the bench's plusargs without their plus signs.
POWER_RUN ?= test=workload
POWER_STAGES := place cts
POWER_COMMAND = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
POWER_BENCH_TOP := bicske_dds_tb
# The bench's clock follows CORE_PERIOD, or else the constraints' 7.5 ns.
POWER_PERIOD_NS := $(or $(CORE_PERIOD),7.5)
POWER_SCOPE_dds_tile := $(POWER_BENCH_TOP).dut.u_tile0
POWER_SCOPE_bicske_dds := $(POWER_BENCH_TOP).dut
POWER_RTL_dds_tile := $(filter-out $(ROOT)/rtl/tile/%,$(call design_files,bicske_dds))
POWER_RTL_bicske_dds := $(filter-out $(ROOT)/rtl/top/%,$(call design_files,bicske_dds))
POWER_BENCH := $(sort $(wildcard $(ROOT)/tb/*.sv))
POWER_CASES := $(shell cd $(ROOT) && find tests/cases -type f | sort)

# power_stage LEVEL STAGE
define power_stage
$(BUILD)/$(1)/power/$(2)/$(2).def $(BUILD)/$(1)/power/$(2)/$(2).v &: $(BUILD)/$(1)/$(2).odb $(ROOT)/flow/write_stage.tcl
	@mkdir -p $(BUILD)/$(1)/logs
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) \
	    $(PNR_COMMAND) flow/write_stage.tcl > $(BUILD)/$(1)/logs/power_$(2)_views.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/power_$(2)_views.log; exit 1; }

.PHONY: power-$(2)-$(1)
power-$(2)-$(1): $(BUILD)/$(1)/power/$(2)/$(2).def $(BUILD)/$(1)/power/activity.tcl
	@echo "$(1): power at $(2)"
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) \
	    FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_CORE_PERIOD=$(CORE_PERIOD) FLOW_ACTIVITY=$(BUILD)/$(1)/power/activity.tcl \
	    $(POWER_COMMAND) flow/power.tcl > $(BUILD)/$(1)/logs/power_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/power_$(2).log; exit 1; }
	@grep "^$(1) $(2):" $(BUILD)/$(1)/logs/power_$(2).log
	@cd $(ROOT) && python3 scripts/power_split.py --run $(2)=$(BUILD)/$(1)/power/$(2)
endef

# power_level LEVEL: the simulation of the placed netlist. Its key holds the
# run and the hash of netlist, RTL, bench and cases, so the simulation is
# repeated exactly when one of them changed.
define power_level
$(BUILD)/$(1)/power/activity.key: flow-always $(BUILD)/$(1)/power/place/place.v $(POWER_RTL_$(1)) $(POWER_BENCH) \
    $(addprefix $(ROOT)/,$(POWER_CASES))
	@mkdir -p $$(@D)
	@(echo '$$(POWER_RUN) $(POWER_PERIOD_NS)'; sha256sum $$(filter-out flow-always,$$^) | sed 's|  $(ROOT)/|  |; s|  $(BUILD)/|  build/|') \
	    | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/power/activity.tcl: $(BUILD)/$(1)/power/activity.key $(ROOT)/flow/saif_activity.py
	@rm -f $$@
	@printf '%s\n' $(POWER_RTL_$(1)) $(BUILD)/$(1)/power/place/place.v $$(MEMORY_MODELS) \
	    $$(foreach model,$$(CELL_MODELS),-v $$(model)) +incdir+$(ROOT)/tb $(POWER_BENCH) > $(BUILD)/$(1)/power/files.f
	@echo "$(1): $$(POWER_RUN) on the placed netlist"
	@cd $(ROOT) && start=$$$$(date +%s); \
	    $$(call activity_simulation,$(BUILD)/$(1)/power/files.f,$(POWER_BENCH_TOP),$(BUILD)/$(1)/power/activity.saif,$(POWER_SCOPE_$(1))) \
	        $$(addprefix +,$$(POWER_RUN)) +period_ns=$(POWER_PERIOD_NS) > $(BUILD)/$(1)/logs/power_simulation.log 2>&1 \
	    || { grep -m 20 -i "error\|fatal" $(BUILD)/$(1)/logs/power_simulation.log; tail -5 $(BUILD)/$(1)/logs/power_simulation.log; \
	         echo "$(1): the bench failed on the placed netlist"; exit 1; }; \
	    echo "$(1): simulation took $$$$(( $$$$(date +%s) - start )) s"
	@grep -q "^BENCH PASS" $(BUILD)/$(1)/logs/power_simulation.log \
	    || { echo "$(1): the bench ended without BENCH PASS on the placed netlist"; exit 1; }
	@cd $(ROOT) && python3 flow/saif_activity.py $(BUILD)/$(1)/power/activity.saif $$@.new --scope $(POWER_SCOPE_$(1))
	@mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(eval $(call power_level,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(POWER_STAGES),$(eval $(call power_stage,$(level),$(stage)))))

.PHONY: power-place power-cts
power-place: $(foreach level,$(LEVELS),power-place-$(level))
power-cts: $(foreach level,$(LEVELS),power-cts-$(level))

# The estimate stops where the simulated nets miss most of the layout's
# names. Here the tile's clock stage gets one simulated net in ten.
.PHONY: power-cts-bad-input
power-cts-bad-input: $(BUILD)/dds_tile/power/cts/cts.def $(BUILD)/dds_tile/power/activity.tcl
	@awk 'NR % 10 == 0' $(BUILD)/dds_tile/power/activity.tcl > $(BUILD)/dds_tile/power/activity_cut.tcl
	@cd $(ROOT) && if FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=dds_tile FLOW_STAGE=cts \
	    FLOW_SDC=$(FLOW_SDC_dds_tile) FLOW_ACTIVITY=$(BUILD)/dds_tile/power/activity_cut.tcl \
	    $(POWER_COMMAND) flow/power.tcl > $(BUILD)/dds_tile/logs/power_bad_input.log 2>&1; then \
	    echo "power-cts-bad-input: the estimate ran on a tenth of the activity"; exit 1; fi
	@grep -q "of the pins, under 80" $(BUILD)/dds_tile/logs/power_bad_input.log \
	    || { tail -5 $(BUILD)/dds_tile/logs/power_bad_input.log; echo "power-cts-bad-input: the estimate stopped for another reason"; exit 1; }
	@echo "power-cts-bad-input: the estimate stopped on a tenth of the activity"

# CONTINUOUS INTEGRATION
ci-place-dds_tile: place-dds_tile check-floorplan-dds_tile

# SIGN-OFF
# Every level is built to its GDS and views, then judged by the sign-off
# command under both grades' configurations, tile first: the two grades of
# a level run side by side with half the threads each, each into a log of
# its own. Last come the project's own checks (OWN_CHECKS, make targets of
# their own). All of them run, and the target fails if any failed. The
# sign-off runs stand on lines of their own, apart from the sub-make of the
# checks, because make runs any line that names $(MAKE) even under -n.
# SIGNOFF_OPTIONS passes --record or --release to every sign-off run.
OWN_CHECKS ?= check-floorplan-final-dds_tile check-floorplan-final-bicske_dds check-floorplan-final-bicske_dds_512
SIGNOFF_OPTIONS ?=
SIGNOFF_STEPS := dds_tile,dds_tile_156 bicske_dds,bicske_dds_156 bicske_dds_512,bicske_dds_512_156
SIGNOFF_JOBS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_LOGS := $(BUILD)/signoff-logs

.PHONY: signoff signoff-build
signoff-build: final-dds_tile views-dds_tile final-bicske_dds final-bicske_dds_512

signoff: signoff-build
	@rm -f $(SIGNOFF_FAILED) && mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_STEPS); do \
	    for configuration in $$(echo $$step | tr ',' ' '); do \
	        (cd $(ROOT) && signoff run signoff/$$configuration.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) \
	            > $(SIGNOFF_LOGS)/$$configuration.log 2>&1 || echo $$configuration >> $(SIGNOFF_FAILED)) & \
	    done; \
	    wait; \
	    for configuration in $$(echo $$step | tr ',' ' '); do \
	        echo "== signoff/$$configuration.toml"; tail -3 $(SIGNOFF_LOGS)/$$configuration.log; \
	    done; \
	done
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
