# PROOFS ON THE RELEASE 1.1 RTL
# The sources are taken from the release commit, not from the tree, so the
# proofs still judge that RTL once the registers they show idle are gone.
FORMAL := $(BUILD)/formal
FORMAL_COMMIT := a2de6ef
FORMAL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FORMAL_MEMORY := RM_IHPSG13_1P_256x64_c2_bm_bist
FORMAL_PROOFS := skid_buffer sine_lane

formal_library = $(1)/kit/cells.v,$(FORMAL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v,$(FORMAL_KIT)/sg13g2_sram/verilog/$(FORMAL_MEMORY).v,$(FORMAL_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# formal_run FOLDER PROOF LOG runs one proof on the sources in FOLDER.
formal_run = cd $(ROOT) && FORMAL_SOURCES="$$(find $(1)/rtl -name '*.sv' | sort | tr '\n' ' ')" \
    FORMAL_LIBRARY=$(call formal_library,$(1)) \
    timeout 600 yosys -q -l $(3) -c formal/$(2).tcl

.PHONY: formal formal-faults
formal:
	@cd $(ROOT) && bash formal/sources.sh $(FORMAL_COMMIT) $(FORMAL)/release $(FORMAL_KIT)
	@for proof in $(FORMAL_PROOFS); do \
	    start=$$(date +%s%N); \
	    ( $(call formal_run,$(FORMAL)/release,$$proof,$(FORMAL)/$$proof.log) ) \
	        || { grep -h "ERROR" $(FORMAL)/$$proof.log | head -5; echo "formal: $$proof FAIL"; exit 1; }; \
	    grep -q "Induction step proven: SUCCESS" $(FORMAL)/$$proof.log \
	        || { echo "formal: $$proof ended without a proof"; exit 1; }; \
	    echo "formal: $$proof PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done

# FAULTS
# Each copy of the release RTL carries one fault, and its proof must end in a
# counterexample. A copy whose edit did not apply stops the target.
FORMAL_FAULTS := stalled_link unread_taken wide_slope

fault_proof_stalled_link := skid_buffer
fault_file_stalled_link := rtl/top/chain_merge.sv
fault_edit_stalled_link := s/assign link_taken = link_valid;/assign link_taken = link_valid \&\& !segment_valid;/

fault_proof_unread_taken := skid_buffer
fault_file_unread_taken := rtl/top/bicske_dds.sv
fault_edit_unread_taken := s/\.message_taken (message_taken)/.message_taken (1'b0)/

fault_proof_wide_slope := sine_lane
fault_file_wide_slope := rtl/tile/sine_table.sv
fault_edit_wide_slope := /256: begin/,/endcase/s/8'd0: entry = {16'd201, 15'd6434};/8'd0: entry = {16'd201, 15'd8434};/

define formal_fault
.PHONY: formal-fault-$(1)
formal-fault-$(1):
	@cd $(ROOT) && bash formal/sources.sh $(FORMAL_COMMIT) $(FORMAL)/faults/$(1) $(FORMAL_KIT)
	@cd $(FORMAL)/faults/$(1) && cp $(fault_file_$(1)) original.sv && sed -i "$(fault_edit_$(1))" $(fault_file_$(1)) \
	    && ! cmp -s original.sv $(fault_file_$(1)) && rm original.sv \
	    || { echo "formal-faults: the edit of $(1) did not apply"; exit 1; }
	@if ( $$(call formal_run,$(FORMAL)/faults/$(1),$(fault_proof_$(1)),$(FORMAL)/faults/$(1).log) ); then \
	    echo "formal-faults: $(1) passed $(fault_proof_$(1))"; exit 1; \
	fi
	@grep -q "Called with -verify and proof did fail" $(FORMAL)/faults/$(1).log \
	    || { tail -5 $(FORMAL)/faults/$(1).log; echo "formal-faults: $(1) stopped without a counterexample"; exit 1; }
	@echo "formal-faults: $(1) fails $(fault_proof_$(1)) as it must"

formal-faults: formal-fault-$(1)
endef

$(foreach fault,$(FORMAL_FAULTS),$(eval $(call formal_fault,$(fault))))

# The proofs and their faults run with the project's checks at sign-off.
OWN_CHECKS += formal formal-faults

# GATED TILE AGAINST RELEASE 1.3
# The synthesized tile of the tree, with its clock gates, is proved equal to
# the RTL of release 1.3, in which the same registers hold through selects.
# scan_en is held low, because in shift every gate stays open, and scan_mode
# with it.
GATING := $(FORMAL)/gating
GATING_COMMIT := 76d0b72
GATING_HELD_LOW := scan_en scan_mode

# The tile's sources in a folder, listed by the shell when the line runs.
gating_sources = $$(find $(1)/rtl/common $(1)/rtl/tile -name '*.sv' | sort | tr '\n' ' ')

# The gates of registers with a reset are open while it is asserted. The
# reset's release is timed (recovery at the flops, setup at the gates'
# enable pins, from the synchronized core reset of the top), so it never
# falls on an edge, and the proof takes an edge at which the clear ends as
# still cleared.
GATING_RACE := hold

# gating_proof NETLIST FOLDER exits 0 for equal, 1 for a difference, 2 for no answer.
gating_proof = $(call equivalence_job,dds_tile,$(2),$(1),$(call gating_sources,$(GATING)/release),$(GATING_HELD_LOW),$(GATING_RACE))

.PHONY: formal-gating-release formal-gating formal-gating-faults
# The lane of release 1.3 clips the rounded magnitude, which the tree's lane
# at 256 entries does not. The reference takes the clip's conditions as the
# 0 that make formal-unreachable proves them to be.
formal-gating-release:
	@cd $(ROOT) && bash formal/sources.sh $(GATING_COMMIT) $(GATING)/release $(FORMAL_KIT)
	@cd $(ROOT) && bash formal/lane_invariant.sh $(GATING)/release/rtl/tile/sine_lane.sv

formal-gating: formal-gating-release $(BUILD)/dds_tile/synth/synth.v
	@start=$$(date +%s); \
	( $(call gating_proof,$(BUILD)/dds_tile/synth/synth.v,$(GATING)/proof) ) \
	    || { echo "formal-gating: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "formal-gating: PASS in $$(( $$(date +%s) - start )) s"

# FAULTS OF THE GATING PROOF
# Each copy of the tree's tile RTL carries one fault in a gate's enable, is
# synthesized as the tile is, and must be found different from release 1.3.
# No answer fails the target as a pass does.
GATING_FAULTS := restart_unclocked head_shift_unclocked multiplier_shift_unclocked

gating_fault_file_restart_unclocked := rtl/tile/update_ctrl.sv
gating_fault_edit_restart_unclocked := s/assign pending_fire_time_enable = realign || replace || realign_restart;/assign pending_fire_time_enable = realign || replace;/

gating_fault_file_head_shift_unclocked := rtl/tile/ramp_queue.sv
gating_fault_edit_head_shift_unclocked := s/assign head_enable = write_head_arrival || head_due;/assign head_enable = write_head_arrival;/

gating_fault_file_multiplier_shift_unclocked := rtl/tile/realign.sv
gating_fault_edit_multiplier_shift_unclocked := /u_multiplier_gate/,/);/s/\.enable      (product_enable)/.enable      (preparing)/

define gating_fault
.PHONY: formal-gating-fault-$(1)
formal-gating-fault-$(1): formal-gating-release
	@rm -rf $(GATING)/faults/$(1) && mkdir -p $(GATING)/faults/$(1)/rtl
	@cd $(ROOT) && cp -r rtl/common rtl/tile $(GATING)/faults/$(1)/rtl/
	@cd $(GATING)/faults/$(1) && cp $(gating_fault_file_$(1)) original.sv && sed -i "$(gating_fault_edit_$(1))" $(gating_fault_file_$(1)) \
	    && ! cmp -s original.sv $(gating_fault_file_$(1)) && rm original.sv \
	    || { echo "formal-gating-faults: the edit of $(1) did not apply"; exit 1; }
	@$$(call synthesis_job,dds_tile,$(GATING)/faults/$(1)/synth,$$(call gating_sources,$(GATING)/faults/$(1)))
	@start=$$$$(date +%s); status=0; \
	( $$(call gating_proof,$(GATING)/faults/$(1)/synth/synth.v,$(GATING)/faults/$(1)/proof) ) || status=$$$$?; \
	case $$$$status in \
	    1) echo "formal-gating-faults: $(1) differs from release 1.3 as it must, in $$$$(( $$$$(date +%s) - start )) s" ;; \
	    0) echo "formal-gating-faults: $(1) passed the proof"; exit 1 ;; \
	    *) echo "formal-gating-faults: $(1) ended without a difference (status $$$$status)"; exit 1 ;; \
	esac

formal-gating-faults: formal-gating-fault-$(1)
endef

$(foreach fault,$(GATING_FAULTS),$(eval $(call gating_fault,$(fault))))

OWN_CHECKS += formal-gating formal-gating-faults

# The top's proof against release 1.3 (make equivalence-gating) and the
# base top's proof against release 2.0 (make equivalence-release-2.0), both
# in tools/tools.mk, held up to release 2.1. The self-test of release 2.2
# changes the top's registers and function, so they no longer run with the
# checks; the targets stay for the earlier releases' RTL.

# PROOFS ON THE TREE
# Logic that no input reaches. The saturation proof shows that the rounded
# magnitude of either lane never passes 32767 at 256 entries, for any phase
# and amplitude. The equivalence proof shows that the tree's lane, built
# without the clip, gives the samples of the release 1.4 lane once the clip's
# conditions are taken as that 0.
UNREACHABLE := $(FORMAL)/unreachable
UNREACHABLE_REFERENCE := ac6a91f
UNREACHABLE_PROOFS := lane_saturation lane_equivalence

unreachable_passed_lane_saturation := Induction step proven: SUCCESS
unreachable_passed_lane_equivalence := Equivalence successfully proven
unreachable_failed_lane_saturation := Called with -verify and proof did fail
unreachable_failed_lane_equivalence := ERROR: Found [0-9]* unproven

