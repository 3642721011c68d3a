CHECK_DIR = build/scansim

# cell models for netlist runs: the kit models its regular-Vt cells only, and the other flavours are the
# same functions under another suffix. dff.v repeats the kit's flops for Verilator and is left out.
KIT_CELL_FILES = $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
CELL_FILES = $(KIT_CELL_FILES) $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v
MACRO_MODEL_FILES = models/fakeram_256x128.v models/fakeregfile_128x64.v

$(CHECK_DIR)/cells/asap7_%.v: $(KIT_CELL_FILES)
	@test -n "$(KIT_CELL_FILES)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed -e 's/_75t_R\b/_75t_$*/g' -e '/^primitive/,/^endprimitive/d' $(KIT_CELL_FILES) > $@

# a simulation that hangs ends here and fails
CHECK_TIMEOUT = 600

# scan shift through every chain of a level's stitched layout, the partitions' netlists below the top
SCAN_STAGE ?= 3_place
SCAN_ROOT ?= build
SCAN_LEVELS = avu_slice avu_sched avu
SCAN_BLOCKS_avu = avu_slice avu_sched
SCAN_CASE = tests/cases/scan/scan_case

# $(call scan_shift,FOLDER,DEF,BLOCK_OPTIONS,NETLISTS): one shell command, true when every chain passed
define scan_shift
rm -f $(1)/shift.log; start=$$(date +%s); \
python3 scripts/scan_chains.py $(2) $(3) --out $(1) > $(1)/chains.txt \
  && printf '%s\n' $(CELL_FILES) $(MACRO_MODEL_FILES) $(4) tests/scan/scan_shift_tb.sv > $(1)/files.f \
  && timeout $(CHECK_TIMEOUT) $(call check_simulate,scan_shift_tb,$(1)) > $(1)/shift.log 2>&1; \
status=$$?; \
grep -E '^(chain [0-9]+: [0-9]+ flops|SCAN )' $(1)/shift.log 2>/dev/null \
  || { echo "no chain report in $(1)/shift.log"; tail -n 5 $(1)/shift.log 2>/dev/null; }; \
echo "$(1): $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/shift.log
endef

.PHONY: scan-shift scan-shift-bad $(addprefix scan-shift-,$(SCAN_LEVELS))
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-bad

# the stage DEFs are read where they lie and are not prerequisites, so that a check never starts a layout run
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v
	@mkdir -p $(CHECK_DIR)/scan/$*
	@for level in $* $(SCAN_BLOCKS_$*); do \
	  def=$(SCAN_ROOT)/$$level/$(SCAN_STAGE).def; \
	  test -f $$def || { echo "scan-shift-$*: no $$def"; exit 1; }; \
	  DESIGN=$$level DEF=$$def NETLIST=$(CHECK_DIR)/scan/$*/$$level.v BLOCK_ROOT=$(SCAN_ROOT) \
	    $(LAYOUT) scripts/write_netlist.tcl > $(CHECK_DIR)/scan/$*/$$level.netlist.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/scan/$*/$$level.netlist.log; exit 1; }; \
	done
	@$(call scan_shift,$(CHECK_DIR)/scan/$*,$(SCAN_ROOT)/$*/$(SCAN_STAGE).def,\
	  $(foreach block,$(SCAN_BLOCKS_$*),--block $(block)=$(SCAN_ROOT)/$(block)/$(SCAN_STAGE).def),\
	  $(foreach level,$(SCAN_BLOCKS_$*) $*,$(CHECK_DIR)/scan/$*/$(level).v))

# the case's good netlist must pass, and its bad one must fail on both faults: chain 0 is cut at stage 2,
# and stages 1 and 2 of chain 1 trade places, which leaves that chain's length and output unchanged
scan-shift-bad: $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v
	@mkdir -p $(CHECK_DIR)/scan/case_good $(CHECK_DIR)/scan/case_bad
	@$(call scan_shift,$(CHECK_DIR)/scan/case_good,$(SCAN_CASE).def,,$(SCAN_CASE).v) \
	  || { echo "scan-shift-bad: the good case $(SCAN_CASE).v failed"; exit 1; }
	@if $(call scan_shift,$(CHECK_DIR)/scan/case_bad,$(SCAN_CASE).def,,$(SCAN_CASE)_bad.v); then \
	  echo "scan-shift-bad: $(SCAN_CASE)_bad.v passed"; exit 1; fi
	@log=$(CHECK_DIR)/scan/case_bad/shift.log; \
	grep -q '^chain 0: .*FAIL$$' $$log || { echo "scan-shift-bad: the cut chain 0 was not found"; exit 1; }; \
	grep -q '^chain 1: stage 1 holds' $$log || { echo "scan-shift-bad: the swapped stages of chain 1 were not found"; exit 1; }
	@echo "scan-shift-bad: the bad netlist fails on both faults, as it must"

