# PROJECT CHECKS
# Tables, benches and logs of the checks go to build/checks.
CHECKS := $(BUILD)/checks
CHECK_TARGETS := check-clocks check-flat-timing check-tm2-spacing check-ir-split check-registers \
    check-scan-shift check-scan-shift-timed check-scan-capture check-reset-states
OWN_CHECKS += $(CHECK_TARGETS)

TIMING_COMMAND = $(PLACE_ROUTE) -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TIME_LIMIT = timeout --kill-after=30s $(1)

.PHONY: checks $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

# THE DERIVATIVE
# bicske_dds_512 is judged as the base top is, on its own layout, with the
# base top's constraints and its own SRAM macro. Its checks are targets of
# their own, so that the base top's checks and faults never need its layout.
DERIVATIVE := bicske_dds_512
DERIVATIVE_CHECKS := $(addsuffix -$(DERIVATIVE),check-clocks check-flat-timing check-tm2-spacing check-ir-split \
    check-registers check-scan-shift check-scan-shift-timed check-scan-capture check-reset-states)
OWN_CHECKS += $(DERIVATIVE_CHECKS)

.PHONY: checks-$(DERIVATIVE) $(DERIVATIVE_CHECKS)
checks-$(DERIVATIVE): $(DERIVATIVE_CHECKS)

# LAYOUT FILES
final_file = $(BUILD)/$(1)/final/$(2)
final_spef = $(BUILD)/$(1)/final/final_$(2).spef
TILE_MODULE := dds_tile
TILE_CLOCKS := clk
TILE_VIEWS_DIR := $(BUILD)/dds_tile/views

# KIT VIEWS BY CORNER
CHECK_CORNERS := slow typ fast
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MEMORY := RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_MEMORY_bicske_dds_512 := RM_IHPSG13_1P_512x64_c2_bm_bist
level_memory = $(or $(CHECK_MEMORY_$(1)),$(CHECK_MEMORY))
cell_corner_slow := slow_1p08V_125C
cell_corner_typ := typ_1p20V_25C
cell_corner_fast := fast_1p32V_m40C
memory_corner_slow := slow_1p08V_125C
memory_corner_typ := typ_1p20V_25C
memory_corner_fast := fast_1p32V_m55C
cell_liberty = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(cell_corner_$(1)).lib
memory_liberty = $(CHECK_KIT)/sg13g2_sram/lib/$(call level_memory,$(2))_$(memory_corner_$(1)).lib
tile_liberty = $(TILE_VIEWS_DIR)/$(TILE_MODULE)_$(1).lib
CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
MEMORY_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_MEMORY).v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
memory_models = $(CHECK_KIT)/sg13g2_sram/verilog/$(call level_memory,$(1)).v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Constraints of a level in each mode. The derivative has the base top's.
CHECK_CONSTRAINTS_bicske_dds_512 := bicske_dds
level_constraints = $(or $(CHECK_CONSTRAINTS_$(1)),$(1))
mode_sdc_func = $(ROOT)/constraints/$(call level_constraints,$(1)).sdc
mode_sdc_shift = $(ROOT)/constraints/$(call level_constraints,$(1)).shift.sdc

# SPEED GRADES
# The one layout is judged under the constraints of both grades, which read
# the core period as ::core_period. Tables of the 156.25 MHz grade, which
# the layout is built at, keep plain names; those of the 133.33 MHz grade end
# in .133. Clock arrivals do not follow the period, so the clock checks read
# the first grade's tables.
CHECK_GRADES := 156 133
grade_period_156 := 6.4
grade_period_133 := 7.5
grade_suffix_156 :=
grade_suffix_133 := .133

# TIMING TABLES
# One run of the timing tool for each level, view, mode and corner writes
# clock arrivals and tile boundary slacks, which the checks below judge. The
# layout files are no prerequisites, so that a check never rebuilds the
# layout. A run is repeated only when the content of its inputs changed:
# each table keeps the hash of its inputs beside it.
TIMING_TABLES = $(CHECKS)/timing
TIMING_SCRIPT := $(ROOT)/scripts/timing_figures.tcl

# timing_table NAME INPUTS VARIABLES
define timing_table
.PHONY: timing-table-$(1)
timing-table-$(1):
	@mkdir -p $$(TIMING_TABLES)
	@for input in $(2); do \
	    test -f $$$$input || { echo "timing table $(1): $$$$input is missing"; exit 1; }; \
	done
	@key=$$$$({ sha256sum $(2) | sed 's/ .*//'; echo '$(3)'; } | sha256sum | cut -d' ' -f1); \
	table=$$(TIMING_TABLES)/$(1).txt; \
	if [ -f $$$$table ] && [ "$$$$(cat $$$$table.key 2>/dev/null)" = "$$$$key" ]; then \
	    echo "timing table $(1) is current"; \
	else \
	    echo "timing table $(1)"; rm -f $$$$table $$$$table.key; \
	    cd $(ROOT) && CHECK_OUTPUT=$$$$table CHECK_TILE=$(TILE_MODULE) CHECK_TILE_CLOCKS="$(TILE_CLOCKS)" $(3) \
	        $(call TIME_LIMIT,1800) $$(TIMING_COMMAND) $(TIMING_SCRIPT) > $$(TIMING_TABLES)/$(1).log 2>&1 \
	        || { tail -20 $$(TIMING_TABLES)/$(1).log; echo "timing table $(1): the run failed"; exit 1; }; \
	    echo $$$$key > $$$$table.key; \
	fi
endef

# The tile alone
tile_inputs = $(call final_file,dds_tile,final.odb) $(call final_spef,dds_tile,$(2)) $(call cell_liberty,$(2)) \
    $(TIMING_SCRIPT) $(wildcard $(ROOT)/constraints/dds_tile*.sdc)
tile_variables = CHECK_CORE_PERIOD=$(grade_period_$(3)) CHECK_LEVEL=dds_tile CHECK_VIEW=level CHECK_LIBERTY="$(call cell_liberty,$(2))" \
    CHECK_DB=$(call final_file,dds_tile,final.odb) CHECK_SPEF=". $(call final_spef,dds_tile,$(2))" \
    CHECK_SDC=$(call mode_sdc_$(1),dds_tile)

# A top with the tiles as their timing models: MODE CORNER GRADE TOP
top_liberty = $(call cell_liberty,$(1)) $(call memory_liberty,$(1),$(2))
model_inputs = $(call final_file,$(3),final.odb) $(call final_spef,$(3),$(2)) \
    $(call top_liberty,$(2),$(3)) $(call tile_liberty,$(2)) $(TIMING_SCRIPT) \
    $(wildcard $(ROOT)/constraints/$(call level_constraints,$(3))*.sdc)
model_variables = CHECK_CORE_PERIOD=$(grade_period_$(3)) CHECK_LEVEL=$(4) CHECK_VIEW=model \
    CHECK_LIBERTY="$(call top_liberty,$(2),$(4)) $(call tile_liberty,$(2))" \
    CHECK_DB=$(call final_file,$(4),final.odb) CHECK_SPEF=". $(call final_spef,$(4),$(2))" \
    CHECK_SDC=$(call mode_sdc_$(1),$(4))