# unreachable_run FOLDER PROOF LOG runs one proof on the sources in FOLDER.
unreachable_run = cd $(ROOT) && FORMAL_SOURCES="$$(find $(1)/rtl -name '*.sv' | sort | tr '\n' ' ')" \
    FORMAL_REFERENCE=$(1)/reference/sine_lane_reference.sv \
    FORMAL_LIBRARY=$(call formal_library,$(1)) \
    timeout 900 yosys -q -l $(3) -c formal/$(2).tcl

.PHONY: formal-unreachable formal-unreachable-faults
formal-unreachable:
	@cd $(ROOT) && bash formal/tree_sources.sh $(UNREACHABLE)/tree $(FORMAL_KIT) $(UNREACHABLE_REFERENCE)
	@for proof in $(UNREACHABLE_PROOFS); do \
	    start=$$(date +%s%N); \
	    ( $(call unreachable_run,$(UNREACHABLE)/tree,$$proof,$(UNREACHABLE)/$$proof.log) ) \
	        || { grep -h "ERROR" $(UNREACHABLE)/$$proof.log | head -5; echo "formal-unreachable: $$proof FAIL"; exit 1; }; \
	    case $$proof in \
	        lane_saturation) passed="$(unreachable_passed_lane_saturation)" ;; \
	        lane_equivalence) passed="$(unreachable_passed_lane_equivalence)" ;; \
	        *) echo "formal-unreachable: $$proof has no verdict line"; exit 1 ;; \
	    esac; \
	    grep -q "$$passed" $(UNREACHABLE)/$$proof.log \
	        || { echo "formal-unreachable: $$proof ended without a proof"; exit 1; }; \
	    echo "formal-unreachable: $$proof PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done

# FAULTS
# Each copy of the tree carries one fault, and its proof must fail. The
# table's last slope raised from 20 to 200 lets the corrected magnitude pass
# 65535 and the rounded one 32767. A sign stage that takes the complement
# for the negation is one LSB off on every negative sample.
UNREACHABLE_FAULTS := table_peak sign_slip

unreachable_fault_proof_table_peak := lane_saturation
unreachable_fault_file_table_peak := rtl/tile/sine_table.sv
unreachable_fault_edit_table_peak := /256: begin/,/endcase/s/8'd255: entry = {16'd65535, 15'd20};/8'd255: entry = {16'd65535, 15'd200};/

unreachable_fault_proof_sign_slip := lane_equivalence
unreachable_fault_file_sign_slip := rtl/tile/sine_lane.sv
unreachable_fault_edit_sign_slip := s/assign signed_sample = rounded_negative ? -rounded : rounded;/assign signed_sample = rounded_negative ? ~rounded : rounded;/

define unreachable_fault
.PHONY: formal-unreachable-fault-$(1)
formal-unreachable-fault-$(1):
	@cd $(ROOT) && bash formal/tree_sources.sh $(UNREACHABLE)/faults/$(1) $(FORMAL_KIT) $(UNREACHABLE_REFERENCE)
	@cd $(UNREACHABLE)/faults/$(1) && cp $(unreachable_fault_file_$(1)) original.sv \
	    && sed -i "$(unreachable_fault_edit_$(1))" $(unreachable_fault_file_$(1)) \
	    && ! cmp -s original.sv $(unreachable_fault_file_$(1)) && rm original.sv \
	    || { echo "formal-unreachable-faults: the edit of $(1) did not apply"; exit 1; }
	@start=$$$$(date +%s%N); \
	if ( $$(call unreachable_run,$(UNREACHABLE)/faults/$(1),$(unreachable_fault_proof_$(1)),$(UNREACHABLE)/faults/$(1).log) ); then \
	    echo "formal-unreachable-faults: $(1) passed $(unreachable_fault_proof_$(1))"; exit 1; \
	fi; \
	grep -q "$(unreachable_failed_$(unreachable_fault_proof_$(1)))" $(UNREACHABLE)/faults/$(1).log \
	    || { tail -5 $(UNREACHABLE)/faults/$(1).log; echo "formal-unreachable-faults: $(1) stopped without a failed proof"; exit 1; }; \
	echo "formal-unreachable-faults: $(1) fails $(unreachable_fault_proof_$(1)) as it must, in $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms"

formal-unreachable-faults: formal-unreachable-fault-$(1)
endef

$(foreach fault,$(UNREACHABLE_FAULTS),$(eval $(call unreachable_fault,$(fault))))

OWN_CHECKS += formal-unreachable formal-unreachable-faults

# MUTANTS OF THE TOP THAT CHANGE NO OUTPUT
# Each unit is proved against a copy of itself that carries the mutant, from
# reset, on the tree's RTL. Two proofs give the rules that the register
# file's proof takes for its inputs: the players never read in two cycles in
# a row, and the crossing keeps the held values while the core can use them.
# Each mutant is named by its unit, register and change. Sign-off's draw
# numbers move with the RTL; on the self-test's RTL (80158d8) they are:
#
#   player3_return_slot_unreset    ramp_player (u_player3): return_slot loses
#                                  its reset; draw all, 27 (25 at 9183c07)
#   player0_run_send_time_unreset  ramp_player (u_player0): run_send_time
#                                  loses its reset; not drawn (all, 29 at
#                                  b74b263)
#   sram_load_outside_idle         core_regs: idle_request inverted in
#                                  sram_load; draw control, 90
#   busy_cleared_in_wait           core_regs: busy no longer held in
#                                  STATE_WAIT, so it falls while a read waits
#                                  for its data; draw all, 29 (27 at 9183c07)
#
# bicske_dds_512's draw (signoff/bicske_dds_512.toml) has the two register
# file mutants in its own core_regs, with 9-bit addresses and the two-cycle
# read, and the run_send_time mutant in its own player:
#
#   d512_busy_cleared_in_wait      as busy_cleared_in_wait; draw all, 13
#                                  (10 at 65d6d6b)
#   d512_sram_load_outside_idle    as sram_load_outside_idle; draw control, 90
#   d512_player0_run_send_time_unreset
#                                  as player0_run_send_time_unreset; draw
#                                  all, 15 (12 at 65d6d6b)
#
# The two player mutants are edits of the design as read, the register
# file's edits of a renamed copy of core_regs. busy_cleared_in_wait changes
# the register file's busy flag, which only the APB side reads, so it has
# two proofs: the register file's other outputs are equal, and an APB side
# that takes the mutant's busy flag keeps every output of the original's.
MUTANTS := $(FORMAL)/mutants
MUTANT_PROOFS := player_reads crossing_hold crossing_hold_156 crossing_hold_wide player3_return_slot_unreset \
    player0_run_send_time_unreset sram_load_outside_idle busy_cleared_in_wait_core busy_cleared_in_wait \
    d512_player0_run_send_time_unreset crossing_hold_d512 d512_sram_load_outside_idle d512_busy_cleared_in_wait_core \
    d512_busy_cleared_in_wait

# Outside a core reset the held values change only after the request has
# been low for 6 core cycles. The crossing proves it for register writes
# that wait any number of cycles in the merge (a limit of 0), and the
# register file's proof needs 5. The crossing's clocks keep 2 to 3 clk edges
# between two pclk edges unless a proof sets its own ratio.
MUTANT_QUIET_CYCLES := 6
MUTANT_TAKEN_CYCLES := 0
MUTANT_DEFAULTS := MUTANT_QUIET_CYCLES=$(MUTANT_QUIET_CYCLES) MUTANT_TAKEN_CYCLES=$(MUTANT_TAKEN_CYCLES) \
    MUTANT_CLK_EDGES_MIN=2 MUTANT_CLK_EDGES_MAX=3 MUTANT_REGISTER_CHECKS=1 MUTANT_BUSY_COMPARED=1 MUTANT_CHANNEL=0 \
    MUTANT_LOST_RESETS= MUTANT_REWIRED= MUTANT_ADDRESS_BITS=8 MUTANT_READ_CYCLES=1 MUTANT_BUSY_RULE=0 \
    MUTANT_HOST_WAIT_RULE=1

# CLOCK RATIOS OF THE CROSSING
# 6.4 ns against 20 ns gives 3 to 4 clk edges between two pclk edges. From 2
# to 4 the crossing holds, which takes in both grades. One edge fewer or
# more, or no bound, and it fails (faults ratio_* below).
CROSSING_RATIO_156 := MUTANT_CLK_EDGES_MIN=3 MUTANT_CLK_EDGES_MAX=4
CROSSING_RATIO_WIDE := MUTANT_CLK_EDGES_MIN=2 MUTANT_CLK_EDGES_MAX=4

mutant_kind_player_reads := player_reads
mutant_kind_crossing_hold := crossing_hold

mutant_kind_crossing_hold_156 := crossing_hold
mutant_env_crossing_hold_156 := $(CROSSING_RATIO_156)

mutant_kind_crossing_hold_wide := crossing_hold
mutant_env_crossing_hold_wide := $(CROSSING_RATIO_WIDE)

mutant_kind_player3_return_slot_unreset := player_mutant
mutant_env_player3_return_slot_unreset := MUTANT_CHANNEL=3 MUTANT_LOST_RESETS=return_slot

mutant_kind_player0_run_send_time_unreset := player_mutant
mutant_env_player0_run_send_time_unreset := MUTANT_CHANNEL=0 MUTANT_LOST_RESETS=run_send_time

# The same mutant in bicske_dds_512's player, with 9-bit addresses and the
# two-cycle read; its sign-off draw (signoff/bicske_dds_512.toml) numbers it 12
mutant_kind_d512_player0_run_send_time_unreset := player_mutant
mutant_env_d512_player0_run_send_time_unreset := MUTANT_CHANNEL=0 MUTANT_LOST_RESETS=run_send_time \
    MUTANT_ADDRESS_BITS=9 MUTANT_READ_CYCLES=2

