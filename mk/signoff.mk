# the whole sign-off from a clean checkout: every level to GDS and views, the command on each configuration
# in turn (each level at the 1.0 GHz and the 1.1 GHz grade, on the same layout), then the project's own checks
# on the routed layouts. Every step runs, and build/signoff/steps.txt keeps each verdict; only SIGNOFF PASS
# counts for a configuration. Each run writes its figures to runs/signoff.csv, which is committed with the
# run's record. 'make release' is the same flow with the release bars in place of the recording.
SIGNOFF_JOBS ?= 6
SIGNOFF_RUN_FLAGS ?= --record
SIGNOFF_LEVELS = avu_slice avu_sched avu
# a partition's configurations come before the top's, whose levels check and power read their runs
SIGNOFF_CONFIGS = $(foreach level,$(SIGNOFF_LEVELS),$(foreach grade,$(GRADES),$(call grade_config,$(level),$(grade))))
# the checks that time the design or read its power run at each grade; the others read only the layout,
# the netlists and the shift period, which both grades share
OWN_CHECKS = check-routed check-bumps check-bumps-bad scan-shift xcheck \
  $(foreach grade,$(GRADES),flat-timing-$(grade) check-clock-$(grade) check-ir-$(grade)) \
  flat-timing-bad check-clock-bad check-ir-bad

.PHONY: signoff signoff-layout $(addprefix signoff-,$(SIGNOFF_CONFIGS))
signoff-layout:
	$(MAKE) --no-print-directory BACKEND_LEVELS="$(SIGNOFF_LEVELS)" ABSTRACT_STAGE=6_final \
	  final-avu_slice views-avu_slice final-avu_sched views-avu_sched final-avu

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) > build/signoff/$*.log 2>&1; \
	  verdict=$$(tail -n 1 build/signoff/$*.log); echo "$*: $$verdict"; case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1 ;; esac

# the ECO revision after the base: its layout on the base's routed databases, the command on each
# changed level at both grades, its equivalence proofs, testbench and the project's own checks, then the
# hand-off views of both revisions
ECO_SIGNOFF_LEVELS = avu_sched_eco avu_eco
ECO_SIGNOFF_CONFIGS = $(foreach level,$(ECO_SIGNOFF_LEVELS),$(foreach grade,$(GRADES),$(call grade_config,$(level),$(grade))))
ECO_STEPS = eco-layout $(addprefix signoff-,$(ECO_SIGNOFF_CONFIGS)) equiv-eco equiv-eco-bad bench-eco \
  $(ECO_OWN_CHECKS)

# the metal revision after the ECO revision, on its routed top, then the hand-off views of all three
METAL_SIGNOFF_CONFIGS = $(foreach grade,$(GRADES),$(call grade_config,avu_metal_eco,$(grade)))
METAL_STEPS = metal-layout metal-synth $(addprefix signoff-,$(METAL_SIGNOFF_CONFIGS)) equiv-metal equiv-metal-bad \
  bench-metal $(METAL_OWN_CHECKS) handoff

$(addprefix signoff-,$(ECO_SIGNOFF_CONFIGS) $(METAL_SIGNOFF_CONFIGS)): signoff-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) > build/signoff/$*.log 2>&1; \
	  verdict=$$(tail -n 1 build/signoff/$*.log); echo "$*: $$verdict"; case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1 ;; esac

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/steps.txt
	@for step in signoff-layout $(addprefix signoff-,$(SIGNOFF_CONFIGS)); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> build/signoff/steps.txt; \
	  else echo "fail $$step" >> build/signoff/steps.txt; fi; \
	done
	@for step in $(OWN_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory SCAN_STAGE=6_final XCHECK_NETLIST=build/avu/6_final.v FLAT_FROM=signoff $$step; then \
	    echo "pass $$step" >> build/signoff/steps.txt; \
	  else echo "fail $$step" >> build/signoff/steps.txt; fi; \
	done
	@for step in $(ECO_STEPS) $(METAL_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "pass $$step" >> build/signoff/steps.txt; \
	  else echo "fail $$step" >> build/signoff/steps.txt; fi; \
	done
	@cat build/signoff/steps.txt
	@! grep -q '^fail' build/signoff/steps.txt

# the top's bump pads for the IR check, written by their generator
signoff/avu.power.toml: scripts/bump_sources.py
	python3 $< > $@

# every feed point on an M9 strap of its own net, and the case with the rails swapped must fail
.PHONY: check-bumps check-bumps-bad
check-bumps: build/avu/6_final.def
	python3 scripts/bump_sources.py --check $<
	python3 scripts/bump_sources.py | cmp -s - signoff/avu.power.toml || { echo "signoff/avu.power.toml is not its generator's output"; exit 1; }

check-bumps-bad: tests/cases/bumps/swapped_rails.def scripts/bump_sources.py
	@mkdir -p build/layout
	@if python3 scripts/bump_sources.py --check $< > build/layout/check_bumps_bad.log 2>&1; then \
	  echo "check-bumps passed the bad case $<"; exit 1; fi
	@grep -q 'VDD point (11.25, 17.00) is on no M9 strap of VDD' build/layout/check_bumps_bad.log \
	  || { echo "bad case: the missing VDD feed point was not found"; exit 1; }
	@echo "check-bumps fails the bad case, as it must"

# The release bars on every configuration of the three revisions: the whole flow of 'make signoff' from a clean
# checkout, each configuration run with --release instead of --record, so that its main figures are compared
# with those that runs/signoff.csv holds from the last recording, and nothing may stand open. The own checks
# and the other steps run as in 'make signoff'. release-NAME runs one configuration on the current build.
RELEASE_CONFIGS = $(SIGNOFF_CONFIGS) $(ECO_SIGNOFF_CONFIGS) $(METAL_SIGNOFF_CONFIGS)

.PHONY: release $(addprefix release-,$(RELEASE_CONFIGS))
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release

$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release/$* > build/signoff/release_$*.log 2>&1; \
	  verdict=$$(tail -n 1 build/signoff/release_$*.log); echo "release $*: $$verdict"; case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1 ;; esac
