BACKEND_LEVELS = avu_slice avu_sched
CLOCK_LIBRARY = flow/lib/corners.tcl flow/lib/cts.tcl
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
GDS_CELLS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PRECIOUS: build/%/4_1_tree.odb build/%/4_1_tree.def build/%/4_cts.odb build/%/4_cts.def build/%/5_1_grt.odb \
  build/%/5_1_grt.def build/%/5_route.odb build/%/5_route.def build/%/6_final.odb build/%/6_final.def build/%/6_final.gds

.PHONY: cts grt route final views
cts: $(addprefix cts-,$(BACKEND_LEVELS))
grt: $(addprefix grt-,$(BACKEND_LEVELS))
route: $(addprefix route-,$(BACKEND_LEVELS))
final: $(addprefix final-,$(BACKEND_LEVELS))
views: $(addprefix views-,$(filter-out avu,$(BACKEND_LEVELS)))

cts-%: build/%/4_cts.odb
	@grep -E '^(utilization|slow|fast)' build/$*/reports/4_1_tree.rpt

grt-%: build/%/5_1_grt.odb
	@grep -E 'GRT-9010|GRT-9011|GRT-0018' build/$*/logs/5_1_grt.log | tail -n 3
	@grep -E '^(utilization|slow|fast)' build/$*/reports/5_1_grt.rpt

# the router's own count of what is left decides
route-%: build/%/5_route.odb
	@grep -E '^(utilization|slow|fast)' build/$*/reports/5_1_grt.rpt
	@violations=$$(grep -c '^violation type' build/$*/reports/5_route_drc.rpt); \
	  echo "router violations $$violations"; test $$violations -eq 0

final-%: build/%/6_final.gds
	@grep -E '^(utilization|slow|fast)' build/$*/reports/6_final.rpt

# clock tree with the functional constraints, then a hold pass in shift mode
build/%/4_1_tree.odb build/%/4_1_tree.def: build/%/3_place.odb flow/%/clock.tcl flow/%/setup.tcl $(CLOCK_LIBRARY) constraints/%.sdc
	STAGE=tree $(LAYOUT) flow/$*/clock.tcl > $(@D)/logs/4_1_tree.log 2>&1 || { tail -n 30 $(@D)/logs/4_1_tree.log; exit 1; }

build/%/4_cts.odb build/%/4_cts.def: build/%/4_1_tree.odb constraints/%.shift.sdc
	STAGE=shift $(LAYOUT) flow/$*/clock.tcl > $(@D)/logs/4_cts.log 2>&1 || { tail -n 30 $(@D)/logs/4_cts.log; exit 1; }

# global route alone, to judge a change before detailed routing
build/%/5_1_grt.odb build/%/5_1_grt.def: build/%/4_cts.odb flow/%/route.tcl flow/lib/route.tcl
	STAGE=grt $(LAYOUT) flow/$*/route.tcl > $(@D)/logs/5_1_grt.log 2>&1 || { tail -n 30 $(@D)/logs/5_1_grt.log; exit 1; }

build/%/5_route.odb build/%/5_route.def: build/%/4_cts.odb flow/%/route.tcl flow/lib/route.tcl
	STAGE=route $(LAYOUT) flow/$*/route.tcl > $(@D)/logs/5_route.log 2>&1 || { tail -n 30 $(@D)/logs/5_route.log; exit 1; }

build/%/6_final.odb build/%/6_final.def: build/%/5_route.odb flow/%/final.tcl flow/lib/final.tcl
	$(LAYOUT) flow/$*/final.tcl > $(@D)/logs/6_final.log 2>&1 || { tail -n 30 $(@D)/logs/6_final.log; exit 1; }

# the memories have no layout in the kit and stay empty cells
build/%/6_final.gds: build/%/6_final.def flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$< -rd gds=$@ \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd empty='(fakeram|fakeregfile).*' > $(@D)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/6_gds.log; rm -f $@; exit 1; }

# the top times its partitions with their views at each corner, and its GDS takes in their routed GDS
BLOCK_LEFS_avu = build/avu_slice/abstract/avu_slice.lef build/avu_sched/abstract/avu_sched.lef
BLOCK_GDS_avu = build/avu_slice/6_final.gds build/avu_sched/6_final.gds
build/avu/4_1_tree.odb build/avu/5_1_grt.odb build/avu/5_route.odb build/avu/6_final.odb: flow/avu/corners.tcl
build/avu/5_route.odb: flow/lib/trim_hold.tcl
build/avu/6_final.gds: $(BLOCK_GDS_avu)
build/avu/6_final.gds: GDS_LEFS += $(BLOCK_LEFS_avu)
build/avu/6_final.gds: GDS_CELLS += $(BLOCK_GDS_avu)

# hand-off views from the routed database, one corner a session
define view_rules
build/$(1)/abstract/$(1)_TT.lib: build/$(1)/abstract/$(1).lef
	LEVEL=$(1) STAGE=$$(ABSTRACT_STAGE) CORNER=TT $$(LAYOUT) flow/lib/abstract.tcl > build/$(1)/logs/abstract_TT.log 2>&1 || { tail -n 30 build/$(1)/logs/abstract_TT.log; exit 1; }
endef
$(foreach level,$(filter-out avu,$(BACKEND_LEVELS)),$(eval $(call view_rules,$(level))))

views-%: build/%/6_final.odb
	$(MAKE) --no-print-directory ABSTRACT_STAGE=6_final abstract-$* build/$*/abstract/$*_TT.lib
