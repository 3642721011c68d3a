# The metal revision: late change 3 on the ECO revision's routed top, built from grid spares by a change of
# the wiring alone. Its RTL, model and testbench are the ECO copy with the patches of eco/metal/, in a copy of
# their own whose build/ is build/metal; the partitions stand there as the ECO revision's.
METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(wildcard eco/metal/*.patch)
METAL_TOP = $(METAL_DIR)/avu
TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef

.SECONDARY: $(addprefix $(METAL_TOP)/,patch.v synth.v 5_patch.def 5_scratch.def 5_scratch_routed.def 6_final.def \
  6_final.odb 6_final.gds)

.PHONY: metal-src metal-synth metal-layout metal-compare-bad bench-metal equiv-metal equiv-metal-bad
metal-src: $(METAL_SRC)/.patched

$(METAL_SRC)/.patched: $(ECO_SRC)/.patched $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	ln -sfn .. $(METAL_SRC)/build
	ln -sfn ../avu_slice $(METAL_DIR)/avu_slice
	ln -sfn ../eco/avu_sched $(METAL_DIR)/avu_sched
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	touch $@

# the changed RTL synthesized whole, which the routed netlist is proved against
metal-synth: $(METAL_TOP)/synth.v
$(METAL_TOP)/synth.v: $(METAL_SRC)/.patched
	@mkdir -p $(@D)
	cd $(METAL_SRC) && $(SYNTHESIZE) avu build/avu $(SYNTH_THREADS) > build/avu/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|worst slack)' $(@D)/synth_results.txt

# the patch as gates of the spare clusters' kinds
$(METAL_TOP)/patch.v: flow/avu/metal_patch.sv tools/synth_patch.tcl
	@mkdir -p $(@D)/logs
	$(SYNTHESIZE_PATCH) flow/avu/metal_patch.sv avu_metal_patch $(@D) > $(@D)/logs/patch_synth.log 2>&1 \
	  || { tail -30 $(@D)/logs/patch_synth.log; exit 1; }

# the terms that the ECO top's access logic already computes, as its nets
$(METAL_TOP)/shared_nets.tcl: $(ECO_DIR)/avu/6_final.odb scripts/metal_share.py flow/avu/metal_shared.txt
	@mkdir -p $(@D)/reports
	python3 scripts/metal_share.py $(ASAP7)/lib/NLDM $(ECO_DIR)/avu/6_final.v flow/avu/metal_shared.txt $@.tmp \
	  > $(@D)/reports/metal_shared.rpt || { cat $(@D)/reports/metal_shared.rpt; rm -f $@.tmp; exit 1; }
	cat $(@D)/reports/metal_shared.rpt
	mv $@.tmp $@

# the search must fail on a term that no net computes
.PHONY: metal-share-bad
metal-share-bad: $(ECO_DIR)/avu/6_final.odb
	@mkdir -p build/layout
	@{ cat flow/avu/metal_shared.txt; echo 'term missing paddr[2] ^ paddr[3] ^ paddr[4]'; } > build/layout/metal_shared_bad.txt
	@if python3 scripts/metal_share.py $(ASAP7)/lib/NLDM $(ECO_DIR)/avu/6_final.v build/layout/metal_shared_bad.txt \
	    build/layout/metal_shared_bad.tcl > build/layout/metal_share_bad.log 2>&1; then \
	  echo "metal-share-bad: a term that no net computes was found"; exit 1; fi
	@grep -q "^metal_share: no net computes missing = " build/layout/metal_share_bad.log \
	  || { echo "metal-share-bad: the missing term was not named"; cat build/layout/metal_share_bad.log; exit 1; }
	@echo "metal-share-bad: the search fails on a term that no net computes, as it must"

# spares wired on the routed ECO top, the changed nets unrouted; the changed paths timed on estimates
METAL_LIBRARY = flow/avu/metal.tcl flow/lib/metal.tcl flow/lib/eco.tcl flow/lib/scan.tcl tools/layout_hooks.tcl
$(METAL_TOP)/5_patch.def: $(ECO_DIR)/avu/6_final.odb $(METAL_TOP)/patch.v $(METAL_TOP)/shared_nets.tcl $(METAL_LIBRARY)
	@mkdir -p $(@D)/logs
	BLOCK_ROOT=$(ECO_DIR) BUILD_DIR=$(@D) STAGE=patch $(LAYOUT) flow/avu/metal.tcl > $(@D)/logs/5_patch.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/5_patch.log; exit 1; }
	@grep '^metal:' $(@D)/logs/5_patch.log

# every other net held as fixed special wiring while the changed ones are routed, then their wiring spliced
# into the patched design, which must differ from the ECO top in the changed nets alone
$(METAL_TOP)/5_scratch.def: $(METAL_TOP)/5_patch.def scripts/metal_nets.py
	python3 scripts/metal_nets.py scratch $< $(TECH_LEF) $(@D)/changed_nets.txt $@

$(METAL_TOP)/5_scratch_routed.def: $(METAL_TOP)/5_scratch.def
	BLOCK_ROOT=$(ECO_DIR) BUILD_DIR=$(@D) STAGE=route $(LAYOUT) flow/avu/metal.tcl > $(@D)/logs/5_route.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/5_route.log; exit 1; }
	@violations=$$(grep -c '^violation type' $(@D)/reports/metal_route_drc.rpt); \
	  echo "router violations $$violations"; test $$violations -eq 0

$(METAL_TOP)/6_final.def: $(METAL_TOP)/5_scratch_routed.def
	python3 scripts/metal_nets.py splice $(@D)/5_patch.def $< $(@D)/changed_nets.txt $@.tmp
	python3 scripts/metal_nets.py compare $(ECO_DIR)/avu/6_final.def $@.tmp $(@D)/changed_nets.txt \
	  > $(@D)/reports/metal_nets.rpt || { cat $(@D)/reports/metal_nets.rpt; rm -f $@.tmp; exit 1; }
	tail -n 1 $(@D)/reports/metal_nets.rpt
	python3 scripts/metal_nets.py layers $(ECO_DIR)/avu/6_final.def $@.tmp $(@D)/changed_nets.txt > $(@D)/reports/metal_layers.rpt
	mv $@.tmp $@

$(METAL_TOP)/6_final.odb: $(METAL_TOP)/6_final.def
	BLOCK_ROOT=$(ECO_DIR) BUILD_DIR=$(@D) STAGE=final $(LAYOUT) flow/avu/metal.tcl > $(@D)/logs/6_final.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/6_final.log; exit 1; }

$(METAL_TOP)/6_final.gds: $(METAL_TOP)/6_final.odb flow/lib/merge_gds.py $(ECO_DIR)/avu_sched/6_final.gds build/avu_slice/6_final.gds
	klayout -zz -r flow/lib/merge_gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(@D)/6_final.def -rd gds=$@ \
	  -rd lefs="$(GDS_LEFS) build/avu_slice/abstract/avu_slice.lef $(ECO_DIR)/avu_sched/abstract/avu_sched.lef" \
	  -rd cells="$(GDS_CELLS) build/avu_slice/6_final.gds $(ECO_DIR)/avu_sched/6_final.gds" \
	  -rd empty='(fakeram|fakeregfile).*' > $(@D)/logs/6_gds.log 2>&1 || { tail -n 30 $(@D)/logs/6_gds.log; rm -f $@; exit 1; }

metal-layout: $(METAL_TOP)/6_final.gds
	@cat $(METAL_TOP)/reports/metal_cells.rpt | head -n 12
	@tail -n 1 $(METAL_TOP)/reports/metal_nets.rpt

# the wiring check must fail when a changed net is left off its list
metal-compare-bad: $(METAL_TOP)/6_final.def
	@mkdir -p build/layout
	@grep -v " removed$$" $(METAL_TOP)/changed_nets.txt | tail -n +2 > build/layout/metal_changed_bad.txt
	@if python3 scripts/metal_nets.py compare $(ECO_DIR)/avu/6_final.def $< build/layout/metal_changed_bad.txt \
	    > build/layout/metal_compare_bad.log 2>&1; then \
	  echo "metal-compare-bad: a changed net off the list passed"; exit 1; fi
	@grep -q "^other net $$(grep -v " removed$$" $(METAL_TOP)/changed_nets.txt | head -n 1): " build/layout/metal_compare_bad.log \
	  || { echo "metal-compare-bad: the net left off was not named"; exit 1; }
	@echo "metal-compare-bad: the wiring check fails with a changed net off its list, as it must"

# the testbench of the metal revision, with the runs of its design file
METAL_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/avu_metal_eco.json"))["bench"]["plusargs"]))')
METAL_BENCH_DIR = $(METAL_DIR)/tb

$(METAL_BENCH_DIR)/avu_tb: $(METAL_SRC)/.patched
	@mkdir -p $(@D)
	cd $(METAL_SRC) && verilator $(BENCH_VERILATOR_FLAGS) -j $(BENCH_THREADS) -Mdir ../tb/obj -o ../avu_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > ../tb/build.log 2>&1 || { grep -m5 -A3 %Error ../tb/build.log; exit 1; }

bench-metal: BENCH_RUNS = $(METAL_BENCH_RUNS)
bench-metal: $(METAL_BENCH_DIR)/avu_tb
	$(call bench_runs,$<,$(<D))

# the routed netlist against the changed RTL, in the copy; the ECO top, which answers 0x028 with an error and
# read data 0, must fail at PSLVERR or at PRDATA[0], whichever the checker reports
equiv-metal: $(METAL_TOP)/6_final.odb $(METAL_SRC)/.patched
	cd $(METAL_SRC) && $(PROVE) avu build/avu/6_final.v build/avu/equiv_final

equiv-metal-bad: $(ECO_DIR)/avu/6_final.odb $(METAL_SRC)/.patched
	@if cd $(METAL_SRC) && $(PROVE) avu $(abspath $(ECO_DIR)/avu/6_final.v) build/avu/equiv_bad > build/avu/equiv_bad.log 2>&1; then \
	  echo "equiv-metal-bad: the ECO top passed against the metal RTL"; exit 1; fi
	@cd $(METAL_SRC) && { $(PROOF_FAILED_AT) build/avu/equiv_bad 'apb_pslverr' 2> /dev/null \
	  || $(PROOF_FAILED_AT) build/avu/equiv_bad 'apb_prdata[0]'; }
	@echo "equiv-metal-bad: the ECO top differs from the metal RTL, as it must"

# The project's own checks on the metal revision, as on the ECO revision's: the routed top, scan shift through
# every chain, the four-state reset check on the changed RTL and the routed top, flat timing and the clock on
# the command's netlists and extraction, and the IR sum, at both grades where they time the design.
METAL_CHECK_DIR = $(METAL_DIR)/checks
METAL_RTL = $(addprefix $(METAL_SRC)/,$(BENCH_RTL))
METAL_RTL_PARTITIONS = $(addprefix $(METAL_SRC)/,$(RTL_PARTITIONS))
METAL_FLAT = FLAT_FROM=signoff FLAT_DIR=$(METAL_CHECK_DIR)/timing FLAT_FOLDER_avu=avu_metal_eco FLAT_FOLDER_avu_sched=avu_sched_eco
METAL_OWN_CHECKS = check-routed-metal scan-shift-metal xcheck-metal metal-compare-bad metal-share-bad \
  $(foreach grade,$(GRADES),flat-timing-metal-$(grade) check-clock-metal-$(grade) check-ir-metal-$(grade))

.PHONY: $(METAL_OWN_CHECKS)
check-routed-metal:
	@mkdir -p $(METAL_CHECK_DIR)
	@test -f $(METAL_TOP)/6_final.def || { echo "$@: no $(METAL_TOP)/6_final.def"; exit 1; }
	@BLOCK_ROOT=$(METAL_DIR) PARTITION_STAGE=6_final LEVEL=avu DEF=$(METAL_TOP)/6_final.def SPARES_USED=$(METAL_TOP)/spares_used.txt \
	  $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(METAL_CHECK_DIR)/check_floorplan_avu.log 2>&1; \
	  status=$$?; grep -E '^(pass|fail|check)' $(METAL_CHECK_DIR)/check_floorplan_avu.log; exit $$status
	tclsh scripts/check_cells.tcl $(METAL_TOP)/6_final.v $(ASYNC_FLOPS_avu)

scan-shift-metal:
	@$(MAKE) --no-print-directory SCAN_ROOT=$(METAL_DIR) SCAN_STAGE=6_final CHECK_DIR=$(METAL_CHECK_DIR) scan-shift-avu

xcheck-metal:
	@test -f $(METAL_SRC)/.patched || { echo "$@: no patched copy in $(METAL_SRC)"; exit 1; }
	@$(MAKE) --no-print-directory CHECK_DIR=$(METAL_CHECK_DIR) BENCH_RTL="$(METAL_RTL)" RTL_PARTITIONS="$(METAL_RTL_PARTITIONS)" \
	  XCHECK_NETLIST=$(METAL_TOP)/6_final.v XCHECK_ARGS=+id=41565503 xcheck-rtl xcheck-netlist

$(foreach grade,$(GRADES),flat-timing-metal-$(grade) check-clock-metal-$(grade)): %:
	@$(MAKE) --no-print-directory $(METAL_FLAT) $(subst -metal-,-,$@)

$(addprefix check-ir-metal-,$(GRADES)): check-ir-metal-%:
	@$(MAKE) --no-print-directory IR_REPORTS="$(call ir_reports,avu_metal_eco,avu_slice,avu_sched_eco,$*)" check-ir

# the picture of the change: the top's partitions, every grid spare, the spares wired (red) and the changed
# nets' wiring on M2-M3 (green), M4-M5 (blue) and M6-M7 (orange)
.PHONY: picture-metal
picture-metal: runs/avu_metal.png
runs/avu_metal.png: $(METAL_TOP)/6_final.def scripts/metal_picture.py
	klayout -zz -r scripts/metal_picture.py -rd def=$< -rd changed=$(METAL_TOP)/changed_nets.txt \
	  -rd spares=$(METAL_TOP)/spares_used.txt -rd out=$@ \
	  -rd lefs="build/avu_slice/abstract/avu_slice.lef $(ECO_DIR)/avu_sched/abstract/avu_sched.lef"
	@test -s $@
