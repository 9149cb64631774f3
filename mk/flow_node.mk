# Top level: the partitions' views and the top's own steps
#
# The views come from each partition's flow (make views-tile views-switch). NODE_VIEWS
# names another folder holding mrn_tile/views and mrn_switch/views, for a top
# placed ahead of the partitions.

NODE_VIEWS ?= $(FLOW_BUILD)
NODE_PARTITIONS := mrn_tile mrn_switch
node_view_files = $(foreach p,$(NODE_PARTITIONS),$(NODE_VIEWS)/$(p)/views/$(p).lef \
	$(NODE_VIEWS)/$(p)/views/$(p)_slow.lib $(NODE_VIEWS)/$(p)/views/$(p)_fast.lib)
NODE_DBS := $(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/mrn_node/$(flow_db_$(stage)).odb)

# Every stage reads the views, so each runs again when they change, by content or
# by folder
$(FLOW_BUILD)/mrn_node/stamps/views.sha: FORCE $(node_view_files)
	$(call flow_stamp,$(node_view_files))

$(NODE_DBS): export FLOW_PARTITION_VIEWS = $(abspath $(NODE_VIEWS))
$(NODE_DBS): $(FLOW_BUILD)/mrn_node/stamps/views.sha
$(FLOW_BUILD)/mrn_node/1_floorplan.odb: flow/node/partitions.tcl
$(FLOW_BUILD)/mrn_node/3_pdn.odb: flow/node/pdn.tcl
$(FLOW_BUILD)/mrn_node/4_global_place.odb: flow/node/regions.tcl flow/node/scan_order.tcl
$(FLOW_BUILD)/mrn_node/5_repair_design.odb: flow/node/repair_timing.tcl
$(FLOW_BUILD)/mrn_node/7_cts.odb: flow/node/clock_trunk.tcl
$(FLOW_BUILD)/mrn_node/8_global_route.odb: flow/node/port_buffers.tcl

# The GDS takes the partitions' own layouts
FLOW_GDS_EXTRA_LEFS_node = $(abspath $(foreach p,$(NODE_PARTITIONS),$(NODE_VIEWS)/$(p)/views/$(p).lef))
FLOW_GDS_EXTRA_CELLS_node = $(abspath $(foreach p,$(NODE_PARTITIONS),$(FLOW_BUILD)/$(p)/final.gds))

# Global route of the placed top, before its clock tree
.PHONY: route-check-node
route-check-node: $(FLOW_BUILD)/mrn_node/6_detail_place.odb
	@echo "flow: mrn_node route check"
	@$(call flow_env,node,route_check) FLOW_PARTITION_VIEWS=$(abspath $(NODE_VIEWS)) \
	  $(call pnr_session,flow/node/route_check.tcl,$(FLOW_BUILD)/mrn_node/logs/route_check.log)
	@cat $(FLOW_BUILD)/mrn_node/reports/route_check.rpt

# Rev B outline: the top with Rev B's strip and smaller switch, through the grid.
# NODE_VIEWS_REVB holds mrn_tile/views (Rev A's) and mrn_switch/views (Rev B's).
NODE_VIEWS_REVB ?= $(FLOW_BUILD)/revb
.PHONY: floorplan-node-revb
floorplan-node-revb: $(call flow_netlist,node)
	@mkdir -p $(FLOW_BUILD)/mrn_node_revb/logs
	@for stage in floorplan scan_swap pdn; do \
	  echo "flow: mrn_node rev B $$stage"; \
	  $(call flow_env,node,$$stage) FLOW_RESULTS=$(abspath $(FLOW_BUILD)/mrn_node_revb) FLOW_REVISION=B \
	    FLOW_PARTITION_VIEWS=$(abspath $(NODE_VIEWS_REVB)) \
	    $(call pnr_session,flow/$$stage.tcl,$(FLOW_BUILD)/mrn_node_revb/logs/$$stage.log); \
	done
	@cat $(FLOW_BUILD)/mrn_node_revb/reports/3_pdn.rpt

# The top's picture draws the partitions from their abstracts
picture-node: export PICTURE_LEFS = $(abspath $(foreach p,$(NODE_PARTITIONS),$(NODE_VIEWS)/$(p)/views/$(p).lef))
