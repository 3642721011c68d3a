# targets that the sign-off command does not measure, held on each level's routed database
ROUTED_LEVELS = avu_slice avu_sched avu
SIGNOFF_OUT ?= build/signoff

.PHONY: check-routed check-cells-bad check-ir check-ir-bad $(addprefix check-routed-,$(ROUTED_LEVELS))
check-routed: $(addprefix check-routed-,$(ROUTED_LEVELS)) check-floorplan-bad check-floorplan-top-bad check-cells-bad

# utilization, keep-outs, pins, layers, channels and chains, then the SLVT share and the flops
$(addprefix check-routed-,$(ROUTED_LEVELS)): check-routed-%: build/%/6_final.def build/%/6_final.v
	@$(MAKE) --no-print-directory check-floorplan-$* CHECK_STAGE=6_final
	tclsh scripts/check_cells.tcl build/$*/6_final.v $(ASYNC_FLOPS_$*)

# each bad netlist must fail, on its own fault
check-cells-bad: tests/cases/check_cells_slvt.v tests/cases/check_cells_flops.v scripts/check_cells.tcl
	@mkdir -p build/layout
	@if tclsh scripts/check_cells.tcl tests/cases/check_cells_slvt.v 0 > build/layout/check_cells_slvt.log 2>&1; then \
	  echo "check_cells passed tests/cases/check_cells_slvt.v"; exit 1; fi
	@grep -q 'SLVT is 50.0% of the cells' build/layout/check_cells_slvt.log || { echo "bad case: the SLVT share was not found"; exit 1; }
	@if tclsh scripts/check_cells.tcl tests/cases/check_cells_flops.v 0 > build/layout/check_cells_flops.log 2>&1; then \
	  echo "check_cells passed tests/cases/check_cells_flops.v"; exit 1; fi
	@grep -q 'asynchronous reset' build/layout/check_cells_flops.log || { echo "bad case: the asynchronous flop was not found"; exit 1; }
	@grep -q 'no scan twin' build/layout/check_cells_flops.log || { echo "bad case: the flop without a scan twin was not found"; exit 1; }
	@echo "check_cells fails both bad cases, as it must"

# the levels' drops add: the top and its worst partition share the 3% of each rail
IR_LIMIT = 3.0
IR_REPORTS = --top $(SIGNOFF_OUT)/avu/report.json --partition $(SIGNOFF_OUT)/avu_slice/report.json \
  --partition $(SIGNOFF_OUT)/avu_sched/report.json
IR_BAD_CASE = tests/cases/ir_sum

check-ir:
	python3 scripts/ir_sum.py $(IR_REPORTS) --limit $(IR_LIMIT)

# at each grade, from the sign-off runs of that grade: $(call ir_reports,TOP,SLICE,SCHEDULER,GRADE)
ir_reports = --top $(SIGNOFF_OUT)/$(call grade_config,$(1),$(4))/report.json \
  --partition $(SIGNOFF_OUT)/$(call grade_config,$(2),$(4))/report.json \
  --partition $(SIGNOFF_OUT)/$(call grade_config,$(3),$(4))/report.json

.PHONY: $(addprefix check-ir-,$(GRADES))
$(addprefix check-ir-,$(GRADES)): check-ir-%:
	@$(MAKE) --no-print-directory IR_REPORTS="$(call ir_reports,avu,avu_slice,avu_sched,$*)" check-ir

# the case's scheduler drops 0.62% on VDD, which with the top's 2.44% is over the limit
check-ir-bad: scripts/ir_sum.py
	@mkdir -p build/layout
	@if python3 scripts/ir_sum.py --top $(IR_BAD_CASE)/top.json --partition $(IR_BAD_CASE)/slice.json \
	    --partition $(IR_BAD_CASE)/sched.json --limit $(IR_LIMIT) > build/layout/check_ir_bad.log 2>&1; then \
	  echo "check-ir passed the bad case $(IR_BAD_CASE)"; exit 1; fi
	@grep -q '^fail ir_sum/VDD: 3.060' build/layout/check_ir_bad.log || { echo "bad case: the VDD sum was not found"; exit 1; }
	@echo "check-ir fails the bad case, as it must"