# A top flat, each tile by its netlist and parasitics
TILE_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3
flat_netlists = $(call final_file,dds_tile,final.v) $(call final_file,$(1),final.v)
flat_inputs = $(call flat_netlists,$(3)) $(call final_spef,dds_tile,$(2)) $(call final_spef,$(3),$(2)) \
    $(call top_liberty,$(2),$(3)) $(TIMING_SCRIPT) $(wildcard $(ROOT)/constraints/$(call level_constraints,$(3))*.sdc)
flat_variables = CHECK_CORE_PERIOD=$(grade_period_$(3)) CHECK_LEVEL=$(4) CHECK_VIEW=flat CHECK_LIBERTY="$(call top_liberty,$(2),$(4))" \
    CHECK_NETLISTS="$(call flat_netlists,$(4))" \
    CHECK_SPEF=". $(call final_spef,$(4),$(2)) $(foreach tile,$(TILE_INSTANCES),$(tile) $(call final_spef,dds_tile,$(2)))" \
    CHECK_SDC=$(call mode_sdc_$(1),$(4))

# top_tables GRADE TOP
define top_tables
$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_table,$(2).model.$(mode).$(corner)$(grade_suffix_$(1)),$(call model_inputs,$(mode),$(corner),$(2)),$(call model_variables,$(mode),$(corner),$(1),$(2))))))
$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_table,$(2).flat.$(mode).$(corner)$(grade_suffix_$(1)),$(call flat_inputs,$(mode),$(corner),$(2)),$(call flat_variables,$(mode),$(corner),$(1),$(2))))))
endef

define grade_tables
$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_table,dds_tile.level.func.$(corner)$(grade_suffix_$(1)),$(call tile_inputs,func,$(corner)),$(call tile_variables,func,$(corner),$(1)))))
$(eval $(call timing_table,dds_tile.level.shift.slow$(grade_suffix_$(1)),$(call tile_inputs,shift,slow),$(call tile_variables,shift,slow,$(1))))
$(foreach top,bicske_dds $(DERIVATIVE),$(call top_tables,$(1),$(top)))
endef
$(foreach grade,$(CHECK_GRADES),$(eval $(call grade_tables,$(grade))))

# CLOCK TREES
# Both tops carry the self-test, so every SRAM's A_BIST_CLK must be on the
# tree beside its A_CLK, within the top's insertion and skew limits.
CLOCKS_SELF_TEST := --self-test

check-clocks: $(foreach corner,$(CHECK_CORNERS),timing-table-dds_tile.level.func.$(corner) \
    timing-table-bicske_dds.model.func.$(corner) timing-table-bicske_dds.flat.func.$(corner))
	@cd $(ROOT) && python3 -B scripts/check_clocks.py \
	    $(foreach corner,$(CHECK_CORNERS),--tile $(corner) $(TIMING_TABLES)/dds_tile.level.func.$(corner).txt \
	        --model $(corner) $(TIMING_TABLES)/bicske_dds.model.func.$(corner).txt \
	        --flat $(corner) $(TIMING_TABLES)/bicske_dds.flat.func.$(corner).txt \
	        --liberty $(corner) $(call tile_liberty,$(corner))) \
	    --tile-cell $(TILE_MODULE) --tile-clock $(TILE_CLOCKS) $(CLOCKS_SELF_TEST)

# The derivative's tree against the same tile views; the tile's own tree is
# judged above.
check-clocks-$(DERIVATIVE): $(foreach corner,$(CHECK_CORNERS),timing-table-$(DERIVATIVE).model.func.$(corner) \
    timing-table-$(DERIVATIVE).flat.func.$(corner))
	@cd $(ROOT) && python3 -B scripts/check_clocks.py --top $(DERIVATIVE) \
	    $(foreach corner,$(CHECK_CORNERS),--model $(corner) $(TIMING_TABLES)/$(DERIVATIVE).model.func.$(corner).txt \
	        --flat $(corner) $(TIMING_TABLES)/$(DERIVATIVE).flat.func.$(corner).txt \
	        --liberty $(corner) $(call tile_liberty,$(corner))) \
	    --tile-cell $(TILE_MODULE) --tile-clock $(TILE_CLOCKS) $(CLOCKS_SELF_TEST)

# FLAT TIMING AGAINST THE TILE MODELS
# At each grade the views agree, no boundary slack is below zero in either,
# and the tile's constraints hold its inputs as the top drives them in each
# mode. Both grades are judged, and the check fails if either fails.
check-flat-timing: $(foreach grade,$(CHECK_GRADES),check-flat-timing-$(grade))
	@echo "check-flat-timing: both grades passed"

check-flat-timing-$(DERIVATIVE): $(foreach grade,$(CHECK_GRADES),check-flat-timing-$(DERIVATIVE)-$(grade))
	@echo "check-flat-timing: $(DERIVATIVE): both grades passed"

# flat_timing_rule GRADE TARGET TOP [LABEL]
define flat_timing_rule
.PHONY: $(2)
$(2): $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS), \
    timing-table-$(3).model.$(mode).$(corner)$(grade_suffix_$(1)) \
    timing-table-$(3).flat.$(mode).$(corner)$(grade_suffix_$(1)))) \
    timing-table-dds_tile.level.func.slow$(grade_suffix_$(1)) timing-table-dds_tile.level.shift.slow$(grade_suffix_$(1))
	@cd $(ROOT) && python3 -B scripts/check_flat_timing.py --grade $(grade_period_$(1)) $(4) \
	    $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),--pair $(mode)/$(corner) \
	        $(TIMING_TABLES)/$(3).model.$(mode).$(corner)$(grade_suffix_$(1)).txt \
	        $(TIMING_TABLES)/$(3).flat.$(mode).$(corner)$(grade_suffix_$(1)).txt) \
	        --tile $(mode) $(TIMING_TABLES)/dds_tile.level.$(mode).slow$(grade_suffix_$(1)).txt)
endef
$(foreach grade,$(CHECK_GRADES),$(eval $(call flat_timing_rule,$(grade),check-flat-timing-$(grade),bicske_dds)))
$(foreach grade,$(CHECK_GRADES),$(eval $(call flat_timing_rule,$(grade),check-flat-timing-$(DERIVATIVE)-$(grade),$(DERIVATIVE),--top $(DERIVATIVE))))

# WIDE TOPMETAL2 SPACING
# The top's supply grid lies on TopMetal2, so an empty layer there means a
# wrong file or layer. The tile has none.
TM2_REQUIRED_dds_tile :=
TM2_REQUIRED_bicske_dds := --require-shapes