mutant_kind_sram_load_outside_idle := register_file_mutant
mutant_file_sram_load_outside_idle := rtl/top/core_regs.sv
mutant_copy_sram_load_outside_idle := rtl/top/core_regs_mutant.sv
mutant_edit_sram_load_outside_idle := s/assign sram_load = idle_request \&\& sram_access;/assign sram_load = !idle_request \&\& sram_access;/

# The crossing proof of busy_cleared_in_wait takes 2 to 4 clk edges per pclk
# period, both grades together.
BUSY_MUTANT_FILE := rtl/top/core_regs.sv
BUSY_MUTANT_COPY := rtl/top/core_regs_mutant.sv
BUSY_MUTANT_EDIT := s/        STATE_WAIT: begin/&\n          busy <= 1'b0;/

mutant_kind_busy_cleared_in_wait_core := register_file_mutant
mutant_file_busy_cleared_in_wait_core := $(BUSY_MUTANT_FILE)
mutant_copy_busy_cleared_in_wait_core := $(BUSY_MUTANT_COPY)
mutant_edit_busy_cleared_in_wait_core := $(BUSY_MUTANT_EDIT)
mutant_env_busy_cleared_in_wait_core := MUTANT_BUSY_COMPARED=0

mutant_kind_busy_cleared_in_wait := crossing_mutant
mutant_file_busy_cleared_in_wait := $(BUSY_MUTANT_FILE)
mutant_copy_busy_cleared_in_wait := $(BUSY_MUTANT_COPY)
mutant_edit_busy_cleared_in_wait := $(BUSY_MUTANT_EDIT)
mutant_env_busy_cleared_in_wait := $(CROSSING_RATIO_WIDE)

# THE DERIVATIVE'S REGISTER FILE
# An SRAM access of bicske_dds_512 can outlast the 6 quiet cycles, because
# it may wait two cycles for a player read and its gap and a read waits two
# more for its data. crossing_hold_d512 proves on the derivative's crossing,
# at 2 to 4 clk edges per pclk period, the quiet rule and a second one. The
# held values keep at every clk edge at which the core's busy flag is high,
# from the edge after the take-up to the edge at which the flag falls with
# the acknowledge. d512_sram_load_outside_idle takes both rules. Instead of
# the players' rule, the crossing proof of d512_busy_cleared_in_wait takes
# the bound of make formal-two-cycle-read that an SRAM access of the
# register file waits at most two cycles.
D512 := MUTANT_ADDRESS_BITS=9 MUTANT_READ_CYCLES=2

mutant_kind_crossing_hold_d512 := crossing_hold
mutant_env_crossing_hold_d512 := $(D512) MUTANT_BUSY_RULE=1 $(CROSSING_RATIO_WIDE)

mutant_kind_d512_sram_load_outside_idle := register_file_mutant
mutant_file_d512_sram_load_outside_idle := $(mutant_file_sram_load_outside_idle)
mutant_copy_d512_sram_load_outside_idle := $(mutant_copy_sram_load_outside_idle)
mutant_edit_d512_sram_load_outside_idle := $(mutant_edit_sram_load_outside_idle)
mutant_env_d512_sram_load_outside_idle := $(D512) MUTANT_BUSY_RULE=1

mutant_kind_d512_busy_cleared_in_wait_core := register_file_mutant
mutant_file_d512_busy_cleared_in_wait_core := $(BUSY_MUTANT_FILE)
mutant_copy_d512_busy_cleared_in_wait_core := $(BUSY_MUTANT_COPY)
mutant_edit_d512_busy_cleared_in_wait_core := $(BUSY_MUTANT_EDIT)
mutant_env_d512_busy_cleared_in_wait_core := $(D512) MUTANT_BUSY_COMPARED=0

mutant_kind_d512_busy_cleared_in_wait := crossing_mutant
mutant_file_d512_busy_cleared_in_wait := $(BUSY_MUTANT_FILE)
mutant_copy_d512_busy_cleared_in_wait := $(BUSY_MUTANT_COPY)
mutant_edit_d512_busy_cleared_in_wait := $(BUSY_MUTANT_EDIT)
mutant_env_d512_busy_cleared_in_wait := $(D512) $(CROSSING_RATIO_WIDE)

# mutant_run NAME KIND TASK ENVIRONMENT runs one proof on the sources in
# MUTANTS/NAME and exits as the prover does: 0 for a proof, 2 for a
# counterexample, anything else for no answer.
# A fault on an earlier commit brings its own proofs, in PROOFS.
mutant_run = cd $(or $(5),$(ROOT)/formal) && env $(MUTANT_DEFAULTS) MUTANT_RTL=$(MUTANTS)/$(1)/rtl \
    MUTANT_PROOFS=$(or $(5),$(ROOT)/formal) $(4) \
    timeout 1500 sby -f -j 1 -d $(MUTANTS)/$(1)/$(3) $(2).sby $(3) > $(MUTANTS)/$(1).log 2>&1

.PHONY: formal-mutants formal-mutants-faults

define mutant_proof
.PHONY: formal-mutant-$(1)
formal-mutant-$(1):
	@cd $(ROOT) && bash formal/mutant_sources.sh $(MUTANTS)/$(1) "$(mutant_file_$(1))" "$(mutant_copy_$(1))" \
	    "$(mutant_edit_$(1))"
	@start=$$$$(date +%s%N); status=0; \
	( $$(call mutant_run,$(1),$(mutant_kind_$(1)),proof,$(mutant_env_$(1))) ) || status=$$$$?; \
	grep -h "DONE\|failed assertion" $(MUTANTS)/$(1).log | tail -3; \
	if [ $$$$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(MUTANTS)/$(1).log; then \
	    echo "formal-mutants: $(1) FAIL (status $$$$status)"; exit 1; \
	fi; \
	echo "formal-mutants: $(1) PASS in $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms"

formal-mutants: formal-mutant-$(1)
endef

$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof,$(proof))))

# The crossing proof of busy_cleared_in_wait takes the register file's other
# outputs as equal, which its first proof shows. The derivative's register
# file proof takes the rules of its crossing proof.
formal-mutant-busy_cleared_in_wait: formal-mutant-busy_cleared_in_wait_core
formal-mutant-d512_busy_cleared_in_wait: formal-mutant-d512_busy_cleared_in_wait_core
formal-mutant-d512_sram_load_outside_idle: formal-mutant-crossing_hold_d512

# FAULTS
# Each fault must end in a counterexample at the assertion named by its
# pattern, so that it shows the proof reaching what it guards: a port of the
# unit for a mutant, the rule for the rule's proofs. The player faults keep
# their mutant and add a change that reaches a port, d512_unreset_run_active
# in bicske_dds_512's player. state_only_load, a
# sibling of sram_load_outside_idle, inverts only the state half of
# idle_request, so the access registers load only outside IDLE and keep the
# previous access's values, and sram_load_outside_idle itself fails with a
# held rule of 4 cycles, one short of what it needs. The crossing fails when
# the held values load on the select alone, and when the APB side no longer
# waits for the core's busy flag. Release 1.5's RTL and proofs fail it too
# once a register write may wait 7 cycles in the merge, one more than the
# bound on which its proof rested. The crossing's faults fail it again at
# the clock ratios of the other proofs, release 1.5's proof taking the
# ratio from a patch. At 3 to 4 clk edges per pclk period release 1.5 keeps
# its held values for any wait, so slow_register_write has no run there.
# The tree's crossing fails with one clk edge too few or too many between
# two pclk edges, and on unrelated clocks. busy_cleared_in_wait fails the
# register file's proof once its busy flag is compared, and the crossing's
# on unrelated clocks, where the APB side can leave presetn and its warm-up
# while a read is still under way. Its sibling busy_cleared_in_chain lets
# the flag fall while a register write waits in the merge, as long as the
# merge likes, and fails the crossing's proof at 2 to 4 edges.
# In bicske_dds_512, d512_quiet_only is its sram_load_outside_idle on the
# quiet rule alone, and d512_held_while_busy an APB side that reloads the
# held values while it waits for the core's busy flag, which only the busy
# rule sees. d512_busy_compared and d512_busy_free_clocks are the base's
# faults of busy_cleared_in_wait, and d512_host_wait_free lets an SRAM
# access wait for the players as long as they like, so that the mutant's
# APB side, already out of presetn, sees the flag fall early.
MUTANT_FAULTS := reads_back_to_back held_on_select slow_register_write old_handshake wrong_return_slot \
    unreset_run_active state_only_load short_quiet held_on_select_156 old_handshake_156 held_on_select_wide \
    slow_register_write_wide old_handshake_wide ratio_one_edge ratio_five_edges ratio_free busy_compared \
    busy_cleared_free_clocks busy_cleared_in_chain d512_unreset_run_active d512_quiet_only d512_held_while_busy \
    d512_busy_compared d512_busy_free_clocks d512_host_wait_free

mutant_fault_kind_reads_back_to_back := player_reads
mutant_fault_file_reads_back_to_back := rtl/top/ramp_player.sv
mutant_fault_edit_reads_back_to_back := s/assign read_busy = read_valid || flight_valid || landing_valid || return_valid;/assign read_busy = flight_valid || landing_valid || return_valid;/
mutant_fault_expect_reads_back_to_back := reads_apart

mutant_fault_kind_held_on_select := crossing_hold
mutant_fault_file_held_on_select := rtl/top/apb_regs.sv
mutant_fault_edit_held_on_select := s/\.enable      (start_request),/.enable      (apb_psel),/
mutant_fault_expect_held_on_select := held_kept_at_core

mutant_fault_kind_slow_register_write := crossing_hold
mutant_fault_commit_slow_register_write := e4f2b58
mutant_fault_env_slow_register_write := MUTANT_TAKEN_CYCLES=7
mutant_fault_expect_slow_register_write := held_kept_at_core

