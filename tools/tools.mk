# TOOL COMMANDS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr
OPENROAD ?= openroad

# Make files outside tools/ refer to the tools by their role.
SYNTHESIS := $(GATESYN)
EQUIVALENCE := $(EQCHECK)
SIMULATOR := $(POPPY)
PLACE_ROUTE := $(LAYPNR)

# KIT VIEWS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_NAME := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_SLOW_LIB := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef
SDC_HELPERS := $(SIGNOFF_HOME)

# SYNTHESIS SETTINGS
# Scan flops are swapped in after the floorplan, and the RTL instantiates its
# own clock gates, so neither is mapped. Latches, delay cells and three-state
# drivers have no place in this design.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
SYNTH_CLOCK_GATE := sg13g2_slgcp_1

dds_tile_LIBERTY := $(STDCELL_SLOW_LIB)
dds_tile_LEF := $(TECH_LEF) $(STDCELL_LEF)
dds_tile_BLACKBOXES :=
dds_tile_RESETS := rst_n

# The tile is hardened on its own, so the top sees it as a black box.
bicske_dds_LIBERTY := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
bicske_dds_LEF := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)
bicske_dds_BLACKBOXES := dds_tile
bicske_dds_RESETS := rst_n presetn

# The 512-segment derivative reads the larger SRAM and shares the base top's
# constraints.
SRAM_512_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
bicske_dds_512_LIBERTY := $(STDCELL_SLOW_LIB) $(KIT_REF)/sg13g2_sram/lib/$(SRAM_512_NAME)_slow_1p08V_125C.lib
bicske_dds_512_LEF := $(TECH_LEF) $(STDCELL_LEF) $(KIT_REF)/sg13g2_sram/lef/$(SRAM_512_NAME).lef
bicske_dds_512_BLACKBOXES := dds_tile
bicske_dds_512_RESETS := rst_n presetn
bicske_dds_512_CONSTRAINTS := bicske_dds

# Sizing trials set a parameter of the top module (NAME=VALUE).
SYNTH_PARAMETERS ?=

# The RTL of each level is the file list of its design description, and
# the folders of its include files are the description's include folders;
# both are empty where the level has no description yet.
design_files = $(shell cd $(ROOT) && test -f designs/$(1).json && python3 -c 'import glob, json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for p in d["files"] for f in sorted(glob.glob(p))))' designs/$(1).json)
design_includes = $(shell cd $(ROOT) && test -f designs/$(1).json && python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for f in d["inc"]))' designs/$(1).json)

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

.PHONY: synth tools-always
tools-always:

synth: synth-dds_tile synth-bicske_dds synth-bicske_dds_512

# SYNTHESIS RULES
# The netlist is rebuilt when the content of its inputs changes: the key file
# is rewritten only when the hash of RTL, constraints, script and settings
# moves, and the netlist depends on the key alone. A level whose layout is
# built from other sources than the tree's names them in LEVEL_SYNTH_RTL,
# with the target that writes them in LEVEL_SYNTH_SOURCES. A level that
# reads another level's constraints names that level in LEVEL_CONSTRAINTS.
define synthesis_rules
$(1)_RTL := $$(call design_files,$(1))
$(1)_INCLUDES := $$(call design_includes,$(1))
ifeq ($$(origin $(1)_SYNTH_RTL),undefined)
$(1)_SYNTH_RTL := $$($(1)_RTL)
endif
ifeq ($$(origin $(1)_CONSTRAINTS),undefined)
$(1)_CONSTRAINTS := $(1)
endif
$(1)_SDC := $$(wildcard $(ROOT)/constraints/$$($(1)_CONSTRAINTS)*.sdc)
$(1)_SYNTH_SETTINGS := $(1) | $$(notdir $$($(1)_SYNTH_RTL)) | $$($(1)_BLACKBOXES) | $$($(1)_RESETS) | $$(SYNTH_DONT_USE) | $$($(1)_LIBERTY) | $$($(1)_LEF) | $$(SYNTH_PARAMETERS) | $$(GATESYN_VERSION)$$(if $$(CORE_PERIOD), | core period $$(CORE_PERIOD))