check-tm2-spacing:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "check-tm2-spacing: no Python with KLayout (PYTHON_EXE)"; exit 1; }
	@status=0; \
	$(foreach level,dds_tile bicske_dds,$(call TIME_LIMIT,1200) $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_tm2_spacing.py \
	    $(call final_file,$(level),final.gds) --top $(level) $(TM2_REQUIRED_$(level)) || status=1; ) \
	exit $$status

check-tm2-spacing-$(DERIVATIVE):
	@test -n "$(KLAYOUT_PYTHON)" || { echo "check-tm2-spacing: no Python with KLayout (PYTHON_EXE)"; exit 1; }
	@$(call TIME_LIMIT,1200) $(KLAYOUT_PYTHON) $(ROOT)/scripts/check_tm2_spacing.py \
	    $(call final_file,$(DERIVATIVE),final.gds) --top $(DERIVATIVE) --require-shapes

# IR DROP SPLIT
# Shares of the 3% limit, against sign-off's figures
IR_SHARE_dds_tile := 2.0
IR_SHARE_bicske_dds := 1.0
IR_SHARE_bicske_dds_512 := 1.0

# Each level's figure comes from that level's last whole sign-off run.
# IR_REPORT_LEVEL names the report of another run of the level's ir check.
check-ir-split: check-ir-split-dds_tile check-ir-split-bicske_dds

define ir_split
.PHONY: check-ir-split-$(1)
check-ir-split-$(1):
	@cd $(ROOT) && python3 scripts/check_ir_split.py --root $(ROOT) --level $(1) $(IR_SHARE_$(1)) \
	    --layout $(1) build/$(1)/final/final.def --layout $(1) build/$(1)/final/final.gds \
	    $$(if $$(IR_REPORT_$(1)),--report $(1) $$(IR_REPORT_$(1)))
endef

$(foreach level,dds_tile bicske_dds $(DERIVATIVE),$(eval $(call ir_split,$(level))))

# SCAN SHIFT
# Each chain of the final netlist shifts a pattern from scan_in to scan_out.
# At the top, chain j runs through the tiles' chain j as well.
scan_chains = $(BUILD)/$(1)/scan/chains.txt
SCAN_CHAIN_COUNT_dds_tile := 4
SCAN_CHAIN_COUNT_bicske_dds := 5
SCAN_CHAIN_COUNT_bicske_dds_512 := 5
SCAN_NETLISTS_dds_tile := $(call final_file,dds_tile,final.v)
SCAN_NETLISTS_bicske_dds := $(call final_file,dds_tile,final.v) $(call final_file,bicske_dds,final.v) $(MEMORY_MODELS)
SCAN_NETLISTS_bicske_dds_512 := $(call final_file,dds_tile,final.v) $(call final_file,bicske_dds_512,final.v) \
    $(call memory_models,bicske_dds_512)
SCAN_DEFINES_dds_tile := +define+TILE_LEVEL
SCAN_DEFINES_bicske_dds :=
SCAN_DEFINES_bicske_dds_512 := +define+TOP_MODULE=bicske_dds_512
SCAN_TILE_CHAINS_dds_tile :=
SCAN_TILE_CHAINS_bicske_dds := --tile-module $(TILE_MODULE) --tile-chains $(call scan_chains,dds_tile)
SCAN_TILE_CHAINS_bicske_dds_512 := $(SCAN_TILE_CHAINS_bicske_dds)

define scan_shift
.PHONY: check-scan-shift-$(1)
check-scan-shift-$(1):
	@rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
	@cd $(ROOT) && python3 scripts/scan_chains.py --chains $(call scan_chains,$(1)) \
	    --netlist $(call final_file,$(1),final.v) --module $(1) --count $(SCAN_CHAIN_COUNT_$(1)) \
	    $(SCAN_TILE_CHAINS_$(1)) --plusargs $(CHECKS)/scan/$(1)/lengths.f
	@printf '%s\n' $(SCAN_DEFINES_$(1)) $(SCAN_NETLISTS_$(1)) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    $(ROOT)/scripts/scan_shift_tb.sv > $(CHECKS)/scan/$(1)/files.f
	@cd $(ROOT) && $(call TIME_LIMIT,1800) $(call check_simulation,$(CHECKS)/scan/$(1)/files.f,scan_shift_tb) \
	    -f $(CHECKS)/scan/$(1)/lengths.f > $(CHECKS)/scan/$(1)/shift.log 2>&1 \
	    || { grep -m 20 -i "error\|fatal" $(CHECKS)/scan/$(1)/shift.log; tail -5 $(CHECKS)/scan/$(1)/shift.log; \
	         echo "check-scan-shift: $(1) FAIL"; exit 1; }
	@grep "^chain " $(CHECKS)/scan/$(1)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan/$(1)/shift.log \
	    || { echo "check-scan-shift: $(1) ended without a verdict"; exit 1; }
	@echo "check-scan-shift: $(1) PASS"
endef

$(foreach level,dds_tile bicske_dds $(DERIVATIVE),$(eval $(call scan_shift,$(level))))

check-scan-shift: check-scan-shift-dds_tile check-scan-shift-bicske_dds

# TIMED SCAN SHIFT
# The same shift on the routed netlists with the fast corner's delays, where
# hold is tightest. The SDF is written from the netlists and fast parasitics
# of the level. The top is linked flat, so each tile inside it is timed by
# its own netlist and parasitics. SCAN_TIMED_SDF runs a prepared SDF instead.
SCAN_TIMED_CORNER := fast
SCAN_TIMED_SCOPE := scan_shift_tb.dut
SCAN_TIMED_SDF ?=
SDF_SCRIPT := $(ROOT)/flow/write_sdf.tcl
SDF_LIBERTY_dds_tile = $(call cell_liberty,$(SCAN_TIMED_CORNER))
SDF_LIBERTY_bicske_dds = $(call top_liberty,$(SCAN_TIMED_CORNER))
SDF_LIBERTY_bicske_dds_512 = $(call top_liberty,$(SCAN_TIMED_CORNER),bicske_dds_512)
SDF_NETLISTS_dds_tile = $(call final_file,dds_tile,final.v)
SDF_NETLISTS_bicske_dds = $(call flat_netlists,bicske_dds)
SDF_NETLISTS_bicske_dds_512 = $(call flat_netlists,bicske_dds_512)
SDF_SPEF_dds_tile = . $(call final_spef,dds_tile,$(SCAN_TIMED_CORNER))
SDF_SPEF_bicske_dds = . $(call final_spef,bicske_dds,$(SCAN_TIMED_CORNER)) \
    $(foreach tile,$(TILE_INSTANCES),$(tile) $(call final_spef,dds_tile,$(SCAN_TIMED_CORNER)))
SDF_SPEF_bicske_dds_512 = . $(call final_spef,bicske_dds_512,$(SCAN_TIMED_CORNER)) \
    $(foreach tile,$(TILE_INSTANCES),$(tile) $(call final_spef,dds_tile,$(SCAN_TIMED_CORNER)))

