# bicske-dds build: RTL to placed and routed layout, hand-off views and sign-off.

ROOT := $(abspath .)
BUILD := $(ROOT)/build
LEVELS := dds_tile bicske_dds
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: all help
all: help
help:
	@echo "make ci          what continuous integration runs (see README.rst)"
	@echo "make model-test  the reference model's own tests"
	@echo "make function    sign-off of design, bench and mutants at both levels"
	@echo "make synth       synthesis of both levels"
	@echo "make place       flow through placement at both levels"
	@echo "make early       sign-off's early checks on both placed layouts"
	@echo "make handoff     hand-off views of both levels in build/handoff, read back"

# SIGN-OFF HELPERS
# The constraints source sdc.tcl of the sign-off command's install, found
# beside the command on the path or one folder up. Without it, every rule
# that reads it stops at the rule below.
SIGNOFF_HOME := $(shell command=$$(command -v signoff) && folder=$$(dirname "$$(realpath "$$command")") && \
    for candidate in "$$folder" "$$(dirname "$$folder")"; do \
        if [ -f "$$candidate/sdc.tcl" ]; then echo "$$candidate"; break; fi; \
    done)
ifeq ($(SIGNOFF_HOME),)
SIGNOFF_HOME := $(BUILD)/no-signoff-install
$(SIGNOFF_HOME)/sdc.tcl:
	@echo "no sdc.tcl beside the sign-off command: $$(command -v signoff || echo 'signoff is not on the path')"; exit 1
endif

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
-include scripts/checks.mk
-include scripts/grade.mk
include formal/formal.mk

# CHECKS ON THE SOURCES
# Mutants joined once the bench passed on the RTL, coverage at RTL freeze.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: model-test cases-current function function-dds_tile function-bicske_dds
model-test:
	cd $(ROOT) && python3 -m pytest -q model

function: function-dds_tile function-bicske_dds

define function_rule
function-$(1):
	cd $(ROOT) && signoff run signoff/$(1).toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

# The 156.25 MHz grade's bench at both levels and the grade bench. Coverage
# and mutants run on the same RTL in the 133.33 MHz configurations.
GRADE_FUNCTION_CHECKS ?= lock,design,bench
.PHONY: function-grade
function-grade: bench-grade
	cd $(ROOT) && signoff run signoff/dds_tile_156.toml --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function-dds_tile_156
	cd $(ROOT) && signoff run signoff/bicske_dds_156.toml --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function-bicske_dds_156

# EARLY CHECKS ON THE PLACED LAYOUTS
.PHONY: early early-dds_tile early-bicske_dds
early: early-dds_tile early-bicske_dds

define early_rule
early-$(1): place-$(1)
	cd $(ROOT) && signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def -j $(THREADS) --out $(BUILD)/signoff/early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# The top is timed with the tile's views at every corner.
early-bicske_dds: views-dds_tile

# THE KIT'S EXTRA DRC RULES
# A release run of more than 10,000 cells leaves the kit's extra rules out of
# its DRC. This runs the whole deck on the final GDS of both levels and of the
# 512-segment derivative, outside the release run and with its own folders.
.PHONY: drc-extra drc-extra-dds_tile drc-extra-bicske_dds drc-extra-bicske_dds_512
drc-extra: drc-extra-dds_tile drc-extra-bicske_dds drc-extra-bicske_dds_512

define drc_extra_rule
drc-extra-$(1):
	cd $(ROOT) && signoff run signoff/$(1).toml --only drc -j $(THREADS) --out $(BUILD)/signoff/drc-extra-$(1)
endef
$(foreach level,$(sort $(LEVELS) bicske_dds_512),$(eval $(call drc_extra_rule,$(level))))

