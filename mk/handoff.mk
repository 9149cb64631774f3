# Hand-off views of every level, collected in build/handoff/<level>/: GDS, the final
# DEF (pins), netlist, SPEF and SDC by mode, and for a partition its abstract LEF and
# a Liberty view at each corner. The top's own LEF and Liberty are not written yet.

HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

handoff_views = $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1).v \
	$(FLOW_BUILD)/$(1)/views/$(1).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib)
handoff_files = $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final.def \
	$(if $(filter mrn_node,$(1)),$(FLOW_BUILD)/$(1)/10_fill.v $(FLOW_BUILD)/$(1)/10_fill.spef,$(call handoff_views,$(1)))

define handoff_rule
.PHONY: handoff-$(2)
handoff-$(2): $(FLOW_BUILD)/$(1)/final.gds $(if $(filter mrn_node,$(1)),,$(FLOW_BUILD)/$(1)/views/done)
	@rm -rf $(HANDOFF_BUILD)/$(1)
	@mkdir -p $(HANDOFF_BUILD)/$(1)/constraints
	@for file in $$(call handoff_files,$(1)); do \
	  test -s $$$$file || { echo "handoff: missing $$$$file"; exit 1; }; \
	  cp $$$$file $(HANDOFF_BUILD)/$(1)/; \
	done
	@cp constraints/$(1).*.sdc constraints/mrn_variation.sdc $(HANDOFF_BUILD)/$(1)/constraints/
	@ls $(HANDOFF_BUILD)/$(1)
endef

$(eval $(call handoff_rule,mrn_tile,tile))
$(eval $(call handoff_rule,mrn_switch,switch))
$(eval $(call handoff_rule,mrn_node,node))

.PHONY: handoff
handoff: handoff-tile handoff-switch handoff-node
