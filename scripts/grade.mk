# CLOCK-RATIO TESTS OF THE 156.25 MHZ GRADE
# The grade's testbench alone, with each run of its [[extra_bench]] entry in
# the sign-off configuration and the design's core period added last, as
# sign-off runs it. A run passes on its BENCH PASS line with no error line
# and the simulator's exit status 0.
GRADE := $(BUILD)/checks/grade
GRADE_CONFIG := signoff/bicske_dds_156.toml
GRADE_TOP := bicske_dds_grade_tb
GRADE_BENCH := $(ROOT)/tb/bicske_dds_bench_pkg.sv $(ROOT)/tb/grade/$(GRADE_TOP).sv

.PHONY: bench-grade
bench-grade:
	@rm -rf $(GRADE) && mkdir -p $(GRADE)
	@printf '%s\n' $(call design_files,bicske_dds) $(MEMORY_MODELS) $(foreach model,$(CELL_MODELS),-v $(model)) \
	    +incdir+$(ROOT)/tb $(GRADE_BENCH) > $(GRADE)/files.f
	@cd $(ROOT) && python3 -B scripts/grade_runs.py --list $(GRADE_CONFIG) --top $(GRADE_TOP) > $(GRADE)/runs.txt
	@cd $(ROOT) && runs=""; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s); \
	    status=0; $(call TIME_LIMIT,600) $(call check_simulation,$(GRADE)/files.f,$(GRADE_TOP)) $$plusargs \
	        > "$(GRADE)/run.$$name.log" 2>&1 < /dev/null || status=$$?; \
	    echo "simulator exit $$status" >> "$(GRADE)/run.$$name.log"; \
	    echo "bench-grade: $$name ended with exit $$status in $$(( $$(date +%s) - start )) s"; \
	    runs="$$runs --run $$name $(GRADE)/run.$$name.log"; \
	done < $(GRADE)/runs.txt; \
	python3 -B scripts/grade_runs.py $$runs
OWN_CHECKS += bench-grade
