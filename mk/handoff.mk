# Hand-off views of every level of both revisions, in build/handoff/<level>/
#
# Each file is named by its module: GDS, final DEF, abstract LEF, Liberty at each
# corner, netlist, SPEF, the pin table, and the constraints of each mode in
# constraints/. A Rev B level hands off its module's Rev A constraints, and a
# level of the 1.15 GHz grade its own alone.
# Rev B's top is handed off from the ECO's database (mk/flow_eco.mk), whose ID
# reads "MRNB"; the frozen Rev B top is built and signed off but not handed off.

HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_LEVELS := tile switch node switch_revb node_revb tile_1150 switch_1150 node_1150
# Levels whose folders take their own constraints alone, not their module's
HANDOFF_OWN_SDC_LEVELS := tile_1150 switch_1150 node_1150

# The top's own views
# Written by the partitions' script, one session for the abstract and one a
# corner, from the filled layout and with every corner's partition views read.
handoff_switch_node := switch
handoff_switch_node_revb := switch_revb
handoff_switch_node_revb_id := switch_revb
handoff_switch_node_1150 := switch_1150
handoff_tile_node_1150 := tile_1150
handoff_source_node_revb := node_revb_id
handoff_source = $(or $(handoff_source_$(1)),$(1))

define handoff_top_view_rule
handoff_partition_views_$(1) = $(foreach part,$(or $(handoff_tile_$(1)),tile) $(2),$(NODE_VIEWS)/mrn_$(part)/views/$(call flow_design,$(part)).lef \
	$(foreach corner,$(FLOW_VIEW_CORNERS),$(NODE_VIEWS)/mrn_$(part)/views/$(call flow_design,$(part))_$(corner).lib))
handoff_view_inputs_$(1) = flow/views.tcl $(FLOW_COMMON) $(call flow_settings,$(1)) $(call flow_sdc_files,$(1)) \
	$(FLOW_BUILD)/mrn_$(1)/10_fill.odb $$(handoff_partition_views_$(1))

$(FLOW_BUILD)/mrn_$(1)/stamps/top_views.sha: FORCE $$(handoff_view_inputs_$(1))
	$$(call flow_stamp,$$(handoff_view_inputs_$(1)))

$(FLOW_BUILD)/mrn_$(1)/views/done: $(FLOW_BUILD)/mrn_$(1)/stamps/top_views.sha
	@mkdir -p $(FLOW_BUILD)/mrn_$(1)/views $(FLOW_BUILD)/mrn_$(1)/logs
	@rm -f $$@
	@for corner in abstract $(FLOW_VIEW_CORNERS); do \
	  echo "flow: mrn_$(1) views $$$$corner"; \
	  $(call flow_env,$(1),views) FLOW_VIEW_FROM=10_fill FLOW_VIEW_CORNER=$$$$corner \
	    FLOW_PARTITION_VIEWS=$(abspath $(NODE_VIEWS)) \
	    $$(call pnr_session,flow/views.tcl,$(FLOW_BUILD)/mrn_$(1)/logs/views_$$$$corner.log); \
	done
	@echo 10_fill > $$@

$(foreach kind,.lef _slow.lib _typical.lib _fast.lib .v .spef,$(FLOW_BUILD)/mrn_$(1)/views/$(call flow_design,$(1))$(kind)): \
	$(FLOW_BUILD)/mrn_$(1)/views/done ;

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/mrn_$(1)/views/done
endef

$(foreach level,node node_revb_id node_1150,$(eval $(call handoff_top_view_rule,$(level),$(handoff_switch_$(level)))))

# Collected files of a level
# The final DEF is written with the filled database, so its copy and the pin table
# follow that database.
define handoff_level_rule
handoff_dir_$(1) := $(HANDOFF_BUILD)/mrn_$(1)
handoff_design_$(1) := $(call flow_design,$(1))
handoff_sdc_$(1) := $(if $(filter $(HANDOFF_OWN_SDC_LEVELS),$(1)),$(sort $(wildcard constraints/mrn_$(1).*.sdc)) constraints/mrn_variation.sdc,$(call flow_sdc_files,$(1)))
handoff_files_$(1) := $$(addprefix $$(handoff_dir_$(1))/$$(handoff_design_$(1)),.gds .def _pins.csv \
	.lef _slow.lib _typical.lib _fast.lib .v .spef) \
	$$(addprefix $$(handoff_dir_$(1))/,$$(handoff_sdc_$(1)))

$$(handoff_dir_$(1))/$$(handoff_design_$(1)).gds: $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$$(handoff_dir_$(1))/$$(handoff_design_$(1)).def: $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/10_fill.odb
	@mkdir -p $$(dir $$@)
	@test -s $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/final.def || { echo "handoff: missing $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/final.def"; exit 1; }
	cp $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/final.def $$@

$$(handoff_dir_$(1))/$$(handoff_design_$(1))_pins.csv: $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/10_fill.odb scripts/pin_table.py
	@mkdir -p $$(dir $$@)
	python3 scripts/pin_table.py --def $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/final.def --out $$@.tmp || { rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@

$$(handoff_dir_$(1))/$$(handoff_design_$(1))%: $(FLOW_BUILD)/mrn_$(call handoff_source,$(1))/views/$$(handoff_design_$(1))%
	@mkdir -p $$(dir $$@)
	@test -s $$< || { echo "handoff: missing $$<"; exit 1; }
	cp $$< $$@

$$(handoff_dir_$(1))/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: handoff-$(1)
handoff-$(1): $$(handoff_files_$(1))
	@echo "handoff: mrn_$(1) in $$(handoff_dir_$(1))"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rule,$(level))))

# Rev B's handed-off netlist must equal the patched RTL's synthesis, so that it
# carries "MRNB"
.PHONY: handoff-revb-id
handoff-revb-id: handoff-node_revb $(ECO_BUILD)/synth/synth.v
	$(call run_netlist_difference,mrn_node,$(ECO_BUILD)/synth,$(ECO_RTL),$(abspath $(HANDOFF_BUILD)/mrn_node_revb/mrn_node.v),$(ECO_BUILD)/handoff_equiv,core_clk apb_clk,equal)

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS)) handoff-revb-id
