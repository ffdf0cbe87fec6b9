# SELF-TEST CHECKS SEEN TO FAIL
# Each fault is an edit of a copy of the RTL, and the bench run named with it, in the project's
# simulator with the hooks of make bench-bist, must fail with the message given. A copy whose edit
# did not apply, and a run that passes or fails with another message, stop the target. The clean
# RTL passes the same runs in make bench-bist and make bench-512.
BENCH_FAULTS := $(BUILD)/checks/bench_faults
BENCH_FAULTS_RTL ?= $(ROOT)/rtl
BENCH_FAULT_NAMES := skip_background compare_early lane_never_captures start_against_ramp held_ignored \
    held_not_reset refuse_never done_kept window_open no_settle enable_not_reset scan_access \
    read_data_loads_in_capture no_gap background_inverted mask_write_ones held_released_after_refusal \
    dropped_not_cleared

# The sequencer ends after background 5, so a run is a seventh shorter
bench_fault_file_skip_background := rtl/top/mbist.sv
bench_fault_edit_skip_background := s/localparam logic \[2:0\] LAST_BACKGROUND = 3'd6;/localparam logic [2:0] LAST_BACKGROUND = 3'd5;/
bench_fault_design_skip_background := bicske_dds
bench_fault_run_skip_background := +test=bist_run
bench_fault_says_skip_background := BUSY fell between

# The compare takes the read data register one cycle before the read's word is in it
bench_fault_file_compare_early := rtl/top/mbist.sv
bench_fault_edit_compare_early := s/(stage_\([a-z]*\)\[STAGES-1\])/(stage_\1[STAGES-2])/
bench_fault_design_compare_early := bicske_dds
bench_fault_run_compare_early := +test=bist_run
bench_fault_says_compare_early := first run: BIST_STATUS reads

bench_fault_file_lane_never_captures := rtl/top/mbist_lane.sv
bench_fault_edit_lane_never_captures := s/assign capture = compare_valid \&\& (difference != 64'd0) \&\& !fail;/assign capture = 1'b0;/
bench_fault_design_lane_never_captures := bicske_dds
bench_fault_run_lane_never_captures := +test=bist_faults +fault_last=0
bench_fault_says_lane_never_captures := the reference gives FAIL 1

bench_fault_file_start_against_ramp := rtl/top/mbist.sv
bench_fault_edit_start_against_ramp := s/assign accept = start_request \&\& !ramp_start \&\&/assign accept = start_request \&\&/
bench_fault_design_start_against_ramp := bicske_dds_512
bench_fault_run_start_against_ramp := +test=bist_offsets
bench_fault_says_start_against_ramp := at offset 0: the run started and the ramp played

bench_fault_file_held_ignored := rtl/top/mbist.sv
bench_fault_edit_held_ignored := s/assign ramp_hold = held || busy;/assign ramp_hold = busy;/
bench_fault_design_held_ignored := bicske_dds
bench_fault_run_held_ignored := +test=bist_run
bench_fault_says_held_ignored := tables held by a write of one: a ramp start played

bench_fault_file_held_not_reset := rtl/top/mbist.sv
bench_fault_edit_held_not_reset := s/^      held <= 1'b1;/      held <= 1'b0;/
bench_fault_design_held_not_reset := bicske_dds
bench_fault_run_held_not_reset := +test=bist_run
bench_fault_says_held_not_reset := after power-on, TABLE_STATE

bench_fault_file_refuse_never := rtl/top/mbist.sv
bench_fault_edit_refuse_never := s/assign refuse = start_request \&\& !accept;/assign refuse = 1'b0;/
bench_fault_design_refuse_never := bicske_dds_512
bench_fault_run_refuse_never := +test=bist_run
bench_fault_says_refuse_never := after a start written during a run, BIST_STATUS

# DONE stays set from the last run through the next start
bench_fault_file_done_kept := rtl/top/mbist.sv
bench_fault_edit_done_kept := /if (accept) begin/,/end/s/done <= 1'b0;//
bench_fault_design_done_kept := bicske_dds
bench_fault_run_done_kept := +test=bist_resets
bench_fault_says_done_kept := DONE cleared by the start

# Window accesses reach the functional port during a run
bench_fault_file_window_open := rtl/top/core_regs.sv
bench_fault_edit_window_open := s/assign window_open = sram_window \&\& !bist_busy;/assign window_open = sram_window;/
bench_fault_design_window_open := bicske_dds
bench_fault_run_window_open := +test=bist_run
bench_fault_says_window_open := functional A_MEN is not low while A_BIST_EN is high

# A_BIST_EN rises at the edge before the first access
bench_fault_file_no_settle := rtl/top/mbist.sv
bench_fault_edit_no_settle := /PHASE_ENTRY: begin/,/end/s/phase <= PHASE_SETTLE;/phase <= PHASE_RUN;/
bench_fault_design_no_settle := bicske_dds_512
bench_fault_run_no_settle := +test=bist_run
bench_fault_says_no_settle := A_BIST_EN changed from 0 to 1 with an access in the cycle after the change

# The core reset leaves A_BIST_EN as it was
bench_fault_file_enable_not_reset := rtl/top/mbist.sv
bench_fault_edit_enable_not_reset := 0,/bist_enable <= 1'b0;/s//bist_enable <= bist_enable;/
bench_fault_design_enable_not_reset := bicske_dds
bench_fault_run_enable_not_reset := +test=bist_resets
bench_fault_says_enable_not_reset := A_BIST_EN is not low from the edge at which the core reset reaches the domain

bench_fault_file_scan_access := rtl/top/sram_wrapper.sv
bench_fault_edit_scan_access := s/assign functional_enable = memory_enable \&\& !scan_mode;/assign functional_enable = memory_enable;/
bench_fault_design_scan_access := bicske_dds
bench_fault_run_scan_access := +test=bist_scan
bench_fault_says_scan_access := in scan_mode A_MEN is 1

# Release 1.4's test enable, which keeps the gate open in capture
bench_fault_file_read_data_loads_in_capture := rtl/derivative/sram_wrapper_512.sv
bench_fault_edit_read_data_loads_in_capture := /u_read_data_gate/,/);/s/\.test_enable (scan_en),/.test_enable (scan_mode),/
bench_fault_design_read_data_loads_in_capture := bicske_dds_512
bench_fault_run_read_data_loads_in_capture := +test=bist_scan
bench_fault_says_read_data_loads_in_capture := at a capture edge