# POWER ON ANOTHER RUN
# Sign-off's power on the bench's run that signoff/power/$(POWER_PEAK).toml
# names, at both levels and at the derivative's top, each in a folder of its
# own. A run of one check is no tile's own run, so a top counts its tiles
# with the tile's power on the same run, handed over as macro_mw. The release
# goals stay on the workload. POWER_BESIDE names another such run to list
# beside it, and POWER_TOPS the tops to run.
POWER_PEAK ?= peak
POWER_BESIDE ?=
POWER_TOPS ?= bicske_dds bicske_dds_512
# The grade's configurations: _156 (6.4 ns, the default) or empty (7.5 ns)
POWER_GRADE ?= _156
power_out = build/signoff/power-$(1)-$(2)$(POWER_GRADE)

.PHONY: power-peak
power-peak:
	cd $(ROOT) && signoff run signoff/dds_tile$(POWER_GRADE).toml --only power -j $(THREADS) -D power_run=$(POWER_PEAK) \
	    --out $(call power_out,$(POWER_PEAK),dds_tile)
	cd $(ROOT) && python3 scripts/block_power.py --run $(call power_out,$(POWER_PEAK),dds_tile) --macro dds_tile \
	    --output $(call power_out,$(POWER_PEAK),dds_tile)/tile_power.toml
	cd $(ROOT) && for top in $(POWER_TOPS); do \
	    signoff run signoff/$${top}$(POWER_GRADE).toml --only power -j $(THREADS) -D power_run=$(POWER_PEAK) \
	        -D tile_power=$(call power_out,$(POWER_PEAK),dds_tile)/tile_power.toml \
	        --out build/signoff/power-$(POWER_PEAK)-$${top}$(POWER_GRADE) || exit 1; \
	done
	@cd $(ROOT) && for level in dds_tile $(POWER_TOPS); do \
	    python3 scripts/power_split.py --run $(POWER_PEAK)=$(call power_out,$(POWER_PEAK),$${level}) \
	        $(foreach run,$(POWER_BESIDE),--run $(run)=$(call power_out,$(run),$${level})) || exit 1; \
	done

# SLOW SCAN ENABLE TREE
# Plants the sign-off fault of a slow scan_en tree at a level: a chain of
# delay cells between the port and the tree, placed and routed in the final
# database and written to the final DEF (tests/faults/scan_enable_detour.tcl).
# Sign-off plants its faults in a copy of the project, so the build folder is
# named relative to the copy's root.
SCAN_ENABLE_DETOUR_CELLS ?= 32

define scan_enable_detour_rule
.PHONY: fault-scan-enable-detour-$(1)
fault-scan-enable-detour-$(1):
	@cd $(ROOT) && mkdir -p build/$(1)/logs && FLOW_ROOT=$(ROOT) FLOW_BUILD=build FLOW_LEVEL=$(1) \
	    FAULT_DELAY_CELLS=$(SCAN_ENABLE_DETOUR_CELLS) $(PNR_COMMAND) tests/faults/scan_enable_detour.tcl \
	    > build/$(1)/logs/fault_scan_enable_detour.log 2>&1 || { tail -20 build/$(1)/logs/fault_scan_enable_detour.log; exit 1; }
	@cd $(ROOT) && grep "cells of" build/$(1)/logs/fault_scan_enable_detour.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_enable_detour_rule,$(level))))

# PLACED TILE AGAINST ITS RTL
$(BUILD)/dds_tile/placed.v: $(BUILD)/dds_tile/placed.def
	@cd $(ROOT) && FLOW_ROOT=$(ROOT) FLOW_BUILD=$(BUILD) FLOW_DEF=$< FLOW_VERILOG=$@ $(PNR_COMMAND) flow/write_netlist.tcl > $(BUILD)/dds_tile/logs/write_netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/dds_tile/logs/write_netlist.log; exit 1; }

.PHONY: equivalence-placed-dds_tile
equivalence-placed-dds_tile: $(BUILD)/dds_tile/placed.v
	$(MAKE) equivalence-dds_tile EQUIV_NETLIST=$<

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: model-test function function-grade check-reset-states ci-place-dds_tile equivalence-placed-dds_tile place-bicske_dds check-floorplan-bicske_dds early
	@echo "ci: every step passed"
