# COMMAND LINES
# The programs come from tools/tools.mk; the options are OpenROAD's own.
PNR_COMMAND = $(PLACE_ROUTE) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_COMMAND = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
IMAGE_CONVERT ?= convert

FLOW_LIBRARY := $(sort $(wildcard $(ROOT)/flow/lib/*.tcl))
SIGNOFF_SDC := /opt/signoff/sdc.tcl
VIEW_CORNERS := slow typ fast

# INPUTS
# Either can be overridden on the command line to try another netlist.
FLOW_NETLIST_dds_tile ?= $(BUILD)/dds_tile/synth/synth.v
FLOW_NETLIST_bicske_dds ?= $(BUILD)/bicske_dds/synth/synth.v
FLOW_SDC_dds_tile ?= $(ROOT)/constraints/dds_tile.sdc
FLOW_SDC_bicske_dds ?= $(ROOT)/constraints/bicske_dds.sdc

ECO ?=
ECO_FROM ?= place

TILE_VIEWS := $(BUILD)/dds_tile/views
FLOORPLAN_VIEWS_dds_tile :=
FLOORPLAN_VIEWS_bicske_dds := $(TILE_VIEWS)/dds_tile.lef
PLACE_VIEWS_dds_tile :=
PLACE_VIEWS_bicske_dds := $(TILE_VIEWS)/dds_tile_slow.lib

.PHONY: flow-always floorplan place images
flow-always:

floorplan: floorplan-dds_tile floorplan-bicske_dds
place: place-dds_tile place-bicske_dds
images: image-dds_tile image-bicske_dds

# STAGE KEYS
# A key holds the hash of a stage's inputs and is rewritten only when that
# hash moves, so each stage reruns exactly when the content of its inputs
# changed, whatever their dates.
define write_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) | sed 's|  $(ROOT)/|  |; s|  $(BUILD)/|  build/|' \
	    | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage LEVEL SCRIPT [VARIABLES] [LOG SUFFIX]
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)$(4)"
	@start=$$(date +%s); cd $(ROOT) && \
	    FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) \
	    FLOW_NETLIST=$(FLOW_NETLIST_$(1)) FLOW_SDC=$(FLOW_SDC_$(1)) $(3) \
	    $(PNR_COMMAND) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }; \
	    echo "$(1): $(2)$(4) took $$(( $$(date +%s) - start )) s"
endef

# STAGES OF A LEVEL
define level_rules
$(BUILD)/$(1)/floorplan.key: flow-always $(FLOW_NETLIST_$(1)) $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(1)/setup.tcl $(ROOT)/flow/$(1)/floorplan.tcl $(ROOT)/flow/$(1)/pdn.tcl \
    $(FLOORPLAN_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.key
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/place.key: flow-always $(BUILD)/$(1)/floorplan.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(1)/setup.tcl $(ROOT)/flow/$(1)/place.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(1).*.sdc) $(SIGNOFF_SDC) \
    $(PLACE_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/place.odb $(BUILD)/$(1)/placed.def &: $(BUILD)/$(1)/place.key
	$$(call run_stage,$(1),place)

# The picture is cut to a few colours to keep it small enough to commit.
$(ROOT)/doc/images/$(1)_placed.png: $(BUILD)/$(1)/placed.def $(ROOT)/flow/image.tcl
	@echo "$(1): picture"
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_LEVEL=$(1) \
	    FLOW_IMAGE=$(BUILD)/$(1)/reports/placed.png \
	    $(VIEWER_COMMAND) flow/image.tcl > $(BUILD)/$(1)/logs/image.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/image.log; exit 1; }
	@$(IMAGE_CONVERT) $(BUILD)/$(1)/reports/placed.png -colors 32 -strip $$@

$(BUILD)/$(1)/cts.key: flow-always $(BUILD)/$(1)/place.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/$(1)/setup.tcl $(ROOT)/flow/$(1)/clock.tcl \
    $(FLOW_SDC_$(1)) $(wildcard $(ROOT)/constraints/$(1).*.sdc) $(SIGNOFF_SDC) \
    $(PLACE_VIEWS_$(1))
	$$(write_key)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.key
	$$(call run_stage,$(1),clock)

# ECO=eco/NAME.tcl edits the stage ECO_FROM (place by default) into eco.odb.
eco-$(1): $(BUILD)/$(1)/$(ECO_FROM).odb
	$$(if $$(ECO),,$$(error ECO names no patch script))
	$$(call run_stage,$(1),eco,FLOW_ECO_FROM=$(ECO_FROM) FLOW_ECO_SCRIPT=$$(abspath $$(ECO)))

.PHONY: floorplan-$(1) place-$(1) cts-$(1) eco-$(1) check-place-$(1) check-floorplan-$(1) image-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
cts-$(1): $(BUILD)/$(1)/cts.odb

place-$(1): check-place-$(1)

# The slack limit is held after the stage is saved, so a miss leaves the
# database and its reports for study and fails again on every call.
check-place-$(1): $(BUILD)/$(1)/place.odb
	@awk '$$$$1 == "setup_slack_ns" { slack = $$$$2 } $$$$1 == "wns_limit_ns" { limit = $$$$2 } \
	    END { if (slack == "" || limit == "") { print "$(1): placed timing summary is incomplete"; exit 1 } \
	          if (slack + 0 < limit + 0) { print "$(1): setup slack " slack " ns is below " limit " ns"; exit 1 } \
	          print "$(1): setup slack " slack " ns, limit " limit " ns" }' \
	    $(BUILD)/$(1)/reports/place.summary

check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	@cd $(ROOT) && python3 scripts/check_floorplan $(1) --def $(BUILD)/$(1)/placed.def \
	    --build $(BUILD)

image-$(1): $(ROOT)/doc/images/$(1)_placed.png
endef

$(eval $(call level_rules,dds_tile))
$(eval $(call level_rules,bicske_dds))

# TILE VIEWS
# One session for each corner, because a session with several corners gives
# every view the slow corner's clock to output.
$(BUILD)/dds_tile/views.key: flow-always $(BUILD)/dds_tile/place.odb $(FLOW_LIBRARY) \
    $(ROOT)/flow/dds_tile/setup.tcl $(ROOT)/flow/dds_tile/views.tcl \
    $(FLOW_SDC_dds_tile) $(wildcard $(ROOT)/constraints/dds_tile.*.sdc) $(SIGNOFF_SDC)
	$(write_key)

$(TILE_VIEWS)/dds_tile.lef $(TILE_VIEWS)/dds_tile_slow.lib &: $(BUILD)/dds_tile/views.key
	$(call run_stage,dds_tile,views,FLOW_CORNER=slow,_slow)

$(TILE_VIEWS)/dds_tile_typ.lib $(TILE_VIEWS)/dds_tile_fast.lib: $(TILE_VIEWS)/dds_tile_%.lib: \
    $(BUILD)/dds_tile/views.key
	$(call run_stage,dds_tile,views,FLOW_CORNER=$*,_$*)

.PHONY: views-dds_tile ci-place-dds_tile
views-dds_tile: $(TILE_VIEWS)/dds_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/dds_tile_$(corner).lib)

# CONTINUOUS INTEGRATION
ci-place-dds_tile: place-dds_tile check-floorplan-dds_tile
