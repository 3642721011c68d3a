BENCH_RTL = rtl/avu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/sched/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS = models/fakeram_256x128.v models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
  models/TIEHIx1_ASAP7_75t_R.v models/TIELOx1_ASAP7_75t_R.v
BENCH_SOURCES = tb/avu_model_pkg.sv tb/avu_tb.sv
BENCH_THREADS = 2
BENCH_DIR = build/tb
BENCH_VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module avu_tb

# the runs stand once, in design.json; a space inside a run becomes a comma here
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# run each entry of BENCH_RUNS with $(1), logs in $(2); a run passes when its last line is BENCH PASS
define bench_runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d + | tr , _); \
	  log=$(2)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$(echo $$run | tr , ' ') +period_ns=1 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-28s pass %6.1f s  %s\n' $$name $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-28s FAIL %6.1f s  %s\n' $$name $$seconds "$$(grep -m1 -e ERROR -e Error $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-mac1

bench: $(BENCH_DIR)/mac2/avu_tb
	$(call bench_runs,$<,$(<D))

bench-mac1: $(BENCH_DIR)/mac1/avu_tb
	$(call bench_runs,$<,$(<D))

$(BENCH_DIR)/mac2/avu_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) -j $(BENCH_THREADS) -Mdir $(@D)/obj -o ../avu_tb $^ > $(@D)/build.log 2>&1 || { grep -m5 -A3 %Error $(@D)/build.log; exit 1; }

$(BENCH_DIR)/mac1/avu_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) +define+AVU_MAC_ROWS=1 -j $(BENCH_THREADS) -Mdir $(@D)/obj -o ../avu_tb $^ > $(@D)/build.log 2>&1 || { grep -m5 -A3 %Error $(@D)/build.log; exit 1; }
