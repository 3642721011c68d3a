# flat timing of every level's routed netlist and parasitics, one session for each mode and corner.
# FLAT_FROM=signoff takes the sign-off runs' own netlists and extraction (build/signoff/LEVEL) instead.
FLAT_LEVELS = avu avu_slice avu_sched
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_DIR = build/timing
FLAT_SCRIPT = scripts/flat_timing.tcl
FLAT_FROM ?= build
# the sign-off run's folder of each level: its configuration (FLAT_FOLDER_LEVEL, or the level's name) at the
# grade FLAT_GRADE
FLAT_GRADE ?= 1000mhz
flat_folder = $(call grade_config,$(or $(FLAT_FOLDER_$(1)),$(1)),$(FLAT_GRADE))
ifeq ($(FLAT_FROM),signoff)
FLAT_ROOT ?= build/signoff
flat_netlist = $(FLAT_ROOT)/$(call flat_folder,$(1))/layout/final.v
flat_spef = $(FLAT_ROOT)/$(call flat_folder,$(1))/parasitics/$(2).spef
else
FLAT_ROOT ?= build
flat_netlist = $(FLAT_ROOT)/$(1)/6_final.v
flat_spef = $(FLAT_ROOT)/$(1)/6_final.spef
endif

# $(call flat_session,MODE,CORNER,CHECKS,NAME,EXTRA_SDC): one session, its pass and fail lines, its status
define flat_session
MODE=$(1) CORNER=$(2) CHECKS="$(3)" EXTRA_SDC="$(5)" REPORT=$(FLAT_DIR)/$(4).rpt \
  FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(level) $(call flat_netlist,$(level)))" \
  FLAT_SPEFS="$(foreach level,$(FLAT_LEVELS),$(level) $(call flat_spef,$(level),$(2)))" \
  $(LAYOUT) $(FLAT_SCRIPT) > $(FLAT_DIR)/$(4).log 2>&1; \
status=$$?; grep -E '^(pass|fail)' $(FLAT_DIR)/$(4).log | sed 's/^/$(4) /' \
  || { echo "$(4): no result, see $(FLAT_DIR)/$(4).log"; tail -n 5 $(FLAT_DIR)/$(4).log; }; \
[ $$status -eq 0 ]
endef

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing check-clock flat-timing-bad check-clock-bad \
  $(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix check-clock-,$(FLAT_CORNERS))
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

# the layout results are read where they lie and are not prerequisites, so that a check never starts a layout run
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),timing,$*)

check-clock: $(addprefix check-clock-,$(FLAT_CORNERS))

$(addprefix check-clock-,$(FLAT_CORNERS)): check-clock-%: $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_session,func,$*,clock,clock_$*)

# both checks at each grade, at its period and in a folder of their own; from the sign-off runs, each level's
# run at that grade
.PHONY: $(addprefix flat-timing-,$(GRADES)) $(addprefix check-clock-,$(GRADES))
$(addprefix flat-timing-,$(GRADES)): flat-timing-%:
	@$(MAKE) --no-print-directory CLK_PERIOD=$(GRADE_PERIOD_$*) FLAT_GRADE=$* FLAT_DIR=$(FLAT_DIR)/$* flat-timing

$(addprefix check-clock-,$(GRADES)): check-clock-%:
	@$(MAKE) --no-print-directory CLK_PERIOD=$(GRADE_PERIOD_$*) FLAT_GRADE=$* FLAT_DIR=$(FLAT_DIR)/$* check-clock

# Each bad case must fail on the fault that was put into it, with the design read in whole. The late
# scheduler tree must fail hold, at the scheduler's pins or inside it.
FLAT_BAD_DIR = tests/cases/flat_timing
FLAT_BAD_SDC = $(FLAT_BAD_DIR)/late_sched_tree.sdc
CLOCK_BAD_SDC = $(FLAT_BAD_DIR)/late_slice_tree.sdc

flat-timing-bad: $(FLAT_SCRIPT) $(FLAT_BAD_SDC)
	@mkdir -p $(FLAT_DIR)
	@if $(call flat_session,func,SS,timing,bad_func_SS,$(FLAT_BAD_SDC)); then \
	  echo "flat-timing passed the bad case $(FLAT_BAD_SDC)"; exit 1; fi
	@log=$(FLAT_DIR)/bad_func_SS.log; \
	grep -q '^fail hold: ' $$log || { echo "flat-timing-bad: no hold miss"; exit 1; }; \
	! grep -E '^fail (inputs|linked|annotation|clocked)' $$log || { echo "flat-timing-bad: failed for another reason"; exit 1; }
	@echo "flat-timing fails the bad case on hold, as it must"

check-clock-bad: $(FLAT_SCRIPT) $(CLOCK_BAD_SDC)
	@mkdir -p $(FLAT_DIR)
	@if $(call flat_session,func,SS,clock,bad_clock_SS,$(CLOCK_BAD_SDC)); then \
	  echo "check-clock passed the bad case $(CLOCK_BAD_SDC)"; exit 1; fi
	@log=$(FLAT_DIR)/bad_clock_SS.log; \
	grep -q '^fail insertion clk u_slice2:' $$log || { echo "check-clock-bad: u_slice2 insertion not found"; exit 1; }; \
	grep -q '^fail skew clk:' $$log || { echo "check-clock-bad: skew not found"; exit 1; }; \
	! grep '^fail' $$log | grep -v -E '^fail (insertion clk u_slice2|skew clk):' \
	  || { echo "check-clock-bad: failed for another reason"; exit 1; }
	@echo "check-clock fails the bad case on u_slice2's insertion and the skew, as it must"