bench_fault_file_no_gap := rtl/top/mbist.sv
bench_fault_edit_no_gap := s/gap <= running \&\& read_step \&\& !gap;/gap <= 1'b0;/
bench_fault_design_no_gap := bicske_dds_512
bench_fault_run_no_gap := +test=bist_run
bench_fault_says_no_gap := in the cycle after a read

# Background 1 as the design notes listed it before the specification's review
bench_fault_file_background_inverted := rtl/top/mbist_lane.sv
bench_fault_edit_background_inverted := s/3'd1: word = 64'hAAAA_AAAA_AAAA_AAAA;/3'd1: word = 64'h5555_5555_5555_5555;/
bench_fault_design_background_inverted := bicske_dds
bench_fault_run_background_inverted := +test=bist_run
bench_fault_says_background_inverted := is a write of word 0 with data 5555555555555555

# The mask element's second masked write carries all ones, which an even mask bit stuck at 1 does
# not change
bench_fault_file_mask_write_ones := rtl/top/mbist.sv
bench_fault_edit_mask_write_ones := s/polarity = (step == 3'd1) || (step == 3'd2) || (step == 3'd4);/polarity = (step != 3'd0);/; s/pattern = ((step == 3'd2) || (step == 3'd3)) ? 3'd1 : 3'd0;/pattern = (step == 3'd2) ? 3'd1 : 3'd0;/
bench_fault_design_mask_write_ones := bicske_dds_512
bench_fault_run_mask_write_ones := +test=bist_faults +fault_first=7
bench_fault_says_mask_write_ones := fault round 7, SRAM 1, mask bits 0400000000000000 stuck at 1: FAIL 0

bench_fault_file_held_released_after_refusal := rtl/top/mbist.sv
bench_fault_edit_held_released_after_refusal := s/end else if (table_write \&\& !busy \&\& !window_refused) begin/end else if (table_write \&\& !busy) begin/
bench_fault_design_held_released_after_refusal := bicske_dds
bench_fault_run_held_released_after_refusal := +test=bist_run
bench_fault_says_held_released_after_refusal := after a write of zero with WINDOW_REFUSED set, TABLE_STATE

bench_fault_file_dropped_not_cleared := rtl/top/mbist.sv
bench_fault_edit_dropped_not_cleared := s/dropped <= drop || (dropped \&\& !(status_write \&\& write_data\[8\]));/dropped <= drop || dropped;/
bench_fault_design_dropped_not_cleared := bicske_dds_512
bench_fault_run_dropped_not_cleared := +test=bist_run
bench_fault_says_dropped_not_cleared := DROPPED cleared, BIST_STATUS

define bench_fault
.PHONY: bench-fault-$(1)
bench-fault-$(1):
	@rm -rf $(BENCH_FAULTS)/$(1) && mkdir -p $(BENCH_FAULTS)/$(1)
	@cp -r $(BENCH_FAULTS_RTL) $(BENCH_FAULTS)/$(1)/rtl
	@cd $(BENCH_FAULTS)/$(1) && cp $(bench_fault_file_$(1)) original.sv && sed -i "$(bench_fault_edit_$(1))" $(bench_fault_file_$(1)) \
	    && ! cmp -s original.sv $(bench_fault_file_$(1)) && rm original.sv \
	    || { echo "bench-faults: the edit of $(1) did not apply"; exit 1; }
	@printf '%s\n' $(subst $(ROOT)/rtl/,$(BENCH_FAULTS)/$(1)/rtl/,$(addprefix +incdir+,$(call design_includes,$(bench_fault_design_$(1)))) \
	    $(call design_files,$(bench_fault_design_$(1)))) +incdir+$(ROOT)/tb \
	    $(call memory_models,$(call bench_bist_top,$(bench_fault_design_$(1)))) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    $(call bench_bist_files,$(bench_fault_design_$(1))) $(ROOT)/tb/sram/sram_bist_monitor.sv $(ROOT)/tb/sram/read_data_probe.sv \
	    $(ROOT)/tb/sram/bind_$(call bench_bist_top,$(bench_fault_design_$(1))).sv \
	    $(if $(filter bicske_dds_512,$(call bench_bist_top,$(bench_fault_design_$(1)))),$(ROOT)/tb/d512/sram_read_monitor.sv) \
	    > $(BENCH_FAULTS)/$(1)/files.f
	@cd $(ROOT) && start=$$$$(date +%s); status=0; \
	    $(call TIME_LIMIT,900) $(if $(findstring bist_scan,$(bench_fault_run_$(1))),$(call check_simulation_known,$(BENCH_FAULTS)/$(1)/files.f,$(call bench_bist_bench,$(bench_fault_design_$(1)))),$(call check_simulation,$(BENCH_FAULTS)/$(1)/files.f,$(call bench_bist_bench,$(bench_fault_design_$(1))))) \
	        $(bench_fault_run_$(1)) +sram_hooks=4 $(if $(filter bicske_dds_512,$(call bench_bist_top,$(bench_fault_design_$(1)))),+sram_monitors=4) +period_ns=$(call bench_fault_period,$(bench_fault_design_$(1))) \
	        > $(BENCH_FAULTS)/$(1)/run.log 2>&1 < /dev/null || status=$$$$?; \
	    if [ $$$$status -eq 0 ]; then echo "bench-faults: $(1) passed $(bench_fault_run_$(1))"; exit 1; fi; \
	    grep -q "$(bench_fault_says_$(1))" $(BENCH_FAULTS)/$(1)/run.log \
	        || { grep -m 5 "ERROR" $(BENCH_FAULTS)/$(1)/run.log; echo "bench-faults: $(1) failed without \"$(bench_fault_says_$(1))\""; exit 1; }; \
	    echo "bench-faults: $(1) fails $(bench_fault_run_$(1)) on $(bench_fault_design_$(1)) with \"$(bench_fault_says_$(1))\" in $$$$(( $$$$(date +%s) - start )) s"

bench-faults: bench-fault-$(1)
endef

bench_fault_period = $(shell cd $(ROOT) && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/$(1).json)

.PHONY: bench-faults
$(foreach fault,$(BENCH_FAULT_NAMES),$(eval $(call bench_fault,$(fault))))
OWN_CHECKS += bench-faults