$(BUILD)/$(1)/synth/inputs.key: tools-always $$($(1)_SYNTH_SOURCES) $(SDC_HELPERS)/sdc.tcl
	@mkdir -p $$(@D)
	@key=$$$$( (echo '$$($(1)_SYNTH_SETTINGS)'; cat $$($(1)_SYNTH_RTL) $$(sort $$(wildcard $$(addsuffix /*.svh,$$($(1)_INCLUDES)))) \
	    $$($(1)_SDC) $(SDC_HELPERS)/sdc.tcl $(ROOT)/tools/synth.tcl) | sha256sum | cut -d' ' -f1); \
	    if [ "$$$$key" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo $$$$key > $$@; fi

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.key
	@rm -f $$@
	@test -n "$$(strip $$($(1)_SYNTH_RTL))" || { echo "synthesis of $(1): no RTL, designs/$(1).json is missing or lists no file"; exit 1; }
	@echo "synthesis of $(1)"
	@cd $(ROOT) && TMPDIR=/tmp \
	    SYNTH_TOP=$(1) \
	    SYNTH_OUT=$(BUILD)/$(1)/synth \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_SOURCES="$$($(1)_SYNTH_RTL)" \
	    SYNTH_INCLUDES="$$($(1)_INCLUDES)" \
	    SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	    SYNTH_RESETS="$$($(1)_RESETS)" \
	    SYNTH_PARAMETERS="$$(SYNTH_PARAMETERS)" \
	    SYNTH_LIBERTY="$$($(1)_LIBERTY)" \
	    SYNTH_LEF="$$($(1)_LEF)" \
	    SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	    SYNTH_CLOCK_GATE=$$(SYNTH_CLOCK_GATE) \
	    SYNTH_SDC=constraints/$$($(1)_CONSTRAINTS).sdc \
	    SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	    SYNTH_CORE_PERIOD=$(CORE_PERIOD) \
	    $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth/synth.log; rm -f $$@; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/synth.v
endef

$(eval $(call synthesis_rules,dds_tile))
$(eval $(call synthesis_rules,bicske_dds))
$(eval $(call synthesis_rules,bicske_dds_512))

# SIZE BY UNIT
# A second and third build of a level keep every module, for counts by unit
# only: one keeps every register as the build above does, the other lets
# constant, equal and unread registers go. Their netlists are never used.
SYNTH_UNIT_POLICIES := keep free

define unit_rules
.PHONY: synth-units-$(1)
synth-units-$(1):
	@$$(foreach policy,$(SYNTH_UNIT_POLICIES),rm -rf $(BUILD)/$(1)/units/$$(policy) && mkdir -p $(BUILD)/$(1)/units/$$(policy) && \
	cd $(ROOT) && echo "synthesis of $(1) by module, registers $$(policy)" && TMPDIR=/tmp \
	    SYNTH_TOP=$(1) \
	    SYNTH_OUT=$(BUILD)/$(1)/units/$$(policy) \
	    SYNTH_THREADS=$(THREADS) \
	    SYNTH_SOURCES="$$($(1)_RTL)" \
	    SYNTH_INCLUDES="$$($(1)_INCLUDES)" \
	    SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	    SYNTH_RESETS="$$($(1)_RESETS)" \
	    SYNTH_LIBERTY="$$($(1)_LIBERTY)" \
	    SYNTH_LEF="$$($(1)_LEF)" \
	    SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	    SYNTH_CLOCK_GATE=$$(SYNTH_CLOCK_GATE) \
	    SYNTH_SDC=constraints/$$($(1)_CONSTRAINTS).sdc \
	    SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
	    SYNTH_CORE_PERIOD=$(CORE_PERIOD) \
	    SYNTH_BY_MODULE=1 \
	    SYNTH_REGISTER_POLICY=$$(policy) \
	    $(GATESYN) tools/synth_units.tcl > $(BUILD)/$(1)/units/$$(policy)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/units/$$(policy)/synth.log; exit 1; } && ) true
endef

$(eval $(call unit_rules,dds_tile))
$(eval $(call unit_rules,bicske_dds))
$(eval $(call unit_rules,bicske_dds_512))

# EQUIVALENCE RULES
# EQUIV_NETLIST names another netlist of the level, such as the placed one;
# by default the synthesized netlist is proved. The proof runs in the real
# folder behind the build link, with its inputs one folder below.
EQUIV_NETLIST ?=
EQUIV_BUDGET_S ?= 1800

define equivalence_rules
.PHONY: equivalence-$(1)
equivalence-$(1): $$(if $$(EQUIV_NETLIST),,$(BUILD)/$(1)/synth/synth.v)
	@mkdir -p $(BUILD)/$(1)/eqcheck
	@cd $(ROOT) && TMPDIR=/tmp \
	    EQUIV_TOP=$(1) \
	    EQUIV_DIR=$$$$(realpath $(BUILD)/$(1)/eqcheck) \
	    EQUIV_NETLIST=$$$$(realpath -m $$(or $$(EQUIV_NETLIST),$(BUILD)/$(1)/synth/synth.v)) \
	    EQUIV_STAGES=$$$$(realpath -m $(BUILD)/$(1)/synth/stages) \
	    EQUIV_SOURCES="$$($(1)_SYNTH_RTL)" \
	    EQUIV_INCLUDES="$$($(1)_INCLUDES)" \
	    EQUIV_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	    EQUIV_LIBERTY="$$($(1)_LIBERTY)" \
	    EQUIV_CLOCKS="$$($(1)_CLOCKS)" \
	    EQUIV_BUDGET_S=$$(EQUIV_BUDGET_S) \
	    EQUIV_THREADS=$(THREADS) \
	    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
	    bash tools/equivalence.sh
endef

dds_tile_CLOCKS := clk
bicske_dds_CLOCKS := clk pclk
bicske_dds_512_CLOCKS := clk pclk

# equivalence_job LEVEL FOLDER NETLIST SOURCES HELD_LOW [RACE] proves NETLIST
# against the reference written from SOURCES, with the inputs HELD_LOW held at
# 0 (scan_en by default), in FOLDER. RACE, if given, is the checker's race
# setting: hold takes a clock edge at which a clear ends as still cleared. It
# exits with the checker's status: 0 for equal, 1 for a difference, 2 for no
# answer.
equivalence_job = cd $(ROOT) && mkdir -p $(2) && TMPDIR=/tmp \
    EQUIV_TOP=$(1) \
    EQUIV_DIR=$$(realpath $(2)) \
    EQUIV_NETLIST=$$(realpath -m $(3)) \
    EQUIV_SOURCES="$(4)" \
    EQUIV_INCLUDES="$($(1)_INCLUDES)" \
    EQUIV_HELD_LOW="$(5)" \
    EQUIV_RACE="$(6)" \
    EQUIV_BLACKBOXES="$($(1)_BLACKBOXES)" \
    EQUIV_LIBERTY="$($(1)_LIBERTY)" \
    EQUIV_CLOCKS="$($(1)_CLOCKS)" \
    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
    EQUIV_THREADS=$(THREADS) \
    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
    bash tools/equivalence.sh

# synthesis_job LEVEL FOLDER SOURCES builds SOURCES as the level is built,
# with the same script and settings, into FOLDER/synth.v. It serves copies
# of the RTL with a planted fault, so it keeps no key.
synthesis_job = cd $(ROOT) && mkdir -p $(2) && TMPDIR=/tmp \
    SYNTH_TOP=$(1) \
    SYNTH_OUT=$(2) \
    SYNTH_THREADS=$(THREADS) \
    SYNTH_SOURCES="$(3)" \
    SYNTH_INCLUDES="$($(1)_INCLUDES)" \
    SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
    SYNTH_RESETS="$($(1)_RESETS)" \
    SYNTH_LIBERTY="$($(1)_LIBERTY)" \
    SYNTH_LEF="$($(1)_LEF)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
    SYNTH_SDC=constraints/$(1).sdc \
    SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
    SYNTH_CORE_PERIOD=$(CORE_PERIOD) \
    $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
    || { tail -20 $(2)/synth.log; exit 1; }

$(eval $(call equivalence_rules,dds_tile))
$(eval $(call equivalence_rules,bicske_dds))
$(eval $(call equivalence_rules,bicske_dds_512))

# OWN CHECKS
# The simulator as scripts/checks.mk calls it: check_simulation FILE_LIST TOP
# runs in four states from unknown registers, with the timing blocks of the
# cell models left out, and exits 1 on an error or a failed assertion.
check_simulation = $(POPPY) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(THREADS)

# check_simulation_known FILE_LIST TOP runs the same with every register starting at zero. The RTL
# has no scan chains, so a scan run, which opens every clock gate in shift, would otherwise load the
# tiles' unreset datapath registers from their unknown start and spread it to the outputs.
check_simulation_known = $(check_simulation) --x-initial 0

# check_timed_simulation FILE_LIST TOP SCOPE SDF REPORT runs the same with the
# timing blocks of the cell models on, the SDF annotated at SCOPE by its
# minimum values, and every timing check violation written to REPORT. The
# netlists carry no time unit and the cell models count in 10 ps, so every
# file is read at 1 ps to keep the SDF's resolution. Negative limits act,
# and a violation also sets its flop to X.
check_timed_simulation = $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) \
    --timescale-override 1ns/1ps +neg_tchk -tchk_xgen -sdf_port_wires \
    -sdf_mtm min -sdf $(3)=$(4) -tchk_report $(5)

# activity_simulation FILE_LIST TOP SAIF SCOPE runs a bench as
# check_simulation does and writes the toggle count and high time of every
# net under SCOPE to SAIF. The netlists carry no time unit, so they are read
# at the bench's 1 ns / 1 ps.
activity_simulation = $(POPPY) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(THREADS) \
    --timescale 1ns/1ps --activity $(3) --activity-scope $(4)

# timed_simulation_summary LOG REPORT SDF OPTIONS judges the annotation and
# the timing checks of such a run from the simulator's own log and report.
timed_simulation_summary = python3 -B $(ROOT)/tools/timed_summary.py --log $(1) --report $(2) --sdf $(3) $(4)

# CLOCK GATING AGAINST RELEASE 1.3
# The top of the tree is synthesized apart and proved twice: against the RTL
# of release 1.3, which its clock gates must not change, and against its own
# RTL. In the first proof each library clock gate stands for the enable that
# it replaces, and scan_en is held low, because in shift every gate is open
# and the gated registers load in every cycle (scan_mode with it, for the
# reset synchronizers). The gates are also open
# in reset, so the clock edge at which the synchronized reset ends reaches
# the gated flops. The reset ends after that edge, as the removal check
# times it, so the proof takes the edge as settled in reset (race hold).
TOP_GATING := $(BUILD)/gating
TOP_GATING_RELEASE := 76d0b72
TOP_GATING_LEVEL := bicske_dds
TOP_GATING_CONSTANTS := scan_en: 0, scan_mode: 0
# The crossing's busy flag and the merge's register write age, which came
# after release 1.3, are added to its RTL.
TOP_GATING_PATCH := formal/release13_handshake.patch

# top_gating_synthesis SOURCES OUT builds a netlist of the top as make synth
# does, without its key.
top_gating_synthesis = mkdir -p $(2) && cd $(ROOT) && TMPDIR=/tmp \
    SYNTH_TOP=$(TOP_GATING_LEVEL) \
    SYNTH_OUT=$(2) \
    SYNTH_THREADS=$(THREADS) \
    SYNTH_SOURCES="$(1)" \
    SYNTH_INCLUDES="$($(TOP_GATING_LEVEL)_INCLUDES)" \
    SYNTH_BLACKBOXES="$($(TOP_GATING_LEVEL)_BLACKBOXES)" \
    SYNTH_RESETS="$($(TOP_GATING_LEVEL)_RESETS)" \
    SYNTH_LIBERTY="$($(TOP_GATING_LEVEL)_LIBERTY)" \
    SYNTH_LEF="$($(TOP_GATING_LEVEL)_LEF)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
    SYNTH_SDC=constraints/$(TOP_GATING_LEVEL).sdc \
    SYNTH_SDC_HELPERS=$(SDC_HELPERS) \
    $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
    || { tail -20 $(2)/synth.log; echo "gating: synthesis in $(2) failed"; exit 1; }

# top_gating_proof FOLDER NETLIST SOURCES CONSTANTS CLOCK_GATES RACE proves the
# netlist against the sources and exits as the checker does.
top_gating_proof = mkdir -p $(1) && cd $(ROOT) && TMPDIR=/tmp \
    EQUIV_TOP=$(TOP_GATING_LEVEL) \
    EQUIV_DIR=$$(realpath $(1)) \
    EQUIV_NETLIST=$$(realpath -m $(2)) \
    EQUIV_SOURCES="$(3)" \
    EQUIV_INCLUDES="$($(TOP_GATING_LEVEL)_INCLUDES)" \
    EQUIV_BLACKBOXES="$($(TOP_GATING_LEVEL)_BLACKBOXES)" \
    EQUIV_LIBERTY="$($(TOP_GATING_LEVEL)_LIBERTY)" \
    EQUIV_CLOCKS="$($(TOP_GATING_LEVEL)_CLOCKS)" \
    EQUIV_CONSTANTS="$(4)" \
    EQUIV_CLOCK_GATES=$(5) \
    EQUIV_RACE=$(6) \
    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
    EQUIV_THREADS=$(THREADS) \
    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
    bash tools/equivalence.sh

top_gating_sources = $$(find $(1) -name '*.sv' | sort | tr '\n' ' ')

.PHONY: equivalence-gating equivalence-gating-faults top-gating-release-sources
top-gating-release-sources:
	@cd $(ROOT) && bash formal/sources.sh $(TOP_GATING_RELEASE) $(TOP_GATING)/release $(KIT_REF)
	@cd $(TOP_GATING)/release && patch -p1 --quiet --no-backup-if-mismatch < $(ROOT)/$(TOP_GATING_PATCH) \
	    || { echo "equivalence-gating: $(TOP_GATING_PATCH) did not apply"; exit 1; }

# Only exit 0 passes each proof; no answer (2) fails as a difference does.
equivalence-gating: top-gating-release-sources
	@rm -rf $(TOP_GATING)/tree && $(call top_gating_synthesis,$($(TOP_GATING_LEVEL)_RTL),$(TOP_GATING)/tree)
	@grep -h "FLOW-040" $(TOP_GATING)/tree/synth.log
	@start=$$(date +%s); \
	    ( $(call top_gating_proof,$(TOP_GATING)/tree/release,$(TOP_GATING)/tree/synth.v,$(call top_gating_sources,$(TOP_GATING)/release/rtl),$(TOP_GATING_CONSTANTS),as_enables,hold) ) \
	    || { echo "equivalence-gating: the tree's netlist against release $(TOP_GATING_RELEASE) FAIL"; exit 1; }; \
	    echo "equivalence-gating: the tree's netlist against release $(TOP_GATING_RELEASE) PASS in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	    ( $(call top_gating_proof,$(TOP_GATING)/tree/own,$(TOP_GATING)/tree/synth.v,$($(TOP_GATING_LEVEL)_RTL),scan_en: 0,,) ) \
	    || { echo "equivalence-gating: the tree's netlist against its RTL FAIL"; exit 1; }; \
	    echo "equivalence-gating: the tree's netlist against its RTL PASS in $$(( $$(date +%s) - start )) s"

# FAULTS
# Each copy of the tree's RTL has one clock gate whose enable misses a load
# condition. Its netlist must differ from release 1.3 (exit 1); an edit that
# did not apply, a failed build or no answer stops the target.
TOP_GATING_FAULTS := segment_takeover prdata_wait_error

top_gating_fault_file_segment_takeover := rtl/top/ramp_player.sv
top_gating_fault_edit_segment_takeover := s/\.enable      (run_return || takeover || in_reset),/.enable      (run_return || in_reset),/

top_gating_fault_file_prdata_wait_error := rtl/top/apb_regs.sv
top_gating_fault_edit_prdata_wait_error := s/respond_load = core_state_known \&\& core_in_reset;/respond_load = 1'b0;/

define top_gating_fault
.PHONY: equivalence-gating-fault-$(1)
equivalence-gating-fault-$(1): top-gating-release-sources
	@rm -rf $(TOP_GATING)/faults/$(1) && mkdir -p $(TOP_GATING)/faults/$(1)
	@cd $(ROOT) && cp -r rtl $(TOP_GATING)/faults/$(1)/rtl
	@cd $(TOP_GATING)/faults/$(1) && sed -i "$(top_gating_fault_edit_$(1))" $(top_gating_fault_file_$(1)) \
	    && ! cmp -s $(ROOT)/$(top_gating_fault_file_$(1)) $(top_gating_fault_file_$(1)) \
	    || { echo "equivalence-gating-faults: the edit of $(1) did not apply"; exit 1; }
	@$$(call top_gating_synthesis,$$(addprefix $(TOP_GATING)/faults/$(1)/,$$(subst $(ROOT)/,,$$($(TOP_GATING_LEVEL)_RTL))),$(TOP_GATING)/faults/$(1)/synth)
	@start=$$$$(date +%s); status=0; \
	    ( $$(call top_gating_proof,$(TOP_GATING)/faults/$(1)/proof,$(TOP_GATING)/faults/$(1)/synth/synth.v,$$(call top_gating_sources,$(TOP_GATING)/release/rtl),$$(TOP_GATING_CONSTANTS),as_enables,hold) ) || status=$$$$?; \
	    case $$$$status in \
	        1) echo "equivalence-gating-faults: $(1) differs from release $(TOP_GATING_RELEASE) as it must, in $$$$(( $$$$(date +%s) - start )) s";; \
	        0) echo "equivalence-gating-faults: $(1) passed the proof"; exit 1;; \
	        *) echo "equivalence-gating-faults: $(1) ended with exit $$$$status, not with a difference"; exit 1;; \
	    esac

equivalence-gating-faults: equivalence-gating-fault-$(1)
endef

$(foreach fault,$(TOP_GATING_FAULTS),$(eval $(call top_gating_fault,$(fault))))

# BASE TOP AGAINST RELEASE 2.0
# The tree's base top, synthesized as make synth builds it, is proved equal
# to release 2.0's, synthesized from the release commit's RTL and file list
# with the same script, constraints and settings. Registers are paired by
# name and compared from the first frame. The SRAM macros lie one generate
# block deeper in the tree (g_memory) and are compared at their pins. Only
# exit 0 passes; a difference (1) or no answer (2) fails.
# The proof applies to release 2.1's RTL only: from release 2.2 the
# self-test and its registers change the base top, so continuous
# integration no longer runs it.
RELEASE_EQUIV := $(BUILD)/release-2.0
RELEASE_EQUIV_COMMIT := 71d5a14
RELEASE_EQUIV_LEVEL := bicske_dds

# release_equiv_proof FOLDER NETLIST proves NETLIST against the release's
# netlist in FOLDER and exits as the checker does.
release_equiv_proof = cd $(ROOT) && mkdir -p $(1) && TMPDIR=/tmp \
    EQUIV_TOP=$(RELEASE_EQUIV_LEVEL) \
    EQUIV_DIR=$$(realpath $(1)) \
    EQUIV_GOLDEN=$$(realpath -m $(RELEASE_EQUIV)/release/synth/synth.v) \
    EQUIV_CANDIDATE=$$(realpath -m $(2)) \
    EQUIV_BOX_SOURCES="$$(cat $(RELEASE_EQUIV)/release/files.txt)" \
    EQUIV_BLACKBOXES="$($(RELEASE_EQUIV_LEVEL)_BLACKBOXES)" \
    EQUIV_LIBERTY="$($(RELEASE_EQUIV_LEVEL)_LIBERTY)" \
    EQUIV_CLOCKS="$($(RELEASE_EQUIV_LEVEL)_CLOCKS)" \
    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
    EQUIV_THREADS=$(THREADS) \
    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
    bash tools/netlist_equivalence.sh

.PHONY: release-2.0-netlist equivalence-release-2.0 equivalence-release-2.0-fault
release-2.0-netlist:
	@cd $(ROOT) && git rev-parse --verify --quiet "$(RELEASE_EQUIV_COMMIT)^{commit}" > /dev/null \
	    || { echo "equivalence-release-2.0: commit $(RELEASE_EQUIV_COMMIT) is not in this repository"; exit 1; }
	@rm -rf $(RELEASE_EQUIV)/release && mkdir -p $(RELEASE_EQUIV)/release
	@cd $(ROOT) && git archive -o $(RELEASE_EQUIV)/release/sources.tar $(RELEASE_EQUIV_COMMIT) rtl designs/$(RELEASE_EQUIV_LEVEL).json \
	    && tar -x -C $(RELEASE_EQUIV)/release -f $(RELEASE_EQUIV)/release/sources.tar \
	    || { echo "equivalence-release-2.0: no RTL and design description in $(RELEASE_EQUIV_COMMIT)"; exit 1; }
	@cd $(RELEASE_EQUIV)/release && python3 -c 'import glob, json, os, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(os.path.abspath(f) for p in d["files"] for f in sorted(glob.glob(p))))' designs/$(RELEASE_EQUIV_LEVEL).json \
	    > files.txt && test -s files.txt \
	    || { echo "equivalence-release-2.0: the release's design description lists no RTL"; exit 1; }
	@$(call synthesis_job,$(RELEASE_EQUIV_LEVEL),$(RELEASE_EQUIV)/release/synth,$$(cat $(RELEASE_EQUIV)/release/files.txt))

equivalence-release-2.0: release-2.0-netlist $(BUILD)/$(RELEASE_EQUIV_LEVEL)/synth/synth.v
	@start=$$(date +%s); \
	( $(call release_equiv_proof,$(RELEASE_EQUIV)/proof,$(BUILD)/$(RELEASE_EQUIV_LEVEL)/synth/synth.v) ) \
	    || { echo "equivalence-release-2.0: the tree's $(RELEASE_EQUIV_LEVEL) against release $(RELEASE_EQUIV_COMMIT) FAIL"; exit 1; }; \
	echo "equivalence-release-2.0: the tree's $(RELEASE_EQUIV_LEVEL) against release $(RELEASE_EQUIV_COMMIT) PASS in $$(( $$(date +%s) - start )) s"

# FAULT
# A copy of the tree's RTL carries one planted difference, by default the
# reset value of DAC_ENABLE bit 0, and is synthesized in the same way. Its
# netlist must differ from the release's (exit 1); an edit that did not
# apply, a failed build, a pass or no answer stops the target.
RELEASE_EQUIV_FAULT_FILE ?= rtl/top/core_regs.sv
RELEASE_EQUIV_FAULT_EDIT ?= s/dac_enable <= 4'hF;/dac_enable <= 4'hE;/

equivalence-release-2.0-fault: release-2.0-netlist
	@rm -rf $(RELEASE_EQUIV)/fault && mkdir -p $(RELEASE_EQUIV)/fault
	@cd $(ROOT) && cp -r rtl $(RELEASE_EQUIV)/fault/rtl
	@cd $(RELEASE_EQUIV)/fault && sed -i "$(RELEASE_EQUIV_FAULT_EDIT)" $(RELEASE_EQUIV_FAULT_FILE) \
	    && ! cmp -s $(ROOT)/$(RELEASE_EQUIV_FAULT_FILE) $(RELEASE_EQUIV_FAULT_FILE) \
	    || { echo "equivalence-release-2.0-fault: the edit of $(RELEASE_EQUIV_FAULT_FILE) did not apply"; exit 1; }
	@$(call synthesis_job,$(RELEASE_EQUIV_LEVEL),$(RELEASE_EQUIV)/fault/synth,$(addprefix $(RELEASE_EQUIV)/fault/,$(subst $(ROOT)/,,$($(RELEASE_EQUIV_LEVEL)_RTL))))
	@start=$$(date +%s); status=0; \
	( $(call release_equiv_proof,$(RELEASE_EQUIV)/fault/proof,$(RELEASE_EQUIV)/fault/synth/synth.v) ) || status=$$?; \
	case $$status in \
	    1) echo "equivalence-release-2.0-fault: the planted difference is found against release $(RELEASE_EQUIV_COMMIT) as it must, in $$(( $$(date +%s) - start )) s";; \
	    0) echo "equivalence-release-2.0-fault: the planted difference passed the proof"; exit 1;; \
	    *) echo "equivalence-release-2.0-fault: ended with exit $$status, not with a difference"; exit 1;; \
	esac
