# The ECO revision: the frozen RTL and testbench with the patches of eco/, applied to a copy, synthesized, and
# laid onto the base revision's routed databases. The copy's build/ is build/eco, where the slice, which
# neither change touches, stands as the base revision's.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_LEVELS = avu_sched avu
ECO_COPIED = rtl tb models constraints tools

.SECONDARY: $(foreach level,$(ECO_LEVELS),$(addprefix $(ECO_DIR)/$(level)/,base_scan.txt eco_netlist.v synth.v 5_route.odb 6_final.odb 6_final.gds))

.PHONY: eco-src eco-synth eco-layout eco-views bench-eco equiv-eco $(addprefix equiv-eco-,$(ECO_LEVELS))
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) tools/synth.tcl $(wildcard constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	ln -sfn .. $(ECO_SRC)/build
	ln -sfn ../avu_slice $(ECO_DIR)/avu_slice
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# the testbench of the ECO revision, with the runs of its design file
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/avu_eco.json"))["bench"]["plusargs"]))')
ECO_BENCH_DIR = $(ECO_DIR)/tb

$(ECO_BENCH_DIR)/avu_tb: $(ECO_SRC)/.patched
	@mkdir -p $(@D)
	cd $(ECO_SRC) && verilator $(BENCH_VERILATOR_FLAGS) -j $(BENCH_THREADS) -Mdir ../tb/obj -o ../avu_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > ../tb/build.log 2>&1 || { grep -m5 -A3 %Error ../tb/build.log; exit 1; }

bench-eco: BENCH_RUNS = $(ECO_BENCH_RUNS)
bench-eco: $(ECO_BENCH_DIR)/avu_tb
	$(call bench_runs,$<,$(<D))

# synthesis of the changed levels, in the copy
eco-synth: $(addprefix $(ECO_DIR)/,$(addsuffix /synth.v,$(ECO_LEVELS)))

$(ECO_DIR)/%/synth.v: $(ECO_SRC)/.patched
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIZE) $* build/$* $(SYNTH_THREADS) > build/$*/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|worst slack)' $(@D)/synth_results.txt

# the changed netlist takes the base revision's scan chains, then the routed base database takes the netlist
ECO_LIBRARY = flow/lib/eco.tcl flow/lib/eco_stage.tcl flow/lib/scan.tcl tools/layout_hooks.tcl

$(ECO_DIR)/%/base_scan.txt: build/%/6_final.odb flow/%/eco.tcl $(ECO_LIBRARY)
	@mkdir -p $(@D)/logs
	STAGE=map BUILD_DIR=$(@D) $(LAYOUT) flow/$*/eco.tcl > $(@D)/logs/eco_map.log 2>&1 || { tail -n 30 $(@D)/logs/eco_map.log; exit 1; }

$(ECO_DIR)/%/eco_netlist.v: $(ECO_DIR)/%/synth.v $(ECO_DIR)/%/base_scan.txt
	STAGE=netlist BUILD_DIR=$(@D) $(LAYOUT) flow/$*/eco.tcl > $(@D)/logs/eco_netlist.log 2>&1 || { tail -n 30 $(@D)/logs/eco_netlist.log; exit 1; }

$(ECO_DIR)/%/5_route.odb: $(ECO_DIR)/%/eco_netlist.v
	STAGE=route BUILD_DIR=$(@D) $(LAYOUT) flow/$*/eco.tcl > $(@D)/logs/5_route.log 2>&1 || { tail -n 30 $(@D)/logs/5_route.log; exit 1; }
	@grep '^eco:' $(@D)/logs/5_route.log

$(ECO_DIR)/%/6_final.odb: $(ECO_DIR)/%/5_route.odb flow/%/final.tcl flow/lib/final.tcl
	BUILD_DIR=$(@D) $(LAYOUT) flow/$*/final.tcl > $(@D)/logs/6_final.log 2>&1 || { tail -n 30 $(@D)/logs/6_final.log; exit 1; }

