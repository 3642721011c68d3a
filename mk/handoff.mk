# hand-off views of each revision and level, one folder each: GDS, LEF, Liberty and SPEF at SS, TT and FF,
# the routed netlist and the constraints of each mode, the functional mode's at each grade
HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = avu_slice avu_sched avu
HANDOFF_CORNERS = SS TT FF
# the metal revision differs from the ECO revision in its top alone
handoff_source = $(if $(filter avu_slice,$(2)),build/avu_slice,$(if $(filter metal,$(1)),$(if $(filter avu,$(2)),$(METAL_DIR)/avu,$(ECO_DIR)/$(2)),$(if $(filter eco,$(1)),$(ECO_DIR)/$(2),build/$(2))))
handoff_blocks = $(if $(filter eco metal,$(1)),$(ECO_DIR),build)

.PHONY: handoff
handoff: $(foreach revision,base eco metal,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(revision)/$(level)/.done))

# the top's own views, one corner a session, like the partitions'
define top_view_rule
$(1)/abstract/avu_$(2).lib: $(1)/6_final.odb flow/lib/abstract.tcl
	@mkdir -p $(1)/abstract
	BLOCK_ROOT=$(3) BUILD_DIR=$(1) LEVEL=avu STAGE=6_final CORNER=$(2) $$(LAYOUT) flow/lib/abstract.tcl > $(1)/logs/abstract_$(2).log 2>&1 || { tail -n 30 $(1)/logs/abstract_$(2).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,build/avu,$(corner),build)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(ECO_DIR)/avu,$(corner),$(ECO_DIR))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_rule,$(METAL_DIR)/avu,$(corner),$(ECO_DIR))))
build/avu/abstract/avu.lef: build/avu/abstract/avu_SS.lib
$(ECO_DIR)/avu/abstract/avu.lef: $(ECO_DIR)/avu/abstract/avu_SS.lib
$(METAL_DIR)/avu/abstract/avu.lef: $(METAL_DIR)/avu/abstract/avu_SS.lib
$(ECO_DIR)/avu_sched/abstract/avu_sched.lef: $(ECO_DIR)/avu_sched/abstract/avu_sched_SS.lib

define handoff_rule
$(HANDOFF_DIR)/$(1)/$(2)/.done: $(call handoff_source,$(1),$(2))/6_final.gds \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_source,$(1),$(2))/abstract/$(2)_$(corner).lib) flow/lib/mode_sdc.tcl
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(1),$(2))/6_final.gds $$(@D)/$(2).gds
	cp $(call handoff_source,$(1),$(2))/6_final.v $$(@D)/$(2).v
	cp $(call handoff_source,$(1),$(2))/abstract/$(2).lef $$(@D)/$(2).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_source,$(1),$(2))/abstract/$(2)_$$$$corner.lib $$(@D)/$(2)_$$$$corner.lib; \
	  cp $(call handoff_source,$(1),$(2))/abstract/$(2)_$$$$corner.spef $$(@D)/$(2)_$$$$corner.spef; \
	done
	for view in func_1000mhz:1000 func_1100mhz:909 shift:909; do \
	  name=$$$${view%%:*}; period=$$$${view##*:}; \
	  files="constraints/$(2).sdc constraints/$(2).drivers.sdc"; \
	  if [ $$$$name = shift ]; then files="constraints/$(2).shift.sdc constraints/$(2).drivers.sdc"; fi; \
	  CLK_PERIOD=$$$$period BLOCK_ROOT=$(call handoff_blocks,$(1)) BUILD_DIR=$(call handoff_source,$(1),$(2)) LEVEL=$(2) \
	    MODE_SDC="$$$$files" OUT=$$(@D)/$(2)_$$$$name.sdc $$(LAYOUT) flow/lib/mode_sdc.tcl > $$(@D)/sdc_$$$$name.log 2>&1 \
	    || { tail -n 20 $$(@D)/sdc_$$$$name.log; exit 1; }; \
	done
	rm -f $$(@D)/sdc_*.log
	touch $$@
endef
$(foreach revision,base eco metal,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rule,$(revision),$(level)))))