mutant_fault_kind_old_handshake := crossing_hold
mutant_fault_file_old_handshake := rtl/top/apb_regs.sv
mutant_fault_edit_old_handshake := s/ \&\& !acknowledge_seen \&\& !core_busy_seen;/ \&\& !acknowledge_seen;/
mutant_fault_expect_old_handshake := (answer_after_take_up|held_kept_at_core)

define crossing_fault_at_ratio
mutant_fault_kind_$(1)_$(2) := crossing_hold
mutant_fault_file_$(1)_$(2) := $$(mutant_fault_file_$(1))
mutant_fault_edit_$(1)_$(2) := $$(mutant_fault_edit_$(1))
mutant_fault_env_$(1)_$(2) := $(3)
mutant_fault_expect_$(1)_$(2) := $$(mutant_fault_expect_$(1))
endef

$(eval $(call crossing_fault_at_ratio,held_on_select,156,$(CROSSING_RATIO_156)))
$(eval $(call crossing_fault_at_ratio,old_handshake,156,$(CROSSING_RATIO_156)))
$(eval $(call crossing_fault_at_ratio,held_on_select,wide,$(CROSSING_RATIO_WIDE)))
$(eval $(call crossing_fault_at_ratio,old_handshake,wide,$(CROSSING_RATIO_WIDE)))

mutant_fault_kind_slow_register_write_wide := crossing_hold
mutant_fault_commit_slow_register_write_wide := $(mutant_fault_commit_slow_register_write)
mutant_fault_patch_slow_register_write_wide := formal/crossing_hold_release15.patch
mutant_fault_env_slow_register_write_wide := $(mutant_fault_env_slow_register_write) $(CROSSING_RATIO_WIDE)
mutant_fault_expect_slow_register_write_wide := held_kept_at_core

mutant_fault_kind_ratio_one_edge := crossing_hold
mutant_fault_env_ratio_one_edge := MUTANT_CLK_EDGES_MIN=1 MUTANT_CLK_EDGES_MAX=4
mutant_fault_expect_ratio_one_edge := (answer_after_take_up|held_kept_at_core)

mutant_fault_kind_ratio_five_edges := crossing_hold
mutant_fault_env_ratio_five_edges := MUTANT_CLK_EDGES_MIN=2 MUTANT_CLK_EDGES_MAX=5
mutant_fault_expect_ratio_five_edges := (answer_after_take_up|held_kept_at_core)

mutant_fault_kind_ratio_free := crossing_hold
mutant_fault_env_ratio_free := MUTANT_CLK_EDGES_MIN=0 MUTANT_CLK_EDGES_MAX=0
mutant_fault_expect_ratio_free := (answer_after_take_up|held_kept_at_core)

mutant_fault_kind_wrong_return_slot := player_mutant
mutant_fault_env_wrong_return_slot := MUTANT_CHANNEL=3 MUTANT_LOST_RESETS=return_slot MUTANT_REWIRED=return_slot:first_slot \
    MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_wrong_return_slot := output_

mutant_fault_kind_unreset_run_active := player_mutant
mutant_fault_env_unreset_run_active := MUTANT_CHANNEL=0 MUTANT_LOST_RESETS="run_send_time run_active" MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_unreset_run_active := output_

mutant_fault_kind_d512_unreset_run_active := player_mutant
mutant_fault_env_d512_unreset_run_active := $(mutant_fault_env_unreset_run_active) MUTANT_ADDRESS_BITS=9 MUTANT_READ_CYCLES=2
mutant_fault_expect_d512_unreset_run_active := output_

mutant_fault_kind_state_only_load := register_file_mutant
mutant_fault_file_state_only_load := rtl/top/core_regs.sv
mutant_fault_copy_state_only_load := rtl/top/core_regs_mutant.sv
mutant_fault_edit_state_only_load := s/assign sram_load = idle_request \&\& sram_access;/assign sram_load = (state != STATE_IDLE) \&\& sram_access;/
mutant_fault_env_state_only_load := MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_state_only_load := (output_|sram_)

mutant_fault_kind_short_quiet := register_file_mutant
mutant_fault_file_short_quiet := $(mutant_file_sram_load_outside_idle)
mutant_fault_copy_short_quiet := $(mutant_copy_sram_load_outside_idle)
mutant_fault_edit_short_quiet := $(mutant_edit_sram_load_outside_idle)
mutant_fault_env_short_quiet := MUTANT_QUIET_CYCLES=4 MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_short_quiet := (output_|sram_)

mutant_fault_kind_busy_compared := register_file_mutant
mutant_fault_file_busy_compared := $(BUSY_MUTANT_FILE)
mutant_fault_copy_busy_compared := $(BUSY_MUTANT_COPY)
mutant_fault_edit_busy_compared := $(BUSY_MUTANT_EDIT)
mutant_fault_env_busy_compared := MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_busy_compared := output_busy

mutant_fault_kind_busy_cleared_free_clocks := crossing_mutant
mutant_fault_file_busy_cleared_free_clocks := $(BUSY_MUTANT_FILE)
mutant_fault_copy_busy_cleared_free_clocks := $(BUSY_MUTANT_COPY)
mutant_fault_edit_busy_cleared_free_clocks := $(BUSY_MUTANT_EDIT)
mutant_fault_env_busy_cleared_free_clocks := MUTANT_CLK_EDGES_MIN=0 MUTANT_CLK_EDGES_MAX=0
mutant_fault_expect_busy_cleared_free_clocks := output_

mutant_fault_kind_busy_cleared_in_chain := crossing_mutant
mutant_fault_file_busy_cleared_in_chain := $(BUSY_MUTANT_FILE)
mutant_fault_copy_busy_cleared_in_chain := $(BUSY_MUTANT_COPY)
mutant_fault_edit_busy_cleared_in_chain := s/        STATE_CHAIN: begin/&\n          busy <= 1'b0;/
mutant_fault_env_busy_cleared_in_chain := $(CROSSING_RATIO_WIDE)
mutant_fault_expect_busy_cleared_in_chain := output_

mutant_fault_kind_d512_quiet_only := register_file_mutant
mutant_fault_file_d512_quiet_only := $(mutant_file_sram_load_outside_idle)
mutant_fault_copy_d512_quiet_only := $(mutant_copy_sram_load_outside_idle)
mutant_fault_edit_d512_quiet_only := $(mutant_edit_sram_load_outside_idle)
mutant_fault_env_d512_quiet_only := $(D512) MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_d512_quiet_only := (output_|sram_)

mutant_fault_kind_d512_held_while_busy := crossing_hold
mutant_fault_file_d512_held_while_busy := rtl/top/apb_regs.sv
mutant_fault_edit_d512_held_while_busy := s/\.enable      (start_request),/.enable      (start_request || (core_busy_seen \&\& (state == STATE_WAIT_IDLE))),/
mutant_fault_env_d512_held_while_busy := $(mutant_env_crossing_hold_d512)
mutant_fault_expect_d512_held_while_busy := held_kept_while_busy

mutant_fault_kind_d512_busy_compared := register_file_mutant
mutant_fault_file_d512_busy_compared := $(BUSY_MUTANT_FILE)
mutant_fault_copy_d512_busy_compared := $(BUSY_MUTANT_COPY)
mutant_fault_edit_d512_busy_compared := $(BUSY_MUTANT_EDIT)
mutant_fault_env_d512_busy_compared := $(D512) MUTANT_REGISTER_CHECKS=0
mutant_fault_expect_d512_busy_compared := output_busy

mutant_fault_kind_d512_busy_free_clocks := crossing_mutant
mutant_fault_file_d512_busy_free_clocks := $(BUSY_MUTANT_FILE)
mutant_fault_copy_d512_busy_free_clocks := $(BUSY_MUTANT_COPY)
mutant_fault_edit_d512_busy_free_clocks := $(BUSY_MUTANT_EDIT)
mutant_fault_env_d512_busy_free_clocks := $(D512) MUTANT_CLK_EDGES_MIN=0 MUTANT_CLK_EDGES_MAX=0
mutant_fault_expect_d512_busy_free_clocks := output_

mutant_fault_kind_d512_host_wait_free := crossing_mutant
mutant_fault_file_d512_host_wait_free := $(BUSY_MUTANT_FILE)
mutant_fault_copy_d512_host_wait_free := $(BUSY_MUTANT_COPY)
mutant_fault_edit_d512_host_wait_free := $(BUSY_MUTANT_EDIT)
mutant_fault_env_d512_host_wait_free := $(mutant_env_d512_busy_cleared_in_wait) MUTANT_HOST_WAIT_RULE=0
mutant_fault_expect_d512_host_wait_free := output_

define mutant_fault
.PHONY: formal-mutant-fault-$(1)
formal-mutant-fault-$(1):
	@cd $(ROOT) && $(if $(mutant_fault_commit_$(1)),bash formal/release_sources.sh $(mutant_fault_commit_$(1)) $(MUTANTS)/faults/$(1), \
	    bash formal/mutant_sources.sh $(MUTANTS)/faults/$(1) "$(mutant_fault_file_$(1))" "$(mutant_fault_copy_$(1))" \
	    "$(mutant_fault_edit_$(1))")
	$(if $(mutant_fault_patch_$(1)),@cd $(ROOT) && patch -s -d $(MUTANTS)/faults/$(1) -p1 < $(mutant_fault_patch_$(1)) \
	    || { echo "formal-mutants-faults: $(mutant_fault_patch_$(1)) did not apply to $(1)"; exit 1; })
	@start=$$$$(date +%s%N); status=0; \
	( $$(call mutant_run,faults/$(1),$(mutant_fault_kind_$(1)),fault,$(mutant_fault_env_$(1)),$(if $(mutant_fault_commit_$(1)),$(MUTANTS)/faults/$(1)/formal)) ) || status=$$$$?; \
	case $$$$status in \
	    2) ;; \
	    0) echo "formal-mutants-faults: $(1) passed $(mutant_fault_kind_$(1))"; exit 1 ;; \
	    *) tail -5 $(MUTANTS)/faults/$(1).log; echo "formal-mutants-faults: $(1) ended without a counterexample (status $$$$status)"; exit 1 ;; \
	esac; \
	grep -E -q "failed assertion [^ ]*\.$(mutant_fault_expect_$(1))" $(MUTANTS)/faults/$(1).log \
	    || { grep -h "failed assertion" $(MUTANTS)/faults/$(1).log; echo "formal-mutants-faults: $(1) failed elsewhere than $(mutant_fault_expect_$(1))"; exit 1; }; \
	grep -h "failed assertion" $(MUTANTS)/faults/$(1).log | head -1; \
	echo "formal-mutants-faults: $(1) fails $(mutant_fault_kind_$(1)) as it must, in $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms"

