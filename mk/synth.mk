SYNTH_THREADS = 4

RTL_COMMON = rtl/avu_pkg.sv $(wildcard rtl/common/*.sv)
RTL_avu_slice = $(RTL_COMMON) $(wildcard rtl/slice/*.sv)
RTL_avu_sched = $(RTL_COMMON) $(wildcard rtl/sched/*.sv)
RTL_avu = $(RTL_COMMON) $(wildcard rtl/top/*.sv) rtl/slice/avu_slice.sv rtl/sched/avu_sched.sv

# reset-synchronizer stages that may keep an asynchronous reset
ASYNC_FLOPS_avu_slice = 0
ASYNC_FLOPS_avu_sched = 0
ASYNC_FLOPS_avu = 4

.DELETE_ON_ERROR:
.SECONDEXPANSION:

# synthesis
.PHONY: synth-avu_slice synth-avu_sched synth-avu synth
synth: synth-avu_slice synth-avu_sched synth-avu
synth-avu_slice synth-avu_sched synth-avu: synth-%: build/%/synth.v
	@cat build/$*/synth_summary.txt

build/%/synth.v: $$(RTL_$$*) constraints/%.sdc constraints/%.drivers.sdc tools/synth.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(SYNTHESIZE) $* $(@D) $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log > $(@D)/synth_summary.txt || true
	@grep -E '^(cells|registers|worst slack)' $(@D)/synth_results.txt >> $(@D)/synth_summary.txt
	tclsh scripts/check_cells.tcl $@ $(ASYNC_FLOPS_$*) >> $(@D)/synth_summary.txt

# equivalence of NETLIST, the synthesized one by default, with the RTL
NETLIST ?= build/avu_slice/synth.v
.PHONY: equiv-avu_slice
equiv-avu_slice: $(NETLIST) build/avu_slice/synth.v
	$(PROVE) avu_slice $(NETLIST) build/avu_slice/synth_equiv

# placed netlist of global placement, with its scan chains
build/synth/avu_slice_3_gpl.v: build/avu_slice/3_gpl.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DESIGN=avu_slice DEF=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl > build/synth/avu_slice_3_gpl_netlist.log 2>&1

# early sign-off on the placed DEF where CI places, else on the netlist
EARLY_avu_slice = build/avu_slice/3_gpl.def
EARLY_avu_sched = build/avu_sched/synth.v
EARLY_avu = build/avu/synth.v
.PHONY: early-avu_slice early-avu_sched early-avu
early-avu_slice early-avu_sched early-avu: early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml --early $(EARLY_$*)

# supplies and macros of the globally placed slice, whose cells are not yet on rows
.PHONY: check-placed-avu_slice
check-placed-avu_slice: build/avu_slice/3_gpl.def scripts/check_placed.tcl
	@mkdir -p build/synth
	LEVEL=avu_slice LEGALIZED=0 DEF=$< $(LAYOUT) scripts/check_placed.tcl > build/synth/avu_slice_check_placed.log 2>&1; \
	  status=$$?; grep -E '^(pass|fail)' build/synth/avu_slice_check_placed.log; exit $$status

# lock, design description, bench, mutants and, since RTL freeze, coverage of the top
.PHONY: function-avu
function-avu:
	signoff run signoff/avu.toml --only lock,design,bench,mutants,coverage

# chains of the slice as CI places it, and the bad case
.PHONY: scan-shift-ci
scan-shift-ci:
	$(MAKE) --no-print-directory scan-shift-avu_slice scan-shift-bad SCAN_STAGE=3_gpl

# every step runs, so that one failure does not hide the next, and build/ci/steps.txt records each
CI_STEPS = function-avu bench-mac1 synth-avu_slice synth-avu_sched synth-avu gpl-avu_slice \
  equiv-avu_slice-gpl early-avu_slice early-avu_sched early-avu check-floorplan check-placed-avu_slice \
  scan-shift-ci xcheck check-cells-bad check-ir-bad

.PHONY: equiv-avu_slice-gpl ci
equiv-avu_slice-gpl: build/synth/avu_slice_3_gpl.v build/avu_slice/synth.v
	$(PROVE) avu_slice $< build/avu_slice/synth_equiv_gpl

ci:
	@mkdir -p build/ci
	@rm -f build/ci/steps.txt
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "pass $$step" >> build/ci/steps.txt; \
	  else \
	    echo "fail $$step" >> build/ci/steps.txt; \
	  fi; \
	done; \
	cat build/ci/steps.txt; \
	! grep -q '^fail' build/ci/steps.txt