# The SRAMs take no access in scan_mode, so their timing checks, which the
# kit's model makes only while an enable is high, must stay silent like every
# other cell's. Up to release 2.1 they were accessed in shift, and their
# violations, from the held APB registers at the SRAM data inputs, were
# listed without failing the check.
SCAN_TIMED_OFF_CHAIN =

define scan_shift_timed
.PHONY: check-scan-shift-timed-$(1)
check-scan-shift-timed-$(1):
	@rm -rf $(CHECKS)/scan-timed/$(1) && mkdir -p $(CHECKS)/scan-timed/$(1)
	@cd $(ROOT) && python3 scripts/scan_chains.py --chains $(call scan_chains,$(1)) \
	    --netlist $(call final_file,$(1),final.v) --module $(1) --count $(SCAN_CHAIN_COUNT_$(1)) \
	    $(SCAN_TILE_CHAINS_$(1)) --plusargs $(CHECKS)/scan-timed/$(1)/lengths.f > $(CHECKS)/scan-timed/$(1)/chains.log \
	    || { sed -n 's/^check-scan-shift: /check-scan-shift-timed: /p' $(CHECKS)/scan-timed/$(1)/chains.log; \
	         echo "check-scan-shift-timed: $(1) chains FAIL"; exit 1; }
	@if [ -n "$(SCAN_TIMED_SDF)" ]; then \
	    test -f "$(SCAN_TIMED_SDF)" || { echo "check-scan-shift-timed: no file $(SCAN_TIMED_SDF)"; exit 1; }; \
	    echo "check-scan-shift-timed: $(1) with the prepared SDF $(SCAN_TIMED_SDF)"; \
	    cp $(SCAN_TIMED_SDF) $(CHECKS)/scan-timed/$(1)/$(SCAN_TIMED_CORNER).sdf; \
	else \
	    cd $(ROOT) && SDF_LEVEL=$(1) SDF_LIBERTY="$(SDF_LIBERTY_$(1))" SDF_NETLISTS="$(SDF_NETLISTS_$(1))" \
	        SDF_SPEF="$(SDF_SPEF_$(1))" SDF_SDC=$(ROOT)/constraints/$(call level_constraints,$(1)).ports.sdc \
	        SDF_OUTPUT=$(CHECKS)/scan-timed/$(1)/$(SCAN_TIMED_CORNER).sdf \
	        $(call TIME_LIMIT,1200) $(TIMING_COMMAND) $(SDF_SCRIPT) > $(CHECKS)/scan-timed/$(1)/sdf.log 2>&1 \
	        || { tail -20 $(CHECKS)/scan-timed/$(1)/sdf.log; echo "check-scan-shift-timed: $(1) SDF FAIL"; exit 1; }; \
	fi
	@cd $(ROOT) && python3 scripts/shift_sdf.py $(CHECKS)/scan-timed/$(1)/$(SCAN_TIMED_CORNER).sdf \
	    $(CHECKS)/scan-timed/$(1)/shift.sdf || { echo "check-scan-shift-timed: $(1) SDF FAIL"; exit 1; }
	@printf '%s\n' $(SCAN_DEFINES_$(1)) $(SCAN_NETLISTS_$(1)) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    $(ROOT)/scripts/scan_shift_tb.sv > $(CHECKS)/scan-timed/$(1)/files.f
	@cd $(ROOT) && start=$$$$(date +%s); \
	    $(call TIME_LIMIT,3600) $(call check_timed_simulation,$(CHECKS)/scan-timed/$(1)/files.f,scan_shift_tb,$(SCAN_TIMED_SCOPE),$(CHECKS)/scan-timed/$(1)/shift.sdf,$(CHECKS)/scan-timed/$(1)/violations.tsv) \
	        -f $(CHECKS)/scan-timed/$(1)/lengths.f > $(CHECKS)/scan-timed/$(1)/shift.log 2>&1; \
	    status=$$$$?; echo "run time $$$$(( $$$$(date +%s) - start )) s" > $(CHECKS)/scan-timed/$(1)/time.txt; \
	    cat $(CHECKS)/scan-timed/$(1)/time.txt; \
	    [ $$$$status -eq 0 ] || { grep -m 20 -i "error\|fatal" $(CHECKS)/scan-timed/$(1)/shift.log; \
	        tail -5 $(CHECKS)/scan-timed/$(1)/shift.log; echo "check-scan-shift-timed: $(1) FAIL"; exit 1; }
	@grep "^chain " $(CHECKS)/scan-timed/$(1)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan-timed/$(1)/shift.log \
	    || { echo "check-scan-shift-timed: $(1) ended without a verdict"; exit 1; }
	@$(call timed_simulation_summary,$(CHECKS)/scan-timed/$(1)/shift.log,$(CHECKS)/scan-timed/$(1)/violations.tsv,$(CHECKS)/scan-timed/$(1)/shift.sdf,$(call SCAN_TIMED_OFF_CHAIN,$(1))) \
	    > $(CHECKS)/scan-timed/$(1)/summary.txt; status=$$$$?; \
	    grep -v "^violation:" $(CHECKS)/scan-timed/$(1)/summary.txt; \
	    [ $$$$status -eq 0 ] || { echo "check-scan-shift-timed: $(1) FAIL"; exit 1; }
	@echo "check-scan-shift-timed: $(1) PASS"
endef

$(foreach level,dds_tile bicske_dds $(DERIVATIVE),$(eval $(call scan_shift_timed,$(level))))

check-scan-shift-timed: check-scan-shift-timed-dds_tile check-scan-shift-timed-bicske_dds

# SCAN CAPTURE
# Patterns go in with scan_en high, take one capture edge of both clocks with
# scan_en low and come out while the next goes in, all with scan_mode high.
# A gated flop must keep its bit where its gate's enable was off and load D
# where it was on. The enable is read on the net that the final DEF joins to
# the gate's pin, never on the pin in the netlist, so a pin tied to a
# constant in the netlist is caught. The top judges the tiles' gates too.
# Random patterns rarely give the exact address or opcode that many enables
# decode, so directed patterns follow them. The preparation step solves each
# enable's cone on the final DEF, across the tile boundary, for a chain state
# and capture inputs that turn it on (and off) with a D of its bank that
# differs from the shifted bit, and packs the states into few patterns.
# Every bank must be seen both holding and loading, unless it is listed in
# scripts/scan_capture_exceptions.txt with its reason.
# The SRAMs' tables are loaded with known words before the first shift.
# Every SRAM must see its enables (A_MEN, A_BIST_MEN) low at each clock edge
# and A_BIST_EN at 0 throughout shift and capture, its table must be
# unchanged at the end, and no flop may capture an unknown value, an SRAM's
# read data flops included. Release 2.1's netlists, whose SRAMs take their
# pins from chain flops, fail the first two. With their SRAM enables tied
# low they fail the third, on read data flops that load the SRAMs' unknown
# outputs (run record Memory self-test checks).
SCAN_CAPTURE_PATTERNS_dds_tile ?= 1000
SCAN_CAPTURE_PATTERNS_bicske_dds ?= 64
SCAN_CAPTURE_PATTERNS_bicske_dds_512 ?= 64
SCAN_CAPTURE_MEMORIES_dds_tile := 0
SCAN_CAPTURE_MEMORIES_bicske_dds := 4
SCAN_CAPTURE_MEMORIES_bicske_dds_512 := 4
SCAN_CAPTURE_TILE_dds_tile :=
SCAN_CAPTURE_TILE_bicske_dds = --tile-module $(TILE_MODULE) --tile-def $(call final_file,dds_tile,final.def) \
    --tile-netlist $(call final_file,dds_tile,final.v)
