LAYOUT_LEVELS = avu_slice avu_sched avu
# the ECO and metal stages' scripts are prerequisites of those revisions' stages only, and the hold-cell trim of
# the top's routing stage only
LAYOUT_LIBRARY = $(filter-out flow/lib/eco.tcl flow/lib/eco_stage.tcl flow/lib/trim_hold.tcl flow/lib/metal.tcl,$(wildcard flow/lib/*.tcl)) \
  tools/layout_hooks.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# partition views that the top is placed against, from the routed partitions
ABSTRACT_STAGE ?= 6_final
BLOCK_VIEWS_avu = $(foreach block,avu_slice avu_sched, \
  build/$(block)/abstract/$(block).lef build/$(block)/abstract/$(block)_SS.lib build/$(block)/abstract/$(block)_FF.lib)

.SECONDEXPANSION:
# no stage output is intermediate, the netlists included
.PRECIOUS: build/%/synth.v build/%/2_floorplan.odb build/%/2_floorplan.def build/%/3_gpl.odb build/%/3_gpl.def \
  build/%/3_place.odb build/%/3_place.def runs/%_place.png

.PHONY: floorplan gpl place picture picture-overview picture-final
floorplan: $(addprefix floorplan-,$(LAYOUT_LEVELS))
gpl: $(addprefix gpl-,$(LAYOUT_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))
picture: $(addprefix picture-,$(LAYOUT_LEVELS))

floorplan-%: build/%/2_floorplan.odb
	@grep -E '^(utilization|scan:|macro )' build/$*/logs/2_floorplan.log

gpl-%: build/%/3_gpl.odb
	@grep -E '^(utilization|scan:)' build/$*/logs/3_gpl.log

place-%: build/%/3_place.odb
	@grep -E '^(utilization|worst slack|tns)' build/$*/logs/3_place.log

picture-%: runs/%_place.png
	@true

picture-overview: runs/overview.png
	@true

picture-final: runs/avu_final.png
	@true

# each stage saves a database and a DEF, and a later stage starts from the one before it
build/%/2_floorplan.odb build/%/2_floorplan.def: build/%/synth.v flow/%/setup.tcl flow/%/floorplan.tcl \
    constraints/%.sdc constraints/%.drivers.sdc $(LAYOUT_LIBRARY) $$(BLOCK_VIEWS_$$*)
	@mkdir -p $(@D)/logs
	$(LAYOUT) flow/$*/floorplan.tcl > $(@D)/logs/2_floorplan.log 2>&1 || { tail -n 30 $(@D)/logs/2_floorplan.log; exit 1; }

build/%/3_gpl.odb build/%/3_gpl.def: build/%/2_floorplan.odb flow/%/place.tcl
	STAGE=gpl $(LAYOUT) flow/$*/place.tcl > $(@D)/logs/3_gpl.log 2>&1 || { tail -n 30 $(@D)/logs/3_gpl.log; exit 1; }

build/%/3_place.odb build/%/3_place.def: build/%/3_gpl.odb flow/%/place.tcl
	STAGE=place $(LAYOUT) flow/$*/place.tcl > $(@D)/logs/3_place.log 2>&1 || { tail -n 30 $(@D)/logs/3_place.log; exit 1; }

# the small picture at the head of the README: one slice, where the cells still show at this scale
runs/overview.png: build/avu_slice/3_place.def flow/lib/picture.tcl
	LEVEL=avu_slice PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 $(PICTURE) flow/lib/picture.tcl > build/avu_slice/logs/picture_overview.log 2>&1
	@test -s $@

# the routed top, with its signal wires and the partitions' outlines
runs/avu_final.png: build/avu/6_final.def flow/lib/picture.tcl
	LEVEL=avu PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=0.5 PICTURE_ROUTED=1 $(PICTURE) flow/lib/picture.tcl > build/avu/logs/picture_final.log 2>&1
	@test -s $@

runs/%_place.png: build/%/3_place.def flow/lib/picture.tcl
	LEVEL=$* PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE) flow/lib/picture.tcl > build/$*/logs/picture.log 2>&1
	@test -s $@

# abstracts: one session for each corner, from the constraints without the driving cells
define abstract_rules
build/$(1)/abstract/$(1).lef build/$(1)/abstract/$(1)_SS.lib &: build/$(1)/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	LEVEL=$(1) STAGE=$(ABSTRACT_STAGE) CORNER=SS $$(LAYOUT) flow/lib/abstract.tcl > build/$(1)/logs/abstract_SS.log 2>&1 || { tail -n 30 build/$(1)/logs/abstract_SS.log; exit 1; }

build/$(1)/abstract/$(1)_FF.lib: build/$(1)/abstract/$(1).lef
	LEVEL=$(1) STAGE=$(ABSTRACT_STAGE) CORNER=FF $$(LAYOUT) flow/lib/abstract.tcl > build/$(1)/logs/abstract_FF.log 2>&1 || { tail -n 30 build/$(1)/logs/abstract_FF.log; exit 1; }

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/abstract/$(1)_FF.lib
endef
$(foreach level,avu_slice avu_sched,$(eval $(call abstract_rules,$(level))))

# floorplan and scan targets held against the flow's settings; CI reaches global placement of the slice only
CHECK_FLOORPLAN_LEVELS ?= avu_slice
CHECK_STAGE ?= 3_gpl
CHECK_BAD_CASE = tests/cases/check_floorplan/avu_slice_bad.def

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(addprefix check-floorplan-,$(CHECK_FLOORPLAN_LEVELS)) check-floorplan-bad

check-floorplan-%: build/%/$(CHECK_STAGE).def scripts/check_floorplan.tcl flow/%/setup.tcl
	LEVEL=$* DEF=$< $(LAYOUT) scripts/check_floorplan.tcl > build/$*/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|fail|check)' build/$*/logs/check_floorplan.log; exit $$status

