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