$(ECO_DIR)/%/6_final.gds: $(ECO_DIR)/%/6_final.odb flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(@D)/6_final.def -rd gds=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='(fakeram|fakeregfile).*' > $(@D)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/6_gds.log; rm -f $@; exit 1; }

# the ECO top is timed and merged with the ECO scheduler's views and GDS, and the slice's of the base revision
$(ECO_DIR)/avu/5_route.odb $(ECO_DIR)/avu/6_final.odb: export BLOCK_ROOT = $(ECO_DIR)
$(ECO_DIR)/avu/5_route.odb: $(ECO_DIR)/avu_sched/abstract/avu_sched_FF.lib $(ECO_DIR)/avu_sched/abstract/avu_sched_TT.lib
$(ECO_DIR)/avu/6_final.gds: $(ECO_DIR)/avu_sched/6_final.gds build/avu_slice/6_final.gds
$(ECO_DIR)/avu/6_final.gds: GDS_LEFS += build/avu_slice/abstract/avu_slice.lef $(ECO_DIR)/avu_sched/abstract/avu_sched.lef
$(ECO_DIR)/avu/6_final.gds: GDS_CELLS += build/avu_slice/6_final.gds $(ECO_DIR)/avu_sched/6_final.gds

# views of the ECO scheduler, one corner a session
$(ECO_DIR)/avu_sched/abstract/avu_sched_SS.lib: $(ECO_DIR)/avu_sched/6_final.odb flow/lib/abstract.tcl
	BUILD_DIR=$(ECO_DIR)/avu_sched LEVEL=avu_sched STAGE=6_final CORNER=SS $(LAYOUT) flow/lib/abstract.tcl > $(ECO_DIR)/avu_sched/logs/abstract_SS.log 2>&1 || { tail -n 30 $(ECO_DIR)/avu_sched/logs/abstract_SS.log; exit 1; }
$(ECO_DIR)/avu_sched/abstract/avu_sched_FF.lib $(ECO_DIR)/avu_sched/abstract/avu_sched_TT.lib: $(ECO_DIR)/avu_sched/abstract/avu_sched_%.lib: $(ECO_DIR)/avu_sched/abstract/avu_sched_SS.lib
	BUILD_DIR=$(ECO_DIR)/avu_sched LEVEL=avu_sched STAGE=6_final CORNER=$* $(LAYOUT) flow/lib/abstract.tcl > $(ECO_DIR)/avu_sched/logs/abstract_$*.log 2>&1 || { tail -n 30 $(ECO_DIR)/avu_sched/logs/abstract_$*.log; exit 1; }

eco-views: $(ECO_DIR)/avu_sched/abstract/avu_sched_FF.lib $(ECO_DIR)/avu_sched/abstract/avu_sched_TT.lib
eco-layout: $(ECO_DIR)/avu_sched/6_final.gds eco-views $(ECO_DIR)/avu/6_final.gds
	@cat $(ECO_DIR)/avu_sched/reports/eco_cells.rpt $(ECO_DIR)/avu/reports/eco_cells.rpt | grep -v '^moved'

# each routed ECO netlist against the synthesized changed RTL's source, in the copy
equiv-eco: $(addprefix equiv-eco-,$(ECO_LEVELS))
$(addprefix equiv-eco-,$(ECO_LEVELS)): equiv-eco-%: $(ECO_DIR)/%/6_final.odb
	cd $(ECO_SRC) && $(PROVE) $* build/$*/6_final.v build/$*/equiv_final

# the base revision's routed scheduler must fail against the changed RTL: with the group start freed of
# the whole block, the probability bank is read earlier
.PHONY: equiv-eco-bad
equiv-eco-bad: build/avu_sched/6_final.odb $(ECO_SRC)/.patched
	@if cd $(ECO_SRC) && $(PROVE) avu_sched $(abspath build/avu_sched/6_final.v) build/avu_sched/equiv_bad > build/avu_sched/equiv_bad.log 2>&1; then \
	  echo "equiv-eco-bad: the base netlist passed against the changed RTL"; exit 1; fi
	@cd $(ECO_SRC) && $(PROOF_FAILED_AT) build/avu_sched/equiv_bad 'u_prob_bank.g_bank[0].g_macro[0].u_sram.u_macro.ce_in'
	@echo "equiv-eco-bad: the base scheduler differs from the changed RTL, as it must"

