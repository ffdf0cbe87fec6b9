# SELF-TEST RUNS WITH SRAM HOOKS
# The runs of designs/$(BENCH_BIST_DESIGN).json that hold a self-test test, and the fault runs, in
# the project's simulator with a hook bound to every SRAM macro and a probe to every read data
# register (tb/sram). The hooks judge both port groups at the macro's pins (the A_BIST_EN idle rule,
# no functional access during a run, none of either group in scan_mode), time each run at the pins
# and plant the faults of the fault test in the kit's model. The derivative's runs also take the
# two-cycle read monitor (tb/d512/sram_read_monitor.sv). Sign-off's runs may not reach into the
# design, so only these runs see the pins and the faults. The scan run starts every register at
# zero, because the RTL has no chains and its shift would load the tiles' unreset registers from
# their unknown start. A run passes on its BENCH PASS line with no error line and the simulator's
# exit status 0.
BENCH_BIST := $(BUILD)/checks/bench_bist
BENCH_BIST_DESIGN ?= bicske_dds
BENCH_BIST_FAULT_RUNS ?= +test=bist_faults:+fault_last=3 +test=bist_faults:+fault_first=4
bench_bist_top = $(shell cd $(ROOT) && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(1).json)
bench_bist_files = $(shell cd $(ROOT) && python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for p in d["bench"]["files"] for f in sorted(__import__("glob").glob(p))))' designs/$(1).json)
bench_bist_bench = $(shell cd $(ROOT) && python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(1).json)
BENCH_BIST_TOP = $(call bench_bist_top,$(BENCH_BIST_DESIGN))
BENCH_BIST_HOOKS = $(ROOT)/tb/sram/sram_bist_monitor.sv $(ROOT)/tb/sram/read_data_probe.sv \
    $(ROOT)/tb/sram/bind_$(BENCH_BIST_TOP).sv
BENCH_BIST_READ_MONITOR = $(if $(filter bicske_dds_512,$(BENCH_BIST_TOP)),$(ROOT)/tb/d512/sram_read_monitor.sv)

.PHONY: bench-bist
bench-bist:
	@rm -rf $(BENCH_BIST) && mkdir -p $(BENCH_BIST)
	@printf '%s\n' $(addprefix +incdir+,$(call design_includes,$(BENCH_BIST_DESIGN))) +incdir+$(ROOT)/tb \
	    $(call design_files,$(BENCH_BIST_DESIGN)) $(call memory_models,$(BENCH_BIST_TOP)) \
	    $(foreach model,$(CELL_MODELS),-v $(model)) $(call bench_bist_files,$(BENCH_BIST_DESIGN)) \
	    $(BENCH_BIST_HOOKS) $(BENCH_BIST_READ_MONITOR) > $(BENCH_BIST)/files.f
	@cd $(ROOT) && python3 -B scripts/grade_runs.py --label bench-bist --design designs/$(BENCH_BIST_DESIGN).json \
	    --containing bist_ $(foreach run,$(BENCH_BIST_FAULT_RUNS),--add "$(subst :, ,$(run))") \
	    --extra +sram_hooks=4 $(if $(BENCH_BIST_READ_MONITOR),--extra +sram_monitors=4) > $(BENCH_BIST)/runs.txt
	@cd $(ROOT) && runs=""; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s); \
	    status=0; case "$$plusargs" in \
	        *bist_scan*) $(call TIME_LIMIT,900) $(call check_simulation_known,$(BENCH_BIST)/files.f,$(call bench_bist_bench,$(BENCH_BIST_DESIGN))) \
	            $$plusargs > "$(BENCH_BIST)/run.$$name.log" 2>&1 < /dev/null || status=$$?;; \
	        *) $(call TIME_LIMIT,900) $(call check_simulation,$(BENCH_BIST)/files.f,$(call bench_bist_bench,$(BENCH_BIST_DESIGN))) \
	            $$plusargs > "$(BENCH_BIST)/run.$$name.log" 2>&1 < /dev/null || status=$$?;; \
	    esac; \
	    echo "simulator exit $$status" >> "$(BENCH_BIST)/run.$$name.log"; \
	    echo "bench-bist: $$name ended with exit $$status in $$(( $$(date +%s) - start )) s"; \
	    runs="$$runs --run $$name $(BENCH_BIST)/run.$$name.log"; \
	done < $(BENCH_BIST)/runs.txt; \
	python3 -B scripts/grade_runs.py --label bench-bist $$runs

# Both tops at both grades, one after the other
BENCH_BIST_DESIGNS := bicske_dds bicske_dds_156 bicske_dds_512 bicske_dds_512_156

.PHONY: bench-bist-all
bench-bist-all:
	@for design in $(BENCH_BIST_DESIGNS); do \
	    $(MAKE) --no-print-directory bench-bist BENCH_BIST_DESIGN=$$design || exit 1; \
	done
OWN_CHECKS += bench-bist-all
