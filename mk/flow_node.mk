# Top level of each revision: the partitions' views and the top's own steps
#
# The views come from each partition's flow (make views-tile views-switch
# views-switch_revb). NODE_VIEWS names another folder holding the partitions'
# views folders, for a top placed ahead of the partitions.

NODE_VIEWS ?= $(FLOW_BUILD)

# $(call node_rules,LEVEL,SWITCH LEVEL,TILE LEVEL)
define node_rules
node_view_files_$(1) = $(NODE_VIEWS)/mrn_$(3)/views/mrn_tile.lef \
	$(NODE_VIEWS)/mrn_$(3)/views/mrn_tile_slow.lib $(NODE_VIEWS)/mrn_$(3)/views/mrn_tile_fast.lib \
	$(NODE_VIEWS)/mrn_$(2)/views/mrn_switch.lef \
	$(NODE_VIEWS)/mrn_$(2)/views/mrn_switch_slow.lib $(NODE_VIEWS)/mrn_$(2)/views/mrn_switch_fast.lib
NODE_DBS_$(1) := $(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/mrn_$(1)/$(flow_db_$(stage)).odb)

# Every stage reads the views, so each runs again when they change, by content or
# by folder
$(FLOW_BUILD)/mrn_$(1)/stamps/views.sha: FORCE $$(node_view_files_$(1))
	$$(call flow_stamp,$$(node_view_files_$(1)))

$$(NODE_DBS_$(1)): export FLOW_PARTITION_VIEWS = $(abspath $(NODE_VIEWS))
$$(NODE_DBS_$(1)): $(FLOW_BUILD)/mrn_$(1)/stamps/views.sha

# The GDS takes the partitions' own layouts
FLOW_GDS_EXTRA_LEFS_$(1) = $(abspath $(NODE_VIEWS)/mrn_$(3)/views/mrn_tile.lef $(NODE_VIEWS)/mrn_$(2)/views/mrn_switch.lef)
FLOW_GDS_EXTRA_CELLS_$(1) = $(abspath $(FLOW_BUILD)/mrn_$(3)/final.gds $(FLOW_BUILD)/mrn_$(2)/final.gds)

# Global route of the placed top, before its clock tree
.PHONY: route-check-$(1)
route-check-$(1): $(FLOW_BUILD)/mrn_$(1)/6_detail_place.odb
	@echo "flow: mrn_$(1) route check"
	@$$(call flow_env,$(1),route_check) FLOW_PARTITION_VIEWS=$(abspath $(NODE_VIEWS)) \
	  $$(call pnr_session,flow/node/route_check.tcl,$(FLOW_BUILD)/mrn_$(1)/logs/route_check.log)
	@cat $(FLOW_BUILD)/mrn_$(1)/reports/route_check.rpt
endef

$(eval $(call node_rules,node,switch,tile))
$(eval $(call node_rules,node_revb,switch_revb,tile))
$(eval $(call node_rules,node_1150,switch_1150,tile_1150))

# The top's picture draws the partitions from their abstracts
picture-node: export PICTURE_LEFS = $(FLOW_GDS_EXTRA_LEFS_node)
picture-node_revb: export PICTURE_LEFS = $(FLOW_GDS_EXTRA_LEFS_node_revb)
picture-node_1150: export PICTURE_LEFS = $(FLOW_GDS_EXTRA_LEFS_node_1150)