SCAN_CAPTURE_TILE_bicske_dds_512 = $(SCAN_CAPTURE_TILE_bicske_dds)
SCAN_CAPTURE_FIXED_dds_tile := rst_n=1 scan_en=0 scan_mode=1
SCAN_CAPTURE_FIXED_bicske_dds := rst_n=1 presetn=1 scan_en=0 scan_mode=1
SCAN_CAPTURE_FIXED_bicske_dds_512 := $(SCAN_CAPTURE_FIXED_bicske_dds)
SCAN_CAPTURE_DRIVEN_dds_tile := position chain_in
SCAN_CAPTURE_DRIVEN_bicske_dds := link_valid link_data apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
SCAN_CAPTURE_DRIVEN_bicske_dds_512 := $(SCAN_CAPTURE_DRIVEN_bicske_dds)
SCAN_CAPTURE_EXCEPTIONS := $(ROOT)/scripts/scan_capture_exceptions.txt

define scan_capture
.PHONY: check-scan-capture-$(1)
check-scan-capture-$(1):
	@rm -rf $(CHECKS)/scan-capture/$(1) && mkdir -p $(CHECKS)/scan-capture/$(1)
	@cd $(ROOT) && $(call TIME_LIMIT,1200) python3 scripts/scan_capture.py prepare --chains $(call scan_chains,$(1)) \
	    --def $(call final_file,$(1),final.def) --netlist $(call final_file,$(1),final.v) --module $(1) \
	    --count $(SCAN_CHAIN_COUNT_$(1)) $(SCAN_CAPTURE_TILE_$(1)) --design $(CHECKS)/scan-capture/$(1)/design.sv \
	    --banks $(CHECKS)/scan-capture/$(1)/banks.tsv --flops $(CHECKS)/scan-capture/$(1)/flops.tsv \
	    --memories $(SCAN_CAPTURE_MEMORIES_$(1)) --memory-table $(CHECKS)/scan-capture/$(1)/memories.tsv \
	    --liberty $(call cell_liberty,typ) --fixed $(SCAN_CAPTURE_FIXED_$(1)) --driven $(SCAN_CAPTURE_DRIVEN_$(1)) \
	    --states $(CHECKS)/scan-capture/$(1)/states.txt --targets $(CHECKS)/scan-capture/$(1)/targets.tsv \
	    || { echo "check-scan-capture: $(1) FAIL"; exit 1; }
	@printf '%s\n' $(SCAN_DEFINES_$(1)) $(SCAN_NETLISTS_$(1)) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    $(CHECKS)/scan-capture/$(1)/design.sv $(ROOT)/scripts/scan_capture_tb.sv > $(CHECKS)/scan-capture/$(1)/files.f
	@cd $(ROOT) && start=$$$$(date +%s); \
	    $(call TIME_LIMIT,3600) $(call check_simulation,$(CHECKS)/scan-capture/$(1)/files.f,scan_capture_tb) \
	        +patterns=$(SCAN_CAPTURE_PATTERNS_$(1)) +states=$(CHECKS)/scan-capture/$(1)/states.txt \
	        +results=$(CHECKS)/scan-capture/$(1)/results.txt \
	        > $(CHECKS)/scan-capture/$(1)/capture.log 2>&1; \
	    status=$$$$?; echo "check-scan-capture: $(1) simulated in $$$$(( $$$$(date +%s) - start )) s"; \
	    [ $$$$status -eq 0 ] || { grep -m 20 -i "error\|fatal" $(CHECKS)/scan-capture/$(1)/capture.log; \
	        tail -5 $(CHECKS)/scan-capture/$(1)/capture.log; echo "check-scan-capture: $(1) FAIL"; exit 1; }
	@grep -q "^SCAN CAPTURE DONE" $(CHECKS)/scan-capture/$(1)/capture.log \
	    || { echo "check-scan-capture: $(1) ended without a verdict"; exit 1; }
	@cd $(ROOT) && python3 scripts/scan_capture.py verdict --level $(1) \
	    --banks $(CHECKS)/scan-capture/$(1)/banks.tsv --flops $(CHECKS)/scan-capture/$(1)/flops.tsv \
	    --memory-table $(CHECKS)/scan-capture/$(1)/memories.tsv \
	    --results $(CHECKS)/scan-capture/$(1)/results.txt --patterns $(SCAN_CAPTURE_PATTERNS_$(1)) \
	    --targets $(CHECKS)/scan-capture/$(1)/targets.tsv --exceptions $(SCAN_CAPTURE_EXCEPTIONS) \
	    --table $(CHECKS)/scan-capture/$(1)/seen.tsv \
	    || { echo "check-scan-capture: $(1) FAIL"; exit 1; }
	@echo "check-scan-capture: $(1) PASS"
endef

$(foreach level,dds_tile bicske_dds $(DERIVATIVE),$(eval $(call scan_capture,$(level))))

check-scan-capture: check-scan-capture-dds_tile check-scan-capture-bicske_dds

# RESET STATES
# The RTL of the top from unknown registers, with the kit's models of the
# clock gate and the SRAM. Besides the control outputs, the testbench watches
# the enable of every clock_gate at each rising edge, because an unknown
# enable loads the gated bank without showing at any output, and the enables
# and A_BIST_EN of the four SRAM macros. It reads ID, the DAC registers and
# the self-test's registers against their reset values. Another RTL can be
# tried with RESET_STATES_RTL.
RESET_STATES_RTL ?= $(call design_files,bicske_dds)
RESET_STATES_PLUSARGS ?= +dac_enable +dac_format +self_test +id=DD540003 +memories=4
RESET_STATES_DEFINES = +define+MEMORY_MODULE=$(CHECK_MEMORY)
RESET_ORDERS := core_first apb_first

# The derivative also reads RAMP_WORDS and an SRAM word of its upper
# windows, once alone and once across a core reset.
RESET_STATES_RTL_bicske_dds_512 ?= $(call design_files,bicske_dds_512)
RESET_STATES_PLUSARGS_bicske_dds_512 ?= +dac_enable +dac_format +self_test +id=DD540103 +memories=4 +ramp_words=512
RESET_STATES_DEFINES_bicske_dds_512 = +define+TOP_MODULE=bicske_dds_512 \
    +define+MEMORY_MODULE=$(call level_memory,bicske_dds_512) \
    $(addprefix +incdir+,$(call design_includes,bicske_dds_512))

