# four-state runs of the testbench, both MAC_ROWS builds; the file lists come from mk/bench.mk, which is read later

POPPY_FLAGS = sim --top avu_tb --timescale 1ns/1ps --seed 1 --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS)

.PHONY: bench-fourstate bench-fourstate-mac2 bench-fourstate-mac1

bench-fourstate: bench-fourstate-mac2 bench-fourstate-mac1

bench-fourstate-mac2:
	@mkdir -p $(BENCH_DIR)/poppy-mac2
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/poppy-mac2/files.f
	$(call bench_runs,$(SIMULATOR) $(POPPY_FLAGS) --cache $(BENCH_DIR)/poppy-mac2/cache -f $(BENCH_DIR)/poppy-mac2/files.f,$(BENCH_DIR)/poppy-mac2)

bench-fourstate-mac1:
	@mkdir -p $(BENCH_DIR)/poppy-mac1
	@printf '%s\n' +define+AVU_MAC_ROWS=1 $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/poppy-mac1/files.f
	$(call bench_runs,$(SIMULATOR) $(POPPY_FLAGS) --cache $(BENCH_DIR)/poppy-mac1/cache -f $(BENCH_DIR)/poppy-mac1/files.f,$(BENCH_DIR)/poppy-mac1)
