# Testbench runs in the four-state simulator

BENCH_RUNS := workload quarter idle core_reset ring_reset backpressure hazards random-1 random-2
BENCH_DIR := build/tb/sim
BENCH_MODELS := sim/models/fakeregfile_128x64.v sim/models/fakeregfile_64x64.v sim/models/ICGx1_ASAP7_75t_R.v
BENCH_FILES := $(TOP_RTL) $(BENCH_MODELS) model/zru_model.sv tb/zru_tb_pkg.sv tb/zru_tb.sv
BENCH_DEPS := $(BENCH_FILES) $(wildcard model/*.svh tb/*.svh) tests/cases/hazards.txt

# random-N runs the random test with seed N
bench_args = +test=$(firstword $(subst -, ,$(1))) $(if $(word 2,$(subst -, ,$(1))),+seed=$(word 2,$(subst -, ,$(1))))

.PHONY: bench-sim
bench-sim: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))

# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS.
$(BENCH_DIR)/%.log: $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)
	@echo "bench $*"
	@$(SIM) --timescale 1ns/1ps --threads 4 -Itb -Imodel --top zru_tb $(BENCH_FILES) \
		$(call bench_args,$*) +period_ns=0.888 > $(BENCH_DIR)/$*.out 2>&1; \
		status=$$?; last="$$(tail -n 1 $(BENCH_DIR)/$*.out)"; echo "  $$last"; \
		test $$status -eq 0 && test "$$last" = "BENCH PASS"
	@cp $(BENCH_DIR)/$*.out $@