# The project's own checks on the ECO revision: the routed layouts of the changed levels, scan shift through
# every chain, the four-state reset check on the changed RTL and the routed top, flat timing and the clock
# on the command's netlists and extraction of the ECO levels with the base slice, and the IR sum. Their
# bad cases ran with the base revision's checks. The results are read where they lie.
ECO_CHECK_DIR = $(ECO_DIR)/checks
ECO_RTL = $(addprefix $(ECO_SRC)/,$(BENCH_RTL))
ECO_RTL_PARTITIONS = $(addprefix $(ECO_SRC)/,$(RTL_PARTITIONS))
ECO_FLAT = FLAT_FROM=signoff FLAT_DIR=$(ECO_CHECK_DIR)/timing FLAT_FOLDER_avu=avu_eco FLAT_FOLDER_avu_sched=avu_sched_eco
ECO_OWN_CHECKS = check-routed-eco check-eco-spares-bad scan-shift-eco xcheck-eco \
  $(foreach grade,$(GRADES),flat-timing-eco-$(grade) check-clock-eco-$(grade) check-ir-eco-$(grade))

.PHONY: $(ECO_OWN_CHECKS) $(addprefix check-routed-eco-,$(ECO_LEVELS))
check-routed-eco: $(addprefix check-routed-eco-,$(ECO_LEVELS))

$(addprefix check-routed-eco-,$(ECO_LEVELS)): check-routed-eco-%:
	@mkdir -p $(ECO_CHECK_DIR)
	@test -f $(ECO_DIR)/$*/6_final.def || { echo "$@: no $(ECO_DIR)/$*/6_final.def"; exit 1; }
	@BLOCK_ROOT=$(ECO_DIR) PARTITION_STAGE=6_final LEVEL=$* DEF=$(ECO_DIR)/$*/6_final.def $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(ECO_CHECK_DIR)/check_floorplan_$*.log 2>&1; \
	  status=$$?; grep -E '^(pass|fail|check)' $(ECO_CHECK_DIR)/check_floorplan_$*.log; exit $$status
	tclsh scripts/check_cells.tcl $(ECO_DIR)/$*/6_final.v $(ASYNC_FLOPS_$*)

scan-shift-eco:
	@$(MAKE) --no-print-directory SCAN_ROOT=$(ECO_DIR) SCAN_STAGE=6_final CHECK_DIR=$(ECO_CHECK_DIR) \
	  $(addprefix scan-shift-,$(ECO_LEVELS))

xcheck-eco:
	@test -f $(ECO_SRC)/.patched || { echo "$@: no patched copy in $(ECO_SRC)"; exit 1; }
	@$(MAKE) --no-print-directory CHECK_DIR=$(ECO_CHECK_DIR) BENCH_RTL="$(ECO_RTL)" RTL_PARTITIONS="$(ECO_RTL_PARTITIONS)" \
	  XCHECK_NETLIST=$(ECO_DIR)/avu/6_final.v XCHECK_ARGS=+id=41565502 xcheck-rtl xcheck-netlist

# each at both grades, as the base revision's
$(foreach grade,$(GRADES),flat-timing-eco-$(grade) check-clock-eco-$(grade)): %:
	@$(MAKE) --no-print-directory $(ECO_FLAT) $(subst -eco-,-,$@)

$(addprefix check-ir-eco-,$(GRADES)): check-ir-eco-%:
	@$(MAKE) --no-print-directory IR_REPORTS="$(call ir_reports,avu_eco,avu_slice,avu_sched_eco,$*)" check-ir