formal-mutants-faults: formal-mutant-fault-$(1)
endef

$(foreach fault,$(MUTANT_FAULTS),$(eval $(call mutant_fault,$(fault))))

# SIGN-OFF'S MUTANTS OF THE REGISTER FILE
# The register file proofs carry their mutant as an edit of the text, which
# must be sign-off's mutant. Yosys's mutate pass inverts the pin bit that
# sign-off's note names in core_regs as read (signal whose logic holds the
# cell, cell type, line, pin, bit and the operand on that pin, if any), and
# the equivalence passes must prove the edited copy equal to it. The note
# of the busy compare gives its constant as 2 bits wide, and the cell as
# read has 3 bits, 3'b011, so bit 0 is the same bit. Each match's fault
# runs the same check on core_regs as it is, which must leave a cell
# unproven.
MUTANT_MATCHES := busy_cleared_in_wait sram_load_outside_idle d512_busy_cleared_in_wait d512_sram_load_outside_idle

BUSY_MUTANT_PLACE := busy eq 280 B 0
LOAD_MUTANT_PLACE := sram_load logic_and 357 A 0 idle_request

match_place_busy_cleared_in_wait := $(BUSY_MUTANT_PLACE)
match_parameters_busy_cleared_in_wait := 8 1
match_place_sram_load_outside_idle := $(LOAD_MUTANT_PLACE)
match_parameters_sram_load_outside_idle := 8 1
match_place_d512_busy_cleared_in_wait := $(BUSY_MUTANT_PLACE)
match_parameters_d512_busy_cleared_in_wait := 9 2
match_place_d512_sram_load_outside_idle := $(LOAD_MUTANT_PLACE)
match_parameters_d512_sram_load_outside_idle := 9 2

# mutant_match_run FOLDER MODULE NAME proves MODULE in FOLDER equal to
# sign-off's mutant NAME, log in FOLDER/MODULE.log.
mutant_match_run = cd $(ROOT) && env MATCH_RTL=$(1)/rtl MATCH_PROOFS=$(ROOT)/formal MATCH_GATE=$(2) \
    MATCH_ADDRESS_BITS=$(word 1,$(match_parameters_$(3))) MATCH_READ_CYCLES=$(word 2,$(match_parameters_$(3))) \
    MATCH_SIGNAL=$(word 1,$(match_place_$(3))) MATCH_CELL=$(word 2,$(match_place_$(3))) \
    MATCH_LINE=$(word 3,$(match_place_$(3))) MATCH_PORT=$(word 4,$(match_place_$(3))) \
    MATCH_BIT=$(word 5,$(match_place_$(3))) MATCH_OPERAND=$(word 6,$(match_place_$(3))) \
    timeout 600 yosys -q -l $(1)/$(2).log -c formal/mutant_match.tcl > /dev/null 2>&1

define mutant_match
.PHONY: formal-mutant-match-$(1) formal-mutant-match-fault-$(1)
formal-mutant-match-$(1):
	@cd $(ROOT) && bash formal/mutant_sources.sh $(MUTANTS)/match/$(1) "$(mutant_file_$(1))" "$(mutant_copy_$(1))" \
	    "$(mutant_edit_$(1))"
	@( $$(call mutant_match_run,$(MUTANTS)/match/$(1),core_regs_mutant,$(1)) ) \
	    && grep -q "Equivalence successfully proven" $(MUTANTS)/match/$(1)/core_regs_mutant.log \
	    || { grep -h "ERROR" $(MUTANTS)/match/$(1)/core_regs_mutant.log | head -3; echo "formal-mutants: the edit of $(1) is not sign-off's mutant"; exit 1; }
	@echo "formal-mutants: the edit of $(1) is sign-off's mutant, $$$$(awk '/Of those cells/ {print $$$$4}' $(MUTANTS)/match/$(1)/core_regs_mutant.log) cells proven"

formal-mutant-match-fault-$(1): formal-mutant-match-$(1)
	@if ( $$(call mutant_match_run,$(MUTANTS)/match/$(1),core_regs,$(1)) ); then \
	    echo "formal-mutants-faults: core_regs as it is passed as $(1)"; exit 1; \
	fi
	@grep -q "ERROR: Found [0-9]* unproven" $(MUTANTS)/match/$(1)/core_regs.log \
	    || { tail -5 $(MUTANTS)/match/$(1)/core_regs.log; echo "formal-mutants-faults: core_regs against $(1) stopped without an unproven cell"; exit 1; }
	@echo "formal-mutants-faults: core_regs as it is leaves $$$$(awk '/Of those cells/ {print $$$$8}' $(MUTANTS)/match/$(1)/core_regs.log) cell unproven against $(1), as it must"

formal-mutants: formal-mutant-match-$(1)
formal-mutants-faults: formal-mutant-match-fault-$(1)
endef

$(foreach match,$(MUTANT_MATCHES),$(eval $(call mutant_match,$(match))))

OWN_CHECKS += formal-mutants formal-mutants-faults

# LONGEST WAIT IN THE MERGE
# A register write waits at most MERGE_WAIT_LIMIT cycles in the chain merge,
# with link messages at their closest spacing and ramp words at any rate.
# The cover shows that the bound is reached, and the fault, a merge without
# the register write's age, must fail the proof.
MERGE := $(FORMAL)/merge
MERGE_WAIT_LIMIT := 8

# merge_run FOLDER TASK runs one task of the proof on the sources in FOLDER.
merge_run = cd $(ROOT)/formal && env MERGE_WAIT_LIMIT=$(MERGE_WAIT_LIMIT) MUTANT_RTL=$(1)/rtl MUTANT_PROOFS=$(ROOT)/formal \
    timeout 900 sby -f -j 1 -d $(1)/$(2) merge_bound.sby $(2) > $(1)/$(2).log 2>&1

.PHONY: formal-merge formal-merge-faults
formal-merge:
	@cd $(ROOT) && bash formal/mutant_sources.sh $(MERGE)/tree
	@start=$$(date +%s%N); \
	( $(call merge_run,$(MERGE)/tree,proof) ) && grep -q "DONE (PASS, rc=0)" $(MERGE)/tree/proof.log \
	    || { grep -h "failed assertion\|ERROR" $(MERGE)/tree/proof.log | head -3; echo "formal-merge: the bound of $(MERGE_WAIT_LIMIT) cycles FAIL"; exit 1; }; \
	( $(call merge_run,$(MERGE)/tree,reach) ) && grep -q "Reached cover statement.*register_wait_reached" $(MERGE)/tree/reach.log \
	    || { echo "formal-merge: a wait of $(MERGE_WAIT_LIMIT) cycles was not reached"; exit 1; }; \
	echo "formal-merge: a register write waits at most $(MERGE_WAIT_LIMIT) cycles, and $(MERGE_WAIT_LIMIT) is reached, PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

formal-merge-faults:
	@cd $(ROOT) && bash formal/mutant_sources.sh $(MERGE)/faults/unaged rtl/top/chain_merge.sv "" \
	    "s/assign register_first = register_valid \&\& register_due;/assign register_first = 1'b0;/"
	@status=0; ( $(call merge_run,$(MERGE)/faults/unaged,fault) ) || status=$$?; \
	case $$status in \
	    2) ;; \
	    0) echo "formal-merge-faults: unaged passed the proof"; exit 1 ;; \
	    *) tail -5 $(MERGE)/faults/unaged/fault.log; echo "formal-merge-faults: unaged ended without a counterexample (status $$status)"; exit 1 ;; \
	esac; \
	grep -q "failed assertion merge_bound.register_wait_bounded" $(MERGE)/faults/unaged/fault.log \
	    || { echo "formal-merge-faults: unaged failed elsewhere"; exit 1; }; \
	echo "formal-merge-faults: unaged fails the bound as it must"

OWN_CHECKS += formal-merge formal-merge-faults

# PHASE ACCUMULATOR AGAINST RELEASE 1.6
# The accumulator of the tree must give release 1.6's next state and slope
# gate enable from the same registers and inputs. The proof is combinational,
# because both keep the same registers, enables and gate. A bit the solver
# leaves open fails as a difference does. The fault adds a carry into bit 0
# of the phase sum and must be found.
PHASE_ACCUM := $(FORMAL)/phase_accum
PHASE_ACCUM_COMMIT := 5de3ce6
PHASE_ACCUM_FILE := rtl/tile/phase_accum.sv
PHASE_ACCUM_FAULT_EDIT := s/phase + {frequency\[46:0\], 1'b0} + slope_wide;/phase + {frequency[46:0], 1'b1} + slope_wide;/

# phase_accum_run FOLDER DESIGN proves DESIGN against the reference, log in FOLDER.
phase_accum_run = cd $(ROOT) && FORMAL_OUT=$(1) FORMAL_DESIGN=$(2) FORMAL_REFERENCE=$(PHASE_ACCUM)/reference.sv \
    FORMAL_CLOCK_GATE="rtl/common/clock_gate.sv formal/clock_gate_cell.sv" \
    timeout 600 yosys -q -l $(1)/proof.log -c formal/phase_accum.tcl > /dev/null 2>&1