# reset_states TARGET FOLDER RTL MEMORY_MODELS PLUSARGS DEFINES
define reset_states
.PHONY: $(1)
$(1):
	@rm -rf $(2) && mkdir -p $(2)
	@test -n "$$(strip $(3))" || { echo "$(1): no RTL files"; exit 1; }
	@printf '%s\n' $(6) $(3) $(4) $$(foreach model,$$(CELL_MODELS),-v $$(model)) \
	    $(ROOT)/scripts/reset_states_tb.sv > $(2)/files.f
	@cd $(ROOT) && for order in $$(RESET_ORDERS); do \
	    $$(call TIME_LIMIT,600) $$(call check_simulation,$(2)/files.f,reset_states_tb) \
	        +order=$$$$order $(5) > $(2)/$$$$order.log 2>&1 \
	        || { grep -m 20 -i "error\|fatal" $(2)/$$$$order.log; \
	             echo "$(1): order $$$$order FAIL"; exit 1; }; \
	    grep "^reset states:" $(2)/$$$$order.log; \
	    grep -q "^RESET STATES PASS" $(2)/$$$$order.log \
	        || { echo "$(1): order $$$$order ended without a verdict"; exit 1; }; \
	done
	@echo "$(1): PASS"
endef

$(eval $(call reset_states,check-reset-states,$(CHECKS)/reset,$$(RESET_STATES_RTL),$$(MEMORY_MODELS),$$(RESET_STATES_PLUSARGS),$$(RESET_STATES_DEFINES)))
$(eval $(call reset_states,check-reset-states-$(DERIVATIVE),$(CHECKS)/reset-$(DERIVATIVE),$$(RESET_STATES_RTL_$(DERIVATIVE)),$$(call memory_models,$(DERIVATIVE)),$$(RESET_STATES_PLUSARGS_$(DERIVATIVE)),$$(RESET_STATES_DEFINES_$(DERIVATIVE))))

# REGISTER WRITES IN THE CHAIN MERGE
# Every run of the bench's list in the design description, and the merge
# trials alone, on the RTL with a monitor bound into the chain merge. The
# monitor prints how many register writes it saw, the longest wait of one
# and the longest stretch of cycles in which a write would have waited. The
# target fails where a run could not be measured: no monitor line, no bench
# verdict, or no register write in a test that writes chain registers. A
# BENCH FAIL is listed and left to the sign-off's bench check.
MERGE_WAIT := $(CHECKS)/merge-wait
MERGE_WAIT_MONITOR := $(ROOT)/tb/monitor/merge_wait.sv
MERGE_WAIT_EXTRA := +test=presetn_merge +pclk_offset_ns=5.3
# Tests that write no epoch, link delay or status
MERGE_WAIT_QUIET := latency sram_race reset_both reset_sweep
MERGE_WAIT_PERIOD = $(shell cd $(ROOT) && python3 -c 'import json; print(json.load(open("designs/bicske_dds.json"))["clocks"][0]["period_ns"])')