# four-state reset check of the top: RTL from an unknown start, the synthesized top with the partitions' RTL,
# and an RTL copy with one control flop's reset taken out, which must fail
XCHECK_NETLIST ?= build/avu/synth.v
# +id=HEX: the ID register of another revision
XCHECK_ARGS ?=
XCHECK_RUNS = clk_first pclk_first
XCHECK_BENCH = tests/xcheck/avu_xcheck_tb.sv
XCHECK_BAD_EDIT = tests/cases/xcheck/no_pslverr_reset.sed
XCHECK_BAD_FILE = rtl/top/avu_apb.sv
RTL_PARTITIONS = rtl/avu_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/sched/*.sv)

# $(call xcheck,FOLDER,FILES): one shell command over the release orders, true when each passed
define xcheck
printf '%s\n' $(2) > $(1)/files.f; failed=0; \
for order in $(XCHECK_RUNS); do \
  start=$$(date +%s); \
  timeout $(CHECK_TIMEOUT) $(call check_simulate,avu_xcheck_tb,$(1)) +release=$$order $(XCHECK_ARGS) > $(1)/$$order.log 2>&1; status=$$?; \
  grep -E '^(release|[0-9.]+ ns: )' $(1)/$$order.log || tail -n 5 $(1)/$$order.log; \
  if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/$$order.log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
  echo "$(1) $$order: $$verdict, $$(( $$(date +%s) - start )) s"; \
done; \
[ $$failed -eq 0 ]
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad
xcheck: xcheck-rtl xcheck-netlist xcheck-bad

xcheck-rtl:
	@mkdir -p $(CHECK_DIR)/xcheck/rtl
	@$(call xcheck,$(CHECK_DIR)/xcheck/rtl,$(BENCH_RTL) $(BENCH_MODELS) $(XCHECK_BENCH))

# the netlist is read where it lies, like the scan check's DEFs
xcheck-netlist: $(CHECK_DIR)/cells/asap7_L.v $(CHECK_DIR)/cells/asap7_SL.v
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist: no $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/xcheck/netlist
	@$(call xcheck,$(CHECK_DIR)/xcheck/netlist,$(CELL_FILES) $(MACRO_MODEL_FILES) $(RTL_PARTITIONS) $(XCHECK_NETLIST) $(XCHECK_BENCH))

xcheck-bad:
	@mkdir -p $(CHECK_DIR)/xcheck/bad
	@sed -f $(XCHECK_BAD_EDIT) $(XCHECK_BAD_FILE) > $(CHECK_DIR)/xcheck/bad/$(notdir $(XCHECK_BAD_FILE))
	@! cmp -s $(XCHECK_BAD_FILE) $(CHECK_DIR)/xcheck/bad/$(notdir $(XCHECK_BAD_FILE)) \
	  || { echo "xcheck-bad: $(XCHECK_BAD_EDIT) no longer changes $(XCHECK_BAD_FILE)"; exit 1; }
	@if $(call xcheck,$(CHECK_DIR)/xcheck/bad,$(filter-out $(XCHECK_BAD_FILE),$(BENCH_RTL)) \
	    $(CHECK_DIR)/xcheck/bad/$(notdir $(XCHECK_BAD_FILE)) $(BENCH_MODELS) $(XCHECK_BENCH)); then \
	  echo "xcheck-bad: the RTL without the reset passed"; exit 1; fi
	@grep -q 'apb_pslverr x' $(CHECK_DIR)/xcheck/bad/clk_first.log \
	  || { echo "xcheck-bad: failed, but not on apb_pslverr"; exit 1; }
	@echo "xcheck-bad: the RTL without the reset fails on apb_pslverr, as it must"
