# THE DERIVATIVE'S TESTBENCH WITH SRAM MONITORS
# The runs of designs/$(BENCH_512_DESIGN).json at its clock period, as
# sign-off runs them, in the project's simulator and with a monitor bound to
# the pins of every 512x64 SRAM (tb/d512/sram_read_monitor.sv). The kit's model
# drives A_DOUT at the edge of a read, and sign-off's runs may not reach into
# the design, so only these runs see an access in the cycle after a read of
# either port group or a read data register that loads at the first edge
# after it. The self-test's hooks (tb/sram) judge both port groups in every
# run as well, and the scan run starts its registers at zero as in make
# bench-bist. BENCH_512_TESTS names the tests to run, all by default. A run
# passes on its BENCH PASS line with no error line and the simulator's exit
# status 0.
BENCH_512 := $(BUILD)/checks/bench_512
BENCH_512_DESIGN ?= bicske_dds_512
BENCH_512_TESTS ?=
BENCH_512_MONITOR := $(ROOT)/tb/d512/sram_read_monitor.sv $(ROOT)/tb/sram/sram_bist_monitor.sv \
    $(ROOT)/tb/sram/read_data_probe.sv $(ROOT)/tb/sram/bind_bicske_dds_512.sv
BENCH_512_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
bench_512_files = $(shell cd $(ROOT) && python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for f in d["bench"]["files"]))' designs/$(1).json)

.PHONY: bench-512
bench-512:
	@rm -rf $(BENCH_512) && mkdir -p $(BENCH_512)
	@printf '%s\n' $(addprefix +incdir+,$(call design_includes,$(BENCH_512_DESIGN))) +incdir+$(ROOT)/tb \
	    $(call design_files,$(BENCH_512_DESIGN)) $(BENCH_512_MODELS) $(call bench_512_files,$(BENCH_512_DESIGN)) \
	    $(BENCH_512_MONITOR) > $(BENCH_512)/files.f
	@cd $(ROOT) && python3 -B scripts/grade_runs.py --label bench-512 --design designs/$(BENCH_512_DESIGN).json \
	    --tests "$(BENCH_512_TESTS)" --extra +sram_monitors=4 --extra +sram_hooks=4 > $(BENCH_512)/runs.txt
	@cd $(ROOT) && runs=""; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    start=$$(date +%s); \
	    status=0; case "$$plusargs" in \
	        *bist_scan*) $(call TIME_LIMIT,600) $(call check_simulation_known,$(BENCH_512)/files.f,bicske_dds_512_tb) $$plusargs \
	            > "$(BENCH_512)/run.$$name.log" 2>&1 < /dev/null || status=$$?;; \
	        *) $(call TIME_LIMIT,600) $(call check_simulation,$(BENCH_512)/files.f,bicske_dds_512_tb) $$plusargs \
	            > "$(BENCH_512)/run.$$name.log" 2>&1 < /dev/null || status=$$?;; \
	    esac; \
	    echo "simulator exit $$status" >> "$(BENCH_512)/run.$$name.log"; \
	    echo "bench-512: $$name ended with exit $$status in $$(( $$(date +%s) - start )) s"; \
	    runs="$$runs --run $$name $(BENCH_512)/run.$$name.log"; \
	done < $(BENCH_512)/runs.txt; \
	python3 -B scripts/grade_runs.py --label bench-512 $$runs
OWN_CHECKS += bench-512