# The start-up gain of ECO 1 (specification, section Late changes): the ECO testbench's +test=early_issue on
# the base RTL with +revision=1 and on the changed RTL, each with two MAC rows and with one. It prints the
# figures of the four runs and fails when a run fails; it judges no bar.
STARTUP_DIR = $(ECO_DIR)/startup
STARTUP_BUILDS = base_mac2 base_mac1 eco_mac2 eco_mac1
startup_rtl = $(if $(filter base_%,$(1)),$(BENCH_RTL),$(ECO_RTL))
startup_defines = $(if $(filter %_mac1,$(1)),+define+AVU_MAC_ROWS=1)

.PHONY: startup-gain
startup-gain: $(foreach build,$(STARTUP_BUILDS),$(STARTUP_DIR)/$(build)/avu_tb)
	@failed=0; for build in $(STARTUP_BUILDS); do \
	  case $$build in base_*) args=+revision=1 ;; *) args= ;; esac; \
	  log=$(STARTUP_DIR)/$$build/early_issue.log; \
	  $(STARTUP_DIR)/$$build/avu_tb +test=early_issue +period_ns=1 $$args > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-10s %s\n' $$build "$$(grep -E '^FIGURE (startup_cycles|mac_rows) ' $$log | tr '\n' ' ')"; \
	  else printf '%-10s FAIL %s\n' $$build "$$(grep -m1 -e ERROR -e Error $$log)"; failed=1; fi; \
	done; exit $$failed

$(STARTUP_DIR)/%/avu_tb: $(ECO_SRC)/.patched
	@mkdir -p $(@D)
	verilator $(BENCH_VERILATOR_FLAGS) $(call startup_defines,$*) -j $(BENCH_THREADS) -Mdir $(@D)/obj -o ../avu_tb \
	  $(call startup_rtl,$*) $(BENCH_MODELS) $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES)) > $(@D)/build.log 2>&1 \
	  || { grep -m5 -A3 %Error $(@D)/build.log; exit 1; }

# what the ECO stage changed at each level, counted on the routed DEFs of both revisions: cells added,
# removed, resized and moved, and nets whose wires changed
.PHONY: eco-diff
eco-diff:
	@for level in $(ECO_LEVELS); do echo "== $$level"; \
	  for def in build/$$level/6_final.def $(ECO_DIR)/$$level/6_final.def; do \
	    test -f $$def || { echo "eco-diff: no $$def"; exit 1; }; done; \
	  python3 scripts/eco_diff.py build/$$level/6_final.def $(ECO_DIR)/$$level/6_final.def || exit 1; done

# the ECO stage's check of the grid spares must fail on a spare whose tie the record moves to another net
.PHONY: check-eco-spares-bad
check-eco-spares-bad: scripts/check_grid_spares.tcl
	@mkdir -p $(ECO_CHECK_DIR)
	@test -f $(ECO_DIR)/avu_sched/base_spares.txt || { echo "$@: no $(ECO_DIR)/avu_sched/base_spares.txt"; exit 1; }
	@sed '1s/grid_spare_\([0-9]*\)_low/grid_spare_\1_elsewhere/' $(ECO_DIR)/avu_sched/base_spares.txt > $(ECO_CHECK_DIR)/spares_bad.txt
	@if LEVEL=avu_sched DB=$(ECO_DIR)/avu_sched/6_final.odb SPARES=$(ECO_CHECK_DIR)/spares_bad.txt \
	    SCAN_MAP=$(ECO_DIR)/avu_sched/base_scan.txt $(LAYOUT) scripts/check_grid_spares.tcl > $(ECO_CHECK_DIR)/spares_bad.log 2>&1; then \
	  echo "$@: the changed record passed"; exit 1; fi
	@grep -q "^fail grid_spares: .*_elsewhere" $(ECO_CHECK_DIR)/spares_bad.log || { echo "$@: the moved tie was not named"; exit 1; }
	@echo "$@: the grid spare check fails on a reconnected spare, as it must"