.PHONY: formal-phase-accum-reference formal-phase-accum formal-phase-accum-fault
formal-phase-accum-reference:
	@rm -rf $(PHASE_ACCUM) && mkdir -p $(PHASE_ACCUM)/tree $(PHASE_ACCUM)/fault
	@cd $(ROOT) && git show $(PHASE_ACCUM_COMMIT):$(PHASE_ACCUM_FILE) \
	    | sed 's/^module phase_accum (/module phase_accum_reference (/' > $(PHASE_ACCUM)/reference.sv
	@grep -q '^module phase_accum_reference (' $(PHASE_ACCUM)/reference.sv \
	    || { echo "formal-phase-accum: no reference module from $(PHASE_ACCUM_COMMIT)"; exit 1; }

formal-phase-accum: formal-phase-accum-reference
	@start=$$(date +%s%N); \
	( $(call phase_accum_run,$(PHASE_ACCUM)/tree,$(ROOT)/$(PHASE_ACCUM_FILE)) ) \
	    || { grep -h "ERROR\|Unproven" $(PHASE_ACCUM)/tree/proof.log | head -5; echo "formal-phase-accum: FAIL"; exit 1; }; \
	grep -q "Equivalence successfully proven" $(PHASE_ACCUM)/tree/proof.log \
	    || { echo "formal-phase-accum: ended without a proof"; exit 1; }; \
	echo "formal-phase-accum: $$(awk '/Of those cells/ {print $$4}' $(PHASE_ACCUM)/tree/proof.log) paired bits equal to release 1.6, PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

formal-phase-accum-fault: formal-phase-accum-reference
	@cd $(ROOT) && sed "$(PHASE_ACCUM_FAULT_EDIT)" $(PHASE_ACCUM_FILE) > $(PHASE_ACCUM)/fault/phase_accum.sv \
	    && ! cmp -s $(PHASE_ACCUM_FILE) $(PHASE_ACCUM)/fault/phase_accum.sv \
	    || { echo "formal-phase-accum-fault: the edit did not apply"; exit 1; }
	@if ( $(call phase_accum_run,$(PHASE_ACCUM)/fault,$(PHASE_ACCUM)/fault/phase_accum.sv) ); then \
	    echo "formal-phase-accum-fault: the fault passed the proof"; exit 1; \
	fi
	@grep -q "^ failed\.$$" $(PHASE_ACCUM)/fault/proof.log \
	    && grep -q "ERROR: Found [0-9]* unproven" $(PHASE_ACCUM)/fault/proof.log \
	    || { tail -5 $(PHASE_ACCUM)/fault/proof.log; echo "formal-phase-accum-fault: stopped without a difference"; exit 1; }
	@echo "formal-phase-accum-fault: the carry into bit 0 leaves $$(awk '/Of those cells/ {print $$8}' $(PHASE_ACCUM)/fault/proof.log) bits unproven, as it must"

OWN_CHECKS += formal-phase-accum formal-phase-accum-fault

# TIME COMPARES AGAINST RELEASE 1.6
# The tree's update control and realign unit are proved equal at every port
# to release 1.6's, for any inputs from reset, by induction over the
# invariants in formal/time_compare.sv. An induction that does not close is
# a failure, as a counterexample is.
TIME_COMPARE := $(FORMAL)/time_compare
TIME_COMPARE_COMMIT := 5de3ce6
TIME_COMPARE_UNITS := update_ctrl ramp_queue realign

# time_compare_sources FOLDER [FILE EDIT] copies the tree's RTL, with EDIT
# made to FILE, and release 1.6's units into FOLDER.
time_compare_sources = cd $(ROOT) && bash formal/mutant_sources.sh $(1) $(2) "" $(3) \
    && mkdir -p $(1)/release && for unit in $(TIME_COMPARE_UNITS); do \
        git show $(TIME_COMPARE_COMMIT):rtl/tile/$$unit.sv > $(1)/release/$$unit.sv || exit 1; \
    done

# time_compare_run FOLDER TASK INVARIANTS exits as the prover does: 0 for a
# proof, 2 for a counterexample, anything else for no answer.
time_compare_run = cd $(ROOT)/formal && env TIME_RTL=$(1)/rtl TIME_RELEASE=$(1)/release TIME_PROOFS=$(ROOT)/formal \
    TIME_INVARIANTS=$(3) timeout 1500 sby -f -j 1 -d $(1)/$(2) time_compare.sby $(2) > $(1)/$(2).log 2>&1

.PHONY: formal-time-compare formal-time-compare-faults
formal-time-compare:
	@$(call time_compare_sources,$(TIME_COMPARE)/tree)
	@start=$$(date +%s%N); status=0; \
	( $(call time_compare_run,$(TIME_COMPARE)/tree,proof,1) ) || status=$$?; \
	grep -h "DONE\|failed assertion" $(TIME_COMPARE)/tree/proof.log | tail -3; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(TIME_COMPARE)/tree/proof.log; then \
	    echo "formal-time-compare: FAIL (status $$status)"; exit 1; \
	fi; \
	echo "formal-time-compare: equal to release 1.6, PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

# FAULTS
# Each copy of the tree carries one fault and must end in a counterexample
# at a port, with the invariants left out. A realign deadline one cycle
# short differs only for a late realign stamped at next_time + 62. A set
# time retarget counted from the time before the set time is stale in
# exactly the cycle that reads it.
TIME_COMPARE_FAULTS := short_deadline stale_retarget

time_compare_file_short_deadline := rtl/tile/update_ctrl.sv
time_compare_edit_short_deadline := s/assign realign_deadline = next_time + (REALIGN_CYCLES - 64'd1);/assign realign_deadline = next_time + (REALIGN_CYCLES - 64'd2);/

time_compare_file_stale_retarget := rtl/tile/update_ctrl.sv
time_compare_edit_stale_retarget := s/assign retarget_time = loaded_time + REALIGN_CYCLES;/assign retarget_time = next_time + REALIGN_CYCLES;/

define time_compare_fault
.PHONY: formal-time-compare-fault-$(1)
formal-time-compare-fault-$(1):
	@$$(call time_compare_sources,$(TIME_COMPARE)/faults/$(1),$(time_compare_file_$(1)),"$(time_compare_edit_$(1))")
	@status=0; ( $$(call time_compare_run,$(TIME_COMPARE)/faults/$(1),fault,0) ) || status=$$$$?; \
	case $$$$status in \
	    2) ;; \
	    0) echo "formal-time-compare-faults: $(1) passed the proof"; exit 1 ;; \
	    *) tail -5 $(TIME_COMPARE)/faults/$(1)/fault.log; echo "formal-time-compare-faults: $(1) ended without a counterexample (status $$$$status)"; exit 1 ;; \
	esac; \
	grep -E -q "failed assertion [^ ]*output_" $(TIME_COMPARE)/faults/$(1)/fault.log \
	    || { grep -h "failed assertion" $(TIME_COMPARE)/faults/$(1)/fault.log; echo "formal-time-compare-faults: $(1) failed elsewhere than a port"; exit 1; }; \
	grep -h "failed assertion" $(TIME_COMPARE)/faults/$(1)/fault.log | head -1; \
	echo "formal-time-compare-faults: $(1) differs from release 1.6 as it must"

formal-time-compare-faults: formal-time-compare-fault-$(1)
endef

$(foreach fault,$(TIME_COMPARE_FAULTS),$(eval $(call time_compare_fault,$(fault))))

# Without its invariants the same proof cannot close its induction, and the
# target must take that as a failure.
.PHONY: formal-time-compare-fault-no_invariants
formal-time-compare-fault-no_invariants:
	@$(call time_compare_sources,$(TIME_COMPARE)/faults/no_invariants)
	@status=0; ( $(call time_compare_run,$(TIME_COMPARE)/faults/no_invariants,proof,0) ) || status=$$?; \
	if [ $$status -eq 0 ] || grep -q "DONE (PASS" $(TIME_COMPARE)/faults/no_invariants/proof.log; then \
	    echo "formal-time-compare-faults: no_invariants closed the induction"; exit 1; \
	fi; \
	grep -q "Temporal induction failed" $(TIME_COMPARE)/faults/no_invariants/proof.log \
	    || { tail -5 $(TIME_COMPARE)/faults/no_invariants/proof.log; echo "formal-time-compare-faults: no_invariants stopped before the induction"; exit 1; }; \
	echo "formal-time-compare-faults: no_invariants leaves the proof undecided (status $$status), a failure as it must be"

formal-time-compare-faults: formal-time-compare-fault-no_invariants

OWN_CHECKS += formal-time-compare formal-time-compare-faults

# TWO-CYCLE READ OF THE 512-WORD SRAM
# One player of bicske_dds_512, its SRAM wrapper, the core side of the
# register file and the self-test, on free link words, time, APB requests,
# other players' activity and core resets (formal/two_cycle_read.sv). After
# a read of either port group no access of any kind reaches the SRAM in the
# next cycle, the read data register loads at the end of the second cycle
# after each read and at no other edge, the player, the register file and
# the self-test's compare take the word that the read returned, and a host
# access waits at most two cycles. The SRAM is a model whose output is free
# from the read's edge to the end of the next cycle, and A_BIST_EN selects
# the port group that it takes. k-induction proves the checks for all time.
# Task proof leaves the link words free; task bound keeps link messages
# seven cycles apart and adds the running ramp's read bound; task reach
# must reach every cover. The proofs run the self-test over all 512 words;
# task reach and the faults run it over two, so that its first read comes
# within their depth. A task that ends in anything but a pass, an induction
# that does not close among them, fails the target.
TWO_CYCLE := $(FORMAL)/two_cycle_read
TWO_CYCLE_COVERS := 7
TWO_CYCLE_SHORT_WORDS := 2

# two_cycle_run FOLDER TASK SPACING [WORDS] runs one task on the sources in
# FOLDER and exits as the prover does: 0 for a pass, 2 for a
# counterexample, anything else for no answer.
two_cycle_run = cd $(ROOT)/formal && env TWO_CYCLE_RTL=$(1)/rtl TWO_CYCLE_PROOFS=$(ROOT)/formal TWO_CYCLE_LINK_SPACING=$(3) \
    TWO_CYCLE_WORDS=$(or $(4),512) \
    timeout 1500 sby -f -j 1 -d $(1)/$(2) two_cycle_read.sby $(2) > $(1)/$(2).log 2>&1