.PHONY: merge-wait merge-wait-faults
merge-wait:
	@rm -rf $(MERGE_WAIT) && mkdir -p $(MERGE_WAIT)
	@test -f $(MERGE_WAIT_MONITOR) || { echo "merge-wait: no monitor $(MERGE_WAIT_MONITOR)"; exit 1; }
	@printf '%s\n' $(call design_files,bicske_dds) $(MEMORY_MODELS) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    +incdir+$(ROOT)/tb $(sort $(wildcard $(ROOT)/tb/*.sv)) $(MERGE_WAIT_MONITOR) > $(MERGE_WAIT)/files.f
	@cd $(ROOT) && python3 -c 'import json; print("\n".join(json.load(open("designs/bicske_dds.json"))["bench"]["plusargs"]))' \
	    > $(MERGE_WAIT)/runs.txt && echo '$(MERGE_WAIT_EXTRA)' >> $(MERGE_WAIT)/runs.txt
	@cd $(ROOT) && runs=""; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    $(call TIME_LIMIT,600) $(call check_simulation,$(MERGE_WAIT)/files.f,bicske_dds_tb) $$plusargs \
	        +period_ns=$(MERGE_WAIT_PERIOD) > "$(MERGE_WAIT)/run.$$name.log" 2>&1 < /dev/null; \
	    runs="$$runs --run $$name $(MERGE_WAIT)/run.$$name.log"; \
	done < $(MERGE_WAIT)/runs.txt; \
	python3 -B scripts/merge_wait.py $$runs $(foreach test,$(MERGE_WAIT_QUIET),--quiet $(test)) > $(MERGE_WAIT)/summary.txt; \
	status=$$?; cat $(MERGE_WAIT)/summary.txt; exit $$status

# The derivative's bench, every run of its design description. Its
# access_order test writes only SRAM words, no chain register.
MERGE_WAIT_DERIVATIVE := $(CHECKS)/merge-wait-$(DERIVATIVE)
MERGE_WAIT_QUIET_bicske_dds_512 := latency access_order sram_race reset_both reset_sweep
merge_wait_description = $(shell cd $(ROOT) && test -f designs/$(1).json && python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for f in d["bench"]["files"]) if sys.argv[2] == "files" else d["clocks"][0]["period_ns"])' designs/$(1).json $(2))

.PHONY: merge-wait-$(DERIVATIVE)
merge-wait-$(DERIVATIVE):
	@rm -rf $(MERGE_WAIT_DERIVATIVE) && mkdir -p $(MERGE_WAIT_DERIVATIVE)
	@test -f $(MERGE_WAIT_MONITOR) || { echo "merge-wait: no monitor $(MERGE_WAIT_MONITOR)"; exit 1; }
	@test -n "$(call merge_wait_description,$(DERIVATIVE),files)" \
	    || { echo "merge-wait: designs/$(DERIVATIVE).json is missing or lists no bench file"; exit 1; }
	@printf '%s\n' $(addprefix +incdir+,$(call design_includes,$(DERIVATIVE))) +incdir+$(ROOT)/tb \
	    $(call design_files,$(DERIVATIVE)) $(call memory_models,$(DERIVATIVE)) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    $(call merge_wait_description,$(DERIVATIVE),files) $(MERGE_WAIT_MONITOR) > $(MERGE_WAIT_DERIVATIVE)/files.f
	@cd $(ROOT) && python3 -c 'import json; print("\n".join(json.load(open("designs/$(DERIVATIVE).json"))["bench"]["plusargs"]))' \
	    > $(MERGE_WAIT_DERIVATIVE)/runs.txt
	@cd $(ROOT) && top=$$(python3 -c 'import json; print(json.load(open("designs/$(DERIVATIVE).json"))["bench"]["top"])'); \
	runs=""; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    $(call TIME_LIMIT,600) $(call check_simulation,$(MERGE_WAIT_DERIVATIVE)/files.f,$$top) $$plusargs \
	        +period_ns=$(call merge_wait_description,$(DERIVATIVE),period) > "$(MERGE_WAIT_DERIVATIVE)/run.$$name.log" 2>&1 < /dev/null; \
	    runs="$$runs --run $$name $(MERGE_WAIT_DERIVATIVE)/run.$$name.log"; \
	done < $(MERGE_WAIT_DERIVATIVE)/runs.txt; \
	python3 -B scripts/merge_wait.py $$runs $(foreach test,$(MERGE_WAIT_QUIET_$(DERIVATIVE)),--quiet $(test)) \
	    > $(MERGE_WAIT_DERIVATIVE)/summary.txt; \
	status=$$?; cat $(MERGE_WAIT_DERIVATIVE)/summary.txt; exit $$status

# The judge must fail on a run without the monitor's line and on a test that
# writes chain registers but saw none, here the latency run taken as such.
merge-wait-faults:
	@test -f "$(MERGE_WAIT)/run.test=latency,bist_run,pclk_offset_ns=2.1.log" || { echo "merge-wait-faults: run make merge-wait first"; exit 1; }
	@mkdir -p $(MERGE_WAIT)/faults && grep -v '^merge wait:' "$(MERGE_WAIT)/run.test=apb,pclk_offset_ns=2.9.log" \
	    > $(MERGE_WAIT)/faults/no_monitor.log
	@cd $(ROOT) && if python3 -B scripts/merge_wait.py --run test=apb $(MERGE_WAIT)/faults/no_monitor.log \
	    > $(MERGE_WAIT)/faults/no_monitor.txt; then echo "merge-wait-faults: a run without the monitor passed"; exit 1; fi
	@grep "merge-wait: test=apb: no line of the monitor" $(MERGE_WAIT)/faults/no_monitor.txt
	@cd $(ROOT) && if python3 -B scripts/merge_wait.py --run test=latency "$(MERGE_WAIT)/run.test=latency,bist_run,pclk_offset_ns=2.1.log" \
	    > $(MERGE_WAIT)/faults/no_write.txt; then echo "merge-wait-faults: a run without register writes passed"; exit 1; fi
	@grep "merge-wait: test=latency: no register write reached the merge" $(MERGE_WAIT)/faults/no_write.txt
	@sed -E 's/, 0 waited more than ([0-9]+) cycles,/, 1 waited more than \1 cycles,/' "$(MERGE_WAIT)/run.test=apb,pclk_offset_ns=2.9.log" \
	    > $(MERGE_WAIT)/faults/over_bound.log
	@cd $(ROOT) && if python3 -B scripts/merge_wait.py --run test=apb $(MERGE_WAIT)/faults/over_bound.log \
	    > $(MERGE_WAIT)/faults/over_bound.txt; then echo "merge-wait-faults: a write over the bound passed"; exit 1; fi
	@grep "merge-wait: test=apb: 1 register writes waited more than" $(MERGE_WAIT)/faults/over_bound.txt
	@echo "merge-wait-faults: the three faults fail the judge as they must"

OWN_CHECKS += merge-wait merge-wait-faults merge-wait-$(DERIVATIVE)

# SIZE BY UNIT
# Tables of registers and logic by unit, from the
# builds by module and the register record of the flat build. The flat
# count leaves out the macros (SRAMs, and the tiles at the top).
UNIT_TITLE_dds_tile := The tile (``dds_tile``) by unit:
UNIT_TITLE_bicske_dds := The own logic of the top (``bicske_dds``) by unit, without the tiles and SRAMs:
UNIT_TITLE_bicske_dds_512 := The own logic of the derivative (``bicske_dds_512``) by unit, without the tiles and SRAMs:
UNIT_SOURCE = the synthesis of the RTL at $$(git log -1 --format=%h -- rtl designs constraints) by module (make unit-sizes)

define unit_sizes
	@cd $(ROOT) && flat=$$(awk '$$1 == "cells" {print $$2}' $(BUILD)/$(1)/synth/results.txt); \
	macros=$$(awk '/^=== / {top = ($$2 == "$(1)")} top && $$3 ~ /^(RM_|dds_tile)/ {sum += $$1} END {print sum + 0}' \
	    $(BUILD)/$(1)/synth/cells.txt); \
	test -n "$$flat" || { echo "unit-sizes: no cell count in $(BUILD)/$(1)/synth/results.txt"; exit 1; }; \
	python3 scripts/unit_sizes.py --top $(1) \
	    --report $(BUILD)/$(1)/units/keep/cells.txt --netlist $(BUILD)/$(1)/units/keep/synth.v \
	    --free-report $(BUILD)/$(1)/units/free/cells.txt \
	    --flat-registers $(BUILD)/$(1)/synth/registers.tsv --flat-cells $$((flat - macros)) \
	    --source "$(UNIT_SOURCE)" --title '$(UNIT_TITLE_$(1))' --output doc/size_$(1).rst \
	    && echo "unit-sizes: doc/size_$(1).rst"

endef

.PHONY: unit-sizes unit-sizes-$(DERIVATIVE)
unit-sizes: synth-units-dds_tile synth-units-bicske_dds unit-sizes-$(DERIVATIVE)
	$(foreach level,dds_tile bicske_dds,$(call unit_sizes,$(level)))

unit-sizes-$(DERIVATIVE): synth-units-$(DERIVATIVE)
	$(call unit_sizes,$(DERIVATIVE))

# REGISTERS WITHOUT FUNCTION
# The build by module that lets registers go records every register it
# found constant, equal to another or unread. Each one must be named in
# scripts/register_exceptions.txt with its reason.
.PHONY: check-registers
check-registers: check-registers-dds_tile check-registers-bicske_dds

define check_registers
.PHONY: check-registers-$(1)
check-registers-$(1): synth-units-$(1)
	@cd $(ROOT) && python3 scripts/check_registers.py --level $(1) \
	    --record $(BUILD)/$(1)/units/free/registers.tsv --exceptions scripts/register_exceptions.txt
endef

$(foreach level,dds_tile bicske_dds $(DERIVATIVE),$(eval $(call check_registers,$(level))))

# CELL AREA GROWTH
# Cell area and utilization of a level at placement and in the final
# database, with the growth by class of instance. A table without a limit,
# so it is not among the checks. The top leaves its tiles and SRAMs out.
AREA_LEFS_dds_tile :=
AREA_LEFS_bicske_dds = $(TILE_VIEWS_DIR)/$(TILE_MODULE).lef $(PLATFORM_DIR)/lef/$(CHECK_MEMORY).lef
AREA_LEFS_bicske_dds_512 = $(TILE_VIEWS_DIR)/$(TILE_MODULE).lef $(PLATFORM_DIR)/lef/$(call level_memory,bicske_dds_512).lef
AREA_INPUTS := rtl designs constraints flow tools Makefile

define area_growth
.PHONY: area-growth-$(1)
area-growth-$(1):
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/area_growth_$(1).txt
	@cd $(ROOT) && commit=$$$$(git log -1 --format=%h -- $(AREA_INPUTS)); \
	    git diff --quiet HEAD -- $(AREA_INPUTS) || commit="$$$$commit with local changes"; \
	    python3 scripts/area_growth.py $(1) --placed build/$(1)/placed.def --final build/$(1)/final/final.def \
	        $(foreach lef,$(AREA_LEFS_$(1)),--lef $(lef)) --output $(CHECKS)/area_growth_$(1).txt \
	        --source "make area-growth-$(1) (scripts/area_growth.py) on the layout inputs of commit $$$$commit"
endef

$(foreach level,dds_tile bicske_dds $(DERIVATIVE),$(eval $(call area_growth,$(level))))

# STRICT ANTENNA RULES
# The kit's antenna deck with a diode counted only where it joins the gate's
# net at the layer checked. It takes half an hour or more at the top, so it
# runs by hand on a final GDS and stays out of the sign-off target.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: antenna-strict antenna-strict-dds_tile antenna-strict-bicske_dds antenna-strict-$(DERIVATIVE)
antenna-strict: antenna-strict-dds_tile antenna-strict-bicske_dds antenna-strict-$(DERIVATIVE)

antenna-strict-dds_tile antenna-strict-bicske_dds antenna-strict-$(DERIVATIVE): antenna-strict-%:
	@cd $(ROOT) && python3 scripts/antenna_strict.py --gds $(call final_file,$*,final.gds) --top $* \
	    --out $(CHECKS)/antenna_$* --kit-deck $(ANTENNA_DECK) > $(CHECKS)/antenna_$*.txt; \
	    status=$$?; cat $(CHECKS)/antenna_$*.txt; exit $$status

# OUTLINE AND PINS AGAINST AN EARLIER RELEASE
# LEF_REFERENCE names the hand-off folder of the release to match, such as
# one built from its tag. Size, class and every pin's shapes must be equal.
# The derivative has no earlier release and is compared below.
LEF_REFERENCE ?=
COMPARE_LEVELS ?= dds_tile bicske_dds

.PHONY: compare-lef
compare-lef:
	@test -n "$(LEF_REFERENCE)" || { echo "compare-lef: LEF_REFERENCE must name a hand-off folder"; exit 1; }
	@status=0; for level in $(COMPARE_LEVELS); do \
	    python3 $(ROOT)/scripts/compare_lef.py $(LEF_REFERENCE)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef \
	        || status=1; \
	done; exit $$status

# THE DERIVATIVE AGAINST THE BASE TOP
# Every difference of the derivative's LEF from the base top's in the
# hand-off folder (or in LEF_BASE, another one) is listed. A pin that is
# missing, new, of another direction or use, off its edge or out of its
# order fails it.
LEF_BASE ?= $(HANDOFF)

.PHONY: compare-lef-$(DERIVATIVE)
compare-lef-$(DERIVATIVE):
	@mkdir -p $(CHECKS)
	@python3 $(ROOT)/scripts/compare_lef.py $(LEF_BASE)/bicske_dds/bicske_dds.lef \
	    $(HANDOFF)/$(DERIVATIVE)/$(DERIVATIVE).lef --pair bicske_dds $(DERIVATIVE) \
	    > $(CHECKS)/compare_lef_$(DERIVATIVE).txt; status=$$?; \
	    cat $(CHECKS)/compare_lef_$(DERIVATIVE).txt; exit $$status

# HELD REGISTERS
# Registers that hold their value through a select, found in the netlists of
# a release build, with the share of cycles in which each enable is on in
# that build's sign-off run. The ECO built the DAC_FORMAT register from a
# spare flop, so the final netlist names it by the spare. HELD_RUN names the
# build folder of a release 1.3 run (make signoff on a checkout of
# HELD_COMMIT) and has no default.
HELD_RUN ?=
HELD_COMMIT ?= 76d0b72
HELD_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HELD_ACTIVITY_dds_tile ?= $(HELD_RUN)/signoff/dds_tile/activity/activity.tcl
HELD_OPTIONS = --liberty $(HELD_LIBERTY) --macro $(TILE_MODULE) --macro $(CHECK_MEMORY) --commit $(HELD_COMMIT) \
    --level dds_tile synth=$(HELD_RUN)/dds_tile/synth/synth.v final=$(HELD_RUN)/dds_tile/final/final.v \
        activity=$(HELD_ACTIVITY_dds_tile) power=$(HELD_RUN)/signoff/dds_tile/power/instances.tsv \
        rtl=rtl/tile/dds_tile.sv "title=Tile (dds_tile)" \
    --level bicske_dds synth=$(HELD_RUN)/eco/bicske_dds/synth/synth.v final=$(HELD_RUN)/eco/bicske_dds/final/final.v \
        activity=$(HELD_RUN)/signoff/bicske_dds_eco/activity/activity.tcl \
        power=$(HELD_RUN)/signoff/bicske_dds_eco/power/instances.tsv \
        rtl=rtl/top/bicske_dds.sv "title=Top (bicske_dds, ECO)" \
    --renamed 'u_core_regs.offset_binary$$_DFFE_PP0P_=spare_regs_2_sdfrbpq_0'

HELD_OUTPUT ?= doc/held_registers.rst
HELD_BANKS ?= $(CHECKS)/held/banks.tsv

.PHONY: held-register-table held-register-table-bad-input
held-register-table:
	@test -n "$(HELD_RUN)" || { echo "held-register-table: HELD_RUN must name the build folder of a release 1.3 run at $(HELD_COMMIT)"; exit 1; }
	@mkdir -p $(CHECKS)/held
	@cd $(ROOT) && python3 -B scripts/held_registers.py $(HELD_OPTIONS) --output $(HELD_OUTPUT) --banks $(HELD_BANKS)

# The tile's activity without the lines of the first enable to gate must
# stop the table.
held-register-table-bad-input: held-register-table
	@pins=$$(awk -F'\t' '$$1 == "dds_tile" && $$10 == "GATE" {print $$8; exit}' $(HELD_BANKS)); \
	test -n "$$pins" || { echo "held-register-table-bad-input: no enable to remove"; exit 1; }; \
	for pin in $$pins; do printf '::so::activity(%s)"\n' "$$pin" | sed 's/[][$$]/\\&/g'; done > $(CHECKS)/held/cut.txt; \
	grep -F -v -f $(CHECKS)/held/cut.txt $(HELD_ACTIVITY_dds_tile) > $(CHECKS)/held/activity_cut.tcl; \
	echo "held-register-table-bad-input: removed the lines of $$pins"; \
	if $(MAKE) --no-print-directory held-register-table HELD_ACTIVITY_dds_tile=$(CHECKS)/held/activity_cut.tcl \
	    HELD_OUTPUT=$(CHECKS)/held/bad_input.rst HELD_BANKS=$(CHECKS)/held/bad_input.tsv; then \
	    echo "held-register-table-bad-input: the table was written, FAIL"; exit 1; \
	else echo "held-register-table-bad-input: the table stopped, PASS"; fi