# the bad case must fail, and for the faults that were put into it
check-floorplan-bad: $(CHECK_BAD_CASE) scripts/check_floorplan.tcl
	@mkdir -p build/layout
	@if LEVEL=avu_slice DEF=$(CHECK_BAD_CASE) $(LAYOUT) scripts/check_floorplan.tcl > build/layout/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed the bad case $(CHECK_BAD_CASE)"; exit 1; fi
	@for fault in utilization orientation pin_side keep_out chain_domain chain_end routing_layer \
	    spare_cells spare_distance spare_ties spare_clock; do \
	  grep -q "^fail $$fault" build/layout/check_floorplan_bad.log || { echo "bad case: fault $$fault not found"; exit 1; }; \
	done
	@grep -q "^fail routing_layer: .*first_q M6" build/layout/check_floorplan_bad.log || { echo "bad case: the wire on M6 was not found"; exit 1; }
	@grep -q "^fail spare_clock: .*grid_spare_0_0_SDFHx1 from cell u_gate.u_icg" build/layout/check_floorplan_bad.log \
	  || { echo "bad case: the spare flop behind a clock gate was not found"; exit 1; }
	@echo "check-floorplan fails the bad case, as it must"

# the top's bad case needs the partitions' LEFs, so it runs with the full build only: u_slice1 stands 6 um
# east of its place, which widens the channel beside u_slice0 over the limit
CHECK_TOP_BAD_CASE = tests/cases/check_floorplan/avu_bad.def

.PHONY: check-floorplan-top-bad
check-floorplan-top-bad: $(CHECK_TOP_BAD_CASE) scripts/check_floorplan.tcl $(filter %.lef,$(BLOCK_VIEWS_avu))
	@mkdir -p build/layout
	@if LEVEL=avu DEF=$(CHECK_TOP_BAD_CASE) $(LAYOUT) scripts/check_floorplan.tcl > build/layout/check_floorplan_top_bad.log 2>&1; then \
	  echo "check-floorplan passed the bad case $(CHECK_TOP_BAD_CASE)"; exit 1; fi
	@grep -q "^fail channel: .*u_slice0 east" build/layout/check_floorplan_top_bad.log || { echo "top bad case: the wide channel was not found"; exit 1; }
	@echo "check-floorplan fails the top's bad case, as it must"

# the fewest spare clusters that could reach the top's logic, against its grid
.PHONY: spare-cover
spare-cover: build/avu/6_final.odb flow/avu/spare_cover.tcl scripts/spare_cover.py
	@mkdir -p build/avu/reports
	COVER_DATA=build/avu/reports/spare_cover.data $(LAYOUT) flow/avu/spare_cover.tcl > build/avu/logs/spare_cover.log 2>&1 \
	  || { tail -n 30 build/avu/logs/spare_cover.log; exit 1; }
	python3 scripts/spare_cover.py build/avu/reports/spare_cover.data | tee build/avu/reports/spare_cover.txt