.PHONY: formal-two-cycle-read formal-two-cycle-read-faults
formal-two-cycle-read:
	@cd $(ROOT) && bash formal/mutant_sources.sh $(TWO_CYCLE)/tree
	@for task in proof bound reach; do \
	    start=$$(date +%s%N); status=0; spacing=1; words=512; \
	    if [ $$task = proof ]; then spacing=0; fi; \
	    if [ $$task = reach ]; then words=$(TWO_CYCLE_SHORT_WORDS); fi; \
	    ( $(call two_cycle_run,$(TWO_CYCLE)/tree,$$task,$$spacing,$$words) ) || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(TWO_CYCLE)/tree/$$task.log; then \
	        grep -h "failed assertion\|Temporal induction failed\|Unreached cover\|ERROR" $(TWO_CYCLE)/tree/$$task.log | head -5; \
	        echo "formal-two-cycle-read: $$task FAIL (status $$status)"; exit 1; \
	    fi; \
	    if [ $$task = reach ]; then \
	        reached=$$(grep -c "Reached cover statement" $(TWO_CYCLE)/tree/reach.log); \
	        [ $$reached -eq $(TWO_CYCLE_COVERS) ] \
	            || { echo "formal-two-cycle-read: $$reached of $(TWO_CYCLE_COVERS) covers reached"; exit 1; }; \
	    fi; \
	    echo "formal-two-cycle-read: $$task PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done

# FAULTS
# Each copy of the tree carries one fault and must end in a counterexample
# at the check named by its pattern, within 24 cycles of reset.
# loaded_first_edge opens the read data register's gate in the gap instead
# of the cycle after it. read_into_host_gap lets the player issue a read for
# the gap of a host read, and host_into_gap grants a host access in any gap.
# capture_early lets the register file capture one cycle after the gap
# instead of two. Its first counterexample can be a read of another window,
# which fails only the register file's state check (gap_in_wait), so its
# run goes on past the first failed assertion (task keep_going) until the
# capture check fails too. cancelled_read_gap lets the player issue in the
# gap of its own cancelled read, so its next read keeps a host access
# waiting, and command_read_first lets a waiting command's read go ahead of
# the running ramp's, which then comes late (with link messages at their
# spacing). bist_read_uncounted leaves the self-test's reads out of the
# wrapper's gap, so the read data register does not load after them,
# bist_no_gap lets the self-test access the SRAM in the gap of its own read,
# and bist_compare_early compares one cycle after the gap, before the word
# is in the register.
TWO_CYCLE_FAULTS := loaded_first_edge read_into_host_gap capture_early host_into_gap cancelled_read_gap command_read_first \
    bist_read_uncounted bist_no_gap bist_compare_early

two_cycle_fault_file_loaded_first_edge := rtl/derivative/sram_wrapper_512.sv
two_cycle_fault_edit_loaded_first_edge := s/\.enable      ((read_load || in_reset) \&\& !scan_mode),/.enable      ((read_gap || in_reset) \&\& !scan_mode),/
two_cycle_fault_expect_loaded_first_edge := load_only_after_read

two_cycle_fault_file_read_into_host_gap := rtl/top/ramp_player.sv
two_cycle_fault_edit_read_into_host_gap := s/assign issue_held = sram_reading || own_gap;/assign issue_held = own_gap;/
two_cycle_fault_expect_read_into_host_gap := gap_free

two_cycle_fault_file_capture_early := rtl/top/core_regs.sv
two_cycle_fault_edit_capture_early := s/assign wait_longer = !gap_passed;/assign wait_longer = 1'b0;/
two_cycle_fault_expect_capture_early := register_file_[a-z_]*
two_cycle_fault_task_capture_early := keep_going

two_cycle_fault_file_host_into_gap := rtl/derivative/sram_wrapper_512.sv
two_cycle_fault_edit_host_into_gap := s/assign host_ready = host_valid \&\& !read_gap;/assign host_ready = host_valid;/
two_cycle_fault_expect_host_into_gap := gap_free

two_cycle_fault_file_cancelled_read_gap := rtl/top/ramp_player.sv
two_cycle_fault_edit_cancelled_read_gap := s/assign issue_held = sram_reading || own_gap;/assign issue_held = sram_reading;/
two_cycle_fault_expect_cancelled_read_gap := host_wait_bounded

two_cycle_fault_file_command_read_first := rtl/top/ramp_player.sv
two_cycle_fault_edit_command_read_first := s/assign command_held = fire || (regular_valid \&\& run_active \&\& !run_last);/assign command_held = 1'b0;/
two_cycle_fault_expect_command_read_first := run_read_in_time
two_cycle_fault_spacing_command_read_first := 1

two_cycle_fault_file_bist_read_uncounted := rtl/derivative/sram_wrapper_512.sv
two_cycle_fault_edit_bist_read_uncounted := s/read_gap <= (functional_enable \&\& read_enable) || (bist_memory_enable \&\& !bist_write);/read_gap <= functional_enable \&\& read_enable;/
two_cycle_fault_expect_bist_read_uncounted := load_after_read

two_cycle_fault_file_bist_no_gap := rtl/top/mbist.sv
two_cycle_fault_edit_bist_no_gap := s/gap <= running \&\& read_step \&\& !gap;/gap <= 1'b0;/
two_cycle_fault_expect_bist_no_gap := gap_free

two_cycle_fault_file_bist_compare_early := rtl/top/mbist.sv
two_cycle_fault_edit_bist_compare_early := s/\.compare_valid    (stage_valid\[STAGES-1\]),/.compare_valid    (stage_valid[STAGES-2]),/
two_cycle_fault_expect_bist_compare_early := bist_[a-z_]*

