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
	@echo "make lint-tops   lint of the RTL of bicske_dds and bicske_dds_512"
	@echo "make smoke-ramp-tables  a smoke run of both tops at both grades"
	@echo "make bench-512  the derivative's testbench with monitors on its SRAM pins"
	@echo "make bench-bist the self-test runs and SRAM faults with hooks on the SRAM pins"
	@echo "make bench-faults  planted RTL faults that the self-test's checks must catch"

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
-include scripts/bench_512.mk
-include scripts/bench_bist.mk
-include scripts/bench_faults.mk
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

# The 512-segment derivative: the same checks on its own bench and RTL.
# Its mutant draw is held to the units that differ from the base
# (signoff/bicske_dds_512.toml, [[mutants.keep]]).
$(eval $(call function_rule,bicske_dds_512))

# The 156.25 MHz grade's bench at both levels and the grade bench. Coverage
# and mutants run on the same RTL in the 133.33 MHz configurations.
GRADE_FUNCTION_CHECKS ?= lock,design,bench
.PHONY: function-grade
function-grade: bench-grade
	cd $(ROOT) && signoff run signoff/dds_tile_156.toml --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function-dds_tile_156
	cd $(ROOT) && signoff run signoff/bicske_dds_156.toml --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function-bicske_dds_156
	cd $(ROOT) && signoff run signoff/bicske_dds_512_156.toml --only $(GRADE_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function-bicske_dds_512_156

# EARLY CHECKS ON THE PLACED LAYOUTS
.PHONY: early early-dds_tile early-bicske_dds early-bicske_dds_512 function-bicske_dds_512
early: early-dds_tile early-bicske_dds

define early_rule
early-$(1): place-$(1)
	cd $(ROOT) && signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def -j $(THREADS) --out $(BUILD)/signoff/early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))
$(eval $(call early_rule,bicske_dds_512))

# The top is timed with the tile's views at every corner.
early-bicske_dds early-bicske_dds_512: views-dds_tile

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
# The checks of each top's run: power alone, or with ir the static IR drop at
# that power (make power-bist POWER_TOP_CHECKS=power,ir)
POWER_TOP_CHECKS ?= power
power_out = build/signoff/power-$(1)-$(2)$(POWER_GRADE)

# The self-test's window at 6.4 ns with the IR drop at that power, and both
# tops on the one workload they share (the ramps run) at each grade.
.PHONY: power-bist power-common
power-bist:
	$(MAKE) power-peak POWER_PEAK=bist POWER_TOP_CHECKS=power,ir

power-common:
	$(MAKE) power-peak POWER_PEAK=ramps POWER_GRADE=_156
	$(MAKE) power-peak POWER_PEAK=ramps POWER_GRADE=

.PHONY: power-peak
power-peak:
	cd $(ROOT) && signoff run signoff/dds_tile$(POWER_GRADE).toml --only power -j $(THREADS) -D power_run=$(POWER_PEAK) \
	    --out $(call power_out,$(POWER_PEAK),dds_tile)
	cd $(ROOT) && python3 scripts/block_power.py --run $(call power_out,$(POWER_PEAK),dds_tile) --macro dds_tile \
	    --output $(call power_out,$(POWER_PEAK),dds_tile)/tile_power.toml
	cd $(ROOT) && for top in $(POWER_TOPS); do \
	    signoff run signoff/$${top}$(POWER_GRADE).toml --only $(POWER_TOP_CHECKS) -j $(THREADS) -D power_run=$(POWER_PEAK) \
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

# LINT OF BOTH TOPS
# Verilator's lint with every warning on, over the RTL of both tops and the
# kit's models of the cells and SRAMs. Warnings in the kit's models are not
# judged, nor the tile's check flags, which are declared with the value that
# their reset then sets (PROCASSINIT). Any other finding fails the target,
# and so does a run that ends without lint's own summary.
LINT_TOPS := bicske_dds bicske_dds_512
LINT_RTL = $(sort $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv rtl/derivative/*.sv))
LINT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: lint-tops
lint-tops:
	@mkdir -p $(BUILD)/lint
	@cd $(ROOT) && for top in $(LINT_TOPS); do \
	    log=$(BUILD)/lint/$$top.log; status=0; \
	    verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Irtl/top --top-module $$top \
	        $(LINT_RTL) $(LINT_MODELS) > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] && ! grep -q "^%Error: Exiting due to [0-9]* warning(s)$$" $$log; then \
	        tail -5 $$log; echo "lint-tops: $$top did not run to its end"; exit 1; \
	    fi; \
	    findings=$$(grep "^%" $$log | grep -v "^%[A-Za-z-]*: $(KIT_REF)/\|^%Error: Exiting due to\|^%Warning-PROCASSINIT: rtl/tile/"); \
	    if [ -n "$$findings" ]; then echo "$$findings"; echo "lint-tops: $$top FAIL"; exit 1; fi; \
	    echo "lint-tops: $$top clean, $$(grep -c '^%Warning-PROCASSINIT: rtl/tile/' $$log) check flags of the tile aside"; \
	done

# SMOKE RUN OF THE RAMP TABLES
# Both tops from their RTL with the kit's models of the cells and SRAMs, one
# run of scripts/ramp_table_smoke_tb.sv at each grade's clock period and at
# several phases of pclk. Each run must end in SMOKE PASS; the lines it
# prints give the APB cycle counts.
SMOKE := $(BUILD)/smoke
SMOKE_PERIODS := 6.4 7.5
SMOKE_PCLK_OFFSETS := 1.1 3.1 5.1 7.1 9.1
SMOKE_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: smoke-ramp-tables
smoke-ramp-tables:
	@rm -rf $(SMOKE) && mkdir -p $(SMOKE)
	@printf '%s\n' +incdir+$(ROOT)/rtl/top $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/tile/*.sv $(ROOT)/rtl/top/*.sv \
	    $(ROOT)/rtl/derivative/*.sv)) $(SMOKE_MODELS) $(ROOT)/scripts/ramp_table_smoke_tb.sv > $(SMOKE)/files.f
	@cd $(ROOT) && for derivative in 0 1; do for period in $(SMOKE_PERIODS); do for offset in $(SMOKE_PCLK_OFFSETS); do \
	    run="derivative $$derivative, $$period ns, pclk at $$offset ns"; \
	    log=$(SMOKE)/run.$$derivative.$$period.$$offset.log; \
	    timeout 600 $(call check_simulation,$(SMOKE)/files.f,ramp_table_smoke_tb) -G DERIVATIVE=$$derivative \
	        +period_ns=$$period +pclk_offset_ns=$$offset > $$log 2>&1 < /dev/null; \
	    grep -h "^smoke:" $$log | sed "s/^smoke:/$$run:/"; \
	    grep -q "^SMOKE PASS" $$log || { grep -i -m 10 "error\|fail" $$log; echo "smoke-ramp-tables: $$run FAIL"; exit 1; }; \
	done; done; done
	@echo "smoke-ramp-tables: PASS"

# CONTINUOUS INTEGRATION
# The base top's proof against release 2.0 (make equivalence-release-2.0) is
# left out: it holds for release 2.1's RTL only, and the self-test and its
# registers change both tops.
.PHONY: ci
ci: model-test function function-bicske_dds_512 function-grade bench-512 bench-bist lint-tops formal-two-cycle-read formal-bist-enable \
    check-reset-states check-reset-states-bicske_dds_512 ci-place-dds_tile equivalence-placed-dds_tile \
    place-bicske_dds check-floorplan-bicske_dds place-bicske_dds_512 check-floorplan-bicske_dds_512 early early-bicske_dds_512
	@echo "ci: every step passed"