define two_cycle_fault
.PHONY: formal-two-cycle-read-fault-$(1)
formal-two-cycle-read-fault-$(1):
	@cd $(ROOT) && bash formal/mutant_sources.sh $(TWO_CYCLE)/faults/$(1) $(two_cycle_fault_file_$(1)) "" \
	    "$(two_cycle_fault_edit_$(1))"
	@start=$$$$(date +%s%N); status=0; \
	( $$(call two_cycle_run,$(TWO_CYCLE)/faults/$(1),$(or $(two_cycle_fault_task_$(1)),fault),$(or $(two_cycle_fault_spacing_$(1)),0),$(TWO_CYCLE_SHORT_WORDS)) ) || status=$$$$?; \
	case $$$$status in \
	    2) ;; \
	    0) echo "formal-two-cycle-read-faults: $(1) passed the proof"; exit 1 ;; \
	    *) tail -5 $(TWO_CYCLE)/faults/$(1)/*.log; echo "formal-two-cycle-read-faults: $(1) ended without a counterexample (status $$$$status)"; exit 1 ;; \
	esac; \
	grep -E -q "failed assertion [^ ]*\.$(two_cycle_fault_expect_$(1)) " $(TWO_CYCLE)/faults/$(1)/*.log \
	    || { grep -h "failed assertion" $(TWO_CYCLE)/faults/$(1)/*.log; echo "formal-two-cycle-read-faults: $(1) failed elsewhere than $(two_cycle_fault_expect_$(1))"; exit 1; }; \
	grep -h -E "failed assertion [^ ]*\.$(two_cycle_fault_expect_$(1)) " $(TWO_CYCLE)/faults/$(1)/*.log | head -1 | sed 's/ at .*step/, step/'; \
	echo "formal-two-cycle-read-faults: $(1) fails as it must, in $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms"

formal-two-cycle-read-faults: formal-two-cycle-read-fault-$(1)
endef

$(foreach fault,$(TWO_CYCLE_FAULTS),$(eval $(call two_cycle_fault,$(fault))))

# With an induction two cycles deep the same proof does not close, and the
# target must take that as a failure.
.PHONY: formal-two-cycle-read-fault-undecided
formal-two-cycle-read-fault-undecided:
	@cd $(ROOT) && bash formal/mutant_sources.sh $(TWO_CYCLE)/faults/undecided
	@status=0; ( $(call two_cycle_run,$(TWO_CYCLE)/faults/undecided,shallow,0) ) || status=$$?; \
	if [ $$status -eq 0 ] || grep -q "DONE (PASS" $(TWO_CYCLE)/faults/undecided/shallow.log; then \
	    echo "formal-two-cycle-read-faults: undecided closed the induction"; exit 1; \
	fi; \
	grep -q "Temporal induction failed" $(TWO_CYCLE)/faults/undecided/shallow.log \
	    || { tail -5 $(TWO_CYCLE)/faults/undecided/shallow.log; echo "formal-two-cycle-read-faults: undecided stopped before the induction"; exit 1; }; \
	echo "formal-two-cycle-read-faults: undecided leaves the proof undecided (status $$status), a failure as it must be"

formal-two-cycle-read-faults: formal-two-cycle-read-fault-undecided

OWN_CHECKS += formal-two-cycle-read formal-two-cycle-read-faults

# SELF-TEST ENABLE OF THE SRAMS
# One player, its SRAM wrapper, the core side of the register file and the
# self-test, on free link words, time, APB requests, other players'
# activity and core resets, for each top (formal/bist_enable.sv). Where
# A_BIST_EN changes between two cycles out of reset, neither port group of
# the SRAM is enabled in either cycle. An accepted start and a ramp start
# that the player takes never fall in one cycle, and the player takes no
# ramp start while HELD is set. k-induction proves the checks for all time
# over the tops' whole address range; task reach must reach every cover. A
# task that ends in anything but a pass, an induction that does not close
# among them, fails the target.
BIST_ENABLE := $(FORMAL)/bist_enable
BIST_ENABLE_COVERS := 5
BIST_ENABLE_TOPS := bicske_dds bicske_dds_512

bist_enable_parameters_bicske_dds := BIST_ADDRESS_BITS=8 BIST_READ_CYCLES=1 BIST_WORDS=256
bist_enable_parameters_bicske_dds_512 := BIST_ADDRESS_BITS=9 BIST_READ_CYCLES=2 BIST_WORDS=512

# bist_enable_run FOLDER TASK PARAMETERS runs one task on the sources in
# FOLDER and exits as the prover does: 0 for a pass, 2 for a
# counterexample, anything else for no answer.
bist_enable_run = cd $(ROOT)/formal && env BIST_RTL=$(1)/rtl BIST_PROOFS=$(ROOT)/formal BIST_INVARIANTS=1 $(3) \
    timeout 1500 sby -f -j 1 -d $(1)/$(2) bist_enable.sby $(2) > $(1)/$(2).log 2>&1

.PHONY: formal-bist-enable formal-bist-enable-faults
formal-bist-enable:
	@cd $(ROOT) && for top in $(BIST_ENABLE_TOPS); do bash formal/mutant_sources.sh $(BIST_ENABLE)/$$top || exit 1; done
	@$(foreach top,$(BIST_ENABLE_TOPS),for task in proof reach; do \
	    start=$$(date +%s%N); status=0; \
	    ( $(call bist_enable_run,$(BIST_ENABLE)/$(top),$$task,$(bist_enable_parameters_$(top))) ) || status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(BIST_ENABLE)/$(top)/$$task.log; then \
	        grep -h "failed assertion\|Temporal induction failed\|Unreached cover\|ERROR" $(BIST_ENABLE)/$(top)/$$task.log | head -5; \
	        echo "formal-bist-enable: $(top) $$task FAIL (status $$status)"; exit 1; \
	    fi; \
	    if [ $$task = reach ]; then \
	        reached=$$(grep -c "Reached cover statement" $(BIST_ENABLE)/$(top)/reach.log); \
	        [ $$reached -eq $(BIST_ENABLE_COVERS) ] \
	            || { echo "formal-bist-enable: $(top) $$reached of $(BIST_ENABLE_COVERS) covers reached"; exit 1; }; \
	    fi; \
	    echo "formal-bist-enable: $(top) $$task PASS in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done;)

# FAULTS
# Each copy of the tree carries one fault and must end in a counterexample
# at the check named by its pattern, within 24 cycles of reset unless it
# runs on task deep, on bicske_dds_512 unless it names the base. The
# invariants are left out, so that the fault shows at the rule itself.
# start_beside_player accepts a start while the player is busy, whose read
# then falls next to the enable's rise, and no_settle makes the first access
# in the cycle after the rise. ramp_first drops the ramp start's priority
# over a self-test start, and start_taken_while_held lets the player take
# ramp starts whatever HELD says. no_drain lowers A_BIST_EN at the end of
# the last access, and window_during_run serves SRAM windows during a run,
# which the APB handshake keeps away from the rise. Both show only at the
# run's end, past step 80, so they run over a single word of the base on
# task deep, which searches by PDR without a bound. held_released_in_run
# takes a TABLE_STATE write of 0 during a run, and
# held_released_after_refusal takes it after a run in which a window access
# was refused. Its write can follow only the run's end and the refused
# access's handshake, so it runs on task deep too.
BIST_ENABLE_FAULTS := start_beside_player window_during_run no_settle no_settle_512 ramp_first \
    start_taken_while_held no_drain held_released_in_run held_released_after_refusal

bist_enable_fault_file_start_beside_player := rtl/top/mbist.sv
bist_enable_fault_edit_start_beside_player := s/assign accept = start_request \&\& !ramp_start \&\& (player_active == 4'd0) \&\& !busy;/assign accept = start_request \&\& !ramp_start \&\& !busy;/
bist_enable_fault_expect_start_beside_player := idle_around_enable

bist_enable_fault_file_window_during_run := rtl/top/core_regs.sv
bist_enable_fault_edit_window_during_run := s/assign window_open = sram_window \&\& !bist_busy;/assign window_open = sram_window;/
bist_enable_fault_expect_window_during_run := idle_around_enable
bist_enable_fault_top_window_during_run := bicske_dds
bist_enable_fault_words_window_during_run := 1
bist_enable_fault_task_window_during_run := deep

bist_enable_fault_file_no_settle := rtl/top/mbist.sv
bist_enable_fault_edit_no_settle := /PHASE_ENTRY: begin/,/end/s/phase <= PHASE_SETTLE;/phase <= PHASE_RUN;/
bist_enable_fault_expect_no_settle := idle_around_enable
bist_enable_fault_top_no_settle := bicske_dds

bist_enable_fault_file_no_settle_512 := $(bist_enable_fault_file_no_settle)
bist_enable_fault_edit_no_settle_512 := $(bist_enable_fault_edit_no_settle)
bist_enable_fault_expect_no_settle_512 := idle_around_enable

bist_enable_fault_file_ramp_first := rtl/top/mbist.sv
bist_enable_fault_edit_ramp_first := s/assign accept = start_request \&\& !ramp_start \&\& /assign accept = start_request \&\& /
bist_enable_fault_expect_ramp_first := start_apart

bist_enable_fault_file_start_taken_while_held := rtl/top/ramp_player.sv
bist_enable_fault_edit_start_taken_while_held := s/(((message_opcode == OPCODE_START) \&\& !ramp_hold) ||/(((message_opcode == OPCODE_START)) ||/
bist_enable_fault_expect_start_taken_while_held := held_drops_starts

bist_enable_fault_file_no_drain := rtl/top/mbist.sv
bist_enable_fault_edit_no_drain := s/              phase <= PHASE_DRAIN;/              phase <= PHASE_CLOSE;\n              bist_enable <= 1'b0;/
bist_enable_fault_expect_no_drain := idle_around_enable
bist_enable_fault_top_no_drain := bicske_dds
bist_enable_fault_words_no_drain := 1
bist_enable_fault_task_no_drain := deep

bist_enable_fault_file_held_released_in_run := rtl/top/mbist.sv
bist_enable_fault_edit_held_released_in_run := s/end else if (table_write \&\& !busy \&\& !window_refused) begin/end else if (table_write \&\& !window_refused) begin/
bist_enable_fault_expect_held_released_in_run := held_released_when_clean

bist_enable_fault_file_held_released_after_refusal := rtl/top/mbist.sv
bist_enable_fault_edit_held_released_after_refusal := s/end else if (table_write \&\& !busy \&\& !window_refused) begin/end else if (table_write \&\& !busy) begin/
bist_enable_fault_expect_held_released_after_refusal := held_released_when_clean
bist_enable_fault_top_held_released_after_refusal := bicske_dds
bist_enable_fault_words_held_released_after_refusal := 1
bist_enable_fault_task_held_released_after_refusal := deep

define bist_enable_fault
.PHONY: formal-bist-enable-fault-$(1)
formal-bist-enable-fault-$(1):
	@cd $(ROOT) && bash formal/mutant_sources.sh $(BIST_ENABLE)/faults/$(1) $(bist_enable_fault_file_$(1)) "" \
	    "$(bist_enable_fault_edit_$(1))"
	@start=$$$$(date +%s%N); status=0; \
	( $$(call bist_enable_run,$(BIST_ENABLE)/faults/$(1),$(or $(bist_enable_fault_task_$(1)),fault),$$(bist_enable_parameters_$(or $(bist_enable_fault_top_$(1)),bicske_dds_512)) \
	    $(if $(bist_enable_fault_words_$(1)),BIST_WORDS=$(bist_enable_fault_words_$(1))) BIST_INVARIANTS=0) ) || status=$$$$?; \
	case $$$$status in \
	    2) ;; \
	    0) echo "formal-bist-enable-faults: $(1) passed the proof"; exit 1 ;; \
	    *) tail -5 $(BIST_ENABLE)/faults/$(1)/*.log; echo "formal-bist-enable-faults: $(1) ended without a counterexample (status $$$$status)"; exit 1 ;; \
	esac; \
	grep -E -q "failed assertion [^ ]*\.$(bist_enable_fault_expect_$(1)) " $(BIST_ENABLE)/faults/$(1)/*.log \
	    || { grep -h "failed assertion" $(BIST_ENABLE)/faults/$(1)/*.log; echo "formal-bist-enable-faults: $(1) failed elsewhere than $(bist_enable_fault_expect_$(1))"; exit 1; }; \
	grep -h -E "failed assertion [^ ]*\.$(bist_enable_fault_expect_$(1)) " $(BIST_ENABLE)/faults/$(1)/*.log | head -1 | sed 's/ at .*step/, step/'; \
	echo "formal-bist-enable-faults: $(1) fails as it must, in $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms"

formal-bist-enable-faults: formal-bist-enable-fault-$(1)
endef

$(foreach fault,$(BIST_ENABLE_FAULTS),$(eval $(call bist_enable_fault,$(fault))))

# Without its invariants the same proof does not close its induction, and
# the target must take that as a failure.
.PHONY: formal-bist-enable-fault-undecided
formal-bist-enable-fault-undecided:
	@cd $(ROOT) && bash formal/mutant_sources.sh $(BIST_ENABLE)/faults/undecided
	@status=0; ( $(call bist_enable_run,$(BIST_ENABLE)/faults/undecided,proof,$(bist_enable_parameters_bicske_dds_512) BIST_INVARIANTS=0) ) || status=$$?; \
	if [ $$status -eq 0 ] || grep -q "DONE (PASS" $(BIST_ENABLE)/faults/undecided/proof.log; then \
	    echo "formal-bist-enable-faults: undecided closed the induction"; exit 1; \
	fi; \
	grep -q "Temporal induction failed" $(BIST_ENABLE)/faults/undecided/proof.log \
	    || { tail -5 $(BIST_ENABLE)/faults/undecided/proof.log; echo "formal-bist-enable-faults: undecided stopped before the induction"; exit 1; }; \
	echo "formal-bist-enable-faults: undecided leaves the proof undecided (status $$status), a failure as it must be"

formal-bist-enable-faults: formal-bist-enable-fault-undecided

OWN_CHECKS += formal-bist-enable formal-bist-enable-faults
