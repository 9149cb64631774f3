# Layout flow for the partitions and the top
#
# Each stage saves a database (.odb) and a DEF. A stage reruns when the content of
# its inputs changes: the hash of the inputs is kept in a stamp that is rewritten
# only when it differs.

FLOW_BUILD := $(BUILD)/flow
FLOW_LEVELS := tile switch node switch_revb node_revb tile_1150 switch_1150 node_1150
# Tops, which take the top's own steps
FLOW_TOPS := node node_revb node_1150
FLOW_STAGES := floorplan scan_swap pdn global_place repair_design detail_place \
	cts global_route detail_route fill
FLOW_COMMON := flow/common.tcl

flow_level = mrn_$(1)

# Rev B levels build the Rev A modules under their own settings and folders
flow_design_switch_revb := mrn_switch
flow_design_node_revb := mrn_node
# The 1.15 GHz grade builds the Rev A modules under its own settings, constraints and folders
flow_design_tile_1150 := mrn_tile
flow_design_switch_1150 := mrn_switch
flow_design_node_1150 := mrn_node
flow_design = $(or $(flow_design_$(1)),mrn_$(1))
flow_settings = flow/settings/$(call flow_level,$(1)).tcl $(flow_base_settings_$(1)) $(if $(flow_design_$(1)),flow/settings/$(flow_design_$(1)).tcl)

# Database and predecessor of each stage
flow_db_floorplan := 1_floorplan
flow_db_scan_swap := 2_scan
flow_db_pdn := 3_pdn
flow_db_global_place := 4_global_place
flow_db_repair_design := 5_repair_design
flow_db_detail_place := 6_detail_place
flow_db_cts := 7_cts
flow_db_global_route := 8_global_route
flow_db_detail_route := 9_detail_route
flow_db_fill := 10_fill
flow_prev_scan_swap := floorplan
flow_prev_pdn := scan_swap
flow_prev_global_place := pdn
flow_prev_repair_design := global_place
flow_prev_detail_place := repair_design
flow_prev_cts := detail_place
flow_prev_global_route := cts
flow_prev_detail_route := global_route
flow_prev_fill := detail_route
# A level may put a stage of its own ahead of one of these; the later stage then
# starts from that stage's database (FLOW_START). The grade's top takes a clock
# ECO on its routed database before its fill (mk/flow_eco.mk).
flow_start_node_1150_fill := 9_clock_eco
flow_start_db = $(or $(flow_start_$(1)_$(2)),$(flow_db_$(flow_prev_$(2))))

# Scripts that a stage sources besides its own
flow_extra_global_place := flow/scan_stitch.tcl
flow_extra_detail_route := tools/hooks/routed_repair.tcl flow/open_extract.tcl
flow_extra_fill := flow/open_extract.tcl

# The top's own steps, by the stage that sources them
flow_node_steps_floorplan := flow/node/partitions.tcl flow/node/gaps.tcl
flow_node_steps_pdn := flow/node/pdn.tcl flow/node/gap_straps.tcl
flow_node_steps_global_place := flow/node/regions.tcl flow/node/scan_order.tcl
flow_node_steps_repair_design := flow/node/repair_timing.tcl
flow_node_steps_cts := flow/node/clock_trunk.tcl
flow_node_steps_global_route := flow/node/port_buffers.tcl
flow_node_steps_detail_route := flow/node/hold_eco.tcl
# A partition's own steps, by level and stage
flow_steps_tile_cts := flow/scan_reorder.tcl
flow_steps_switch_repair_design := flow/port_buffer_pins.tcl
flow_steps_switch_revb_pdn := flow/strap_necks.tcl
flow_steps_switch_revb_repair_design := flow/port_buffer_pins.tcl
flow_steps_tile_1150_cts := $(flow_steps_tile_cts)
flow_steps_switch_1150_repair_design := $(flow_steps_switch_repair_design)
flow_extra = $(flow_extra_$(2)) $(if $(filter $(FLOW_TOPS),$(1)),$(flow_node_steps_$(2))) $(flow_steps_$(1)_$(2))

# The grade's levels take the grade's own synthesis
$(foreach level,tile switch node,$(eval flow_synth_$(level)_1150 := mrn_$(level)_1150))
flow_netlist = $(or $(FLOW_NETLIST_$(1)),$(BUILD)/synth/$(or $(flow_synth_$(1)),$(call flow_design,$(1)))/synth.v)
# A level with constraints of its own (constraints/<level>.func.sdc) reads those,
# which may read its module's
flow_sdc_module = $(if $(wildcard constraints/$(call flow_level,$(1)).func.sdc),$(call flow_level,$(1)),$(call flow_design,$(1)))
flow_sdc_files = $(sort $(wildcard constraints/$(call flow_design,$(1)).*.sdc constraints/$(call flow_level,$(1)).*.sdc)) \
	constraints/mrn_variation.sdc

flow_env = FLOW_LEVEL=$(call flow_level,$(1)) FLOW_DESIGN=$(call flow_design,$(1)) FLOW_STAGE=$(2) \
	FLOW_RESULTS=$(abspath $(FLOW_BUILD)/$(call flow_level,$(1))) \
	FLOW_THREADS=$(PNR_THREADS) \
	FLOW_NETLIST=$(abspath $(call flow_netlist,$(1))) \
	FLOW_SDC=$(abspath constraints/$(call flow_sdc_module,$(1)).func.sdc) \
	$(if $(flow_start_$(1)_$(2)),FLOW_START=$(flow_start_$(1)_$(2)))

# Inputs of a stage, by content
flow_inputs = flow/$(2).tcl $(FLOW_COMMON) $(call flow_settings,$(1)) \
	$(call flow_extra,$(1),$(2)) $(call flow_sdc_files,$(1)) \
	$(if $(flow_prev_$(2)),$(FLOW_BUILD)/$(call flow_level,$(1))/$(call flow_start_db,$(1),$(2)).odb,$(call flow_netlist,$(1)))

# Rewrites the stamp only when the hash differs, so make sees a change of content alone
define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.tmp
	@cmp -s $@.tmp $@ || mv $@.tmp $@
	@rm -f $@.tmp
endef

define flow_stage_rule
$(FLOW_BUILD)/$(call flow_level,$(1))/stamps/$(2).sha: FORCE $(call flow_inputs,$(1),$(2))
	$$(call flow_stamp,$(call flow_inputs,$(1),$(2)))

$(FLOW_BUILD)/$(call flow_level,$(1))/$(flow_db_$(2)).odb: $(FLOW_BUILD)/$(call flow_level,$(1))/stamps/$(2).sha
	@mkdir -p $(FLOW_BUILD)/$(call flow_level,$(1))/logs
	@echo "flow: $(call flow_level,$(1)) $(2)"
	@rm -f $$@
	@$(call flow_env,$(1),$(2)) $$(call pnr_session,flow/$(2).tcl,$(FLOW_BUILD)/$(call flow_level,$(1))/logs/$(2).log)
	@$$(call pnr_log_check,$(FLOW_BUILD)/$(call flow_level,$(1))/logs/$(2).log) || { rm -f $$@; exit 1; }
	@test -f $$@
	@cat $(FLOW_BUILD)/$(call flow_level,$(1))/reports/$(flow_db_$(2)).rpt

.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(FLOW_BUILD)/$(call flow_level,$(1))/$(flow_db_$(2)).odb
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage_rule,$(level),$(stage)))))

# Timing views of a partition for the top, one session a corner
# They come from the filled layout, the one that the GDS and sign-off read;
# FLOW_VIEW_FROM=6_detail_place lets the top start from a placed partition.
FLOW_VIEW_CORNERS := slow typical fast
FLOW_VIEW_FROM ?= 10_fill

define flow_view_rule
$(FLOW_BUILD)/$(call flow_level,$(1))/stamps/views.sha: FORCE flow/views.tcl $(FLOW_COMMON) \
		$(call flow_settings,$(1)) $(call flow_sdc_files,$(1)) \
		$(FLOW_BUILD)/$(call flow_level,$(1))/$(FLOW_VIEW_FROM).odb
	$$(call flow_stamp,flow/views.tcl $(FLOW_COMMON) $(call flow_settings,$(1)) \
		$(call flow_sdc_files,$(1)) $(FLOW_BUILD)/$(call flow_level,$(1))/$(FLOW_VIEW_FROM).odb)

$(FLOW_BUILD)/$(call flow_level,$(1))/views/done: $(FLOW_BUILD)/$(call flow_level,$(1))/stamps/views.sha
	@mkdir -p $(FLOW_BUILD)/$(call flow_level,$(1))/views $(FLOW_BUILD)/$(call flow_level,$(1))/logs
	@rm -f $$@
	@for corner in abstract $(FLOW_VIEW_CORNERS); do \
	  echo "flow: $(call flow_level,$(1)) views $$$$corner"; \
	  $(call flow_env,$(1),views) FLOW_VIEW_FROM=$(FLOW_VIEW_FROM) FLOW_VIEW_CORNER=$$$$corner \
	    $$(call pnr_session,flow/views.tcl,$(FLOW_BUILD)/$(call flow_level,$(1))/logs/views_$$$$corner.log); \
	done
	@echo $(FLOW_VIEW_FROM) > $$@

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(call flow_level,$(1))/views/done
endef

FLOW_PARTITION_LEVELS := tile switch switch_revb tile_1150 switch_1150
$(foreach level,$(FLOW_PARTITION_LEVELS),$(eval $(call flow_view_rule,$(level))))

# Each view file is made by its partition's views run, and named by its module
flow_view_files = $(foreach kind,.lef _slow.lib _typical.lib _fast.lib .v .spef,\
	$(FLOW_BUILD)/mrn_$(1)/views/$(call flow_design,$(1))$(kind))
$(foreach level,$(FLOW_PARTITION_LEVELS),$(eval $(call flow_view_files,$(level)): $(FLOW_BUILD)/mrn_$(level)/views/done ;))

# GDS: the filled DEF streamed with the kit's cell layouts, and a level's own
# hardened blocks (FLOW_GDS_EXTRA_LEFS_level, FLOW_GDS_EXTRA_CELLS_level). The
# register-file macro has no drawn layout and stays an empty cell.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_GDS_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_GDS_CELLS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_GDS_ALLOW_EMPTY := fakeregfile_.*

define flow_gds_rule
$(FLOW_BUILD)/$(call flow_level,$(1))/stamps/gds.sha: FORCE flow/gds_merge.py $(FLOW_BUILD)/$(call flow_level,$(1))/10_fill.odb
	$$(call flow_stamp,flow/gds_merge.py $(FLOW_BUILD)/$(call flow_level,$(1))/final.def $$(FLOW_GDS_EXTRA_CELLS_$(1)))

$(FLOW_BUILD)/$(call flow_level,$(1))/final.gds: $(FLOW_BUILD)/$(call flow_level,$(1))/stamps/gds.sha
	@echo "flow: $(call flow_level,$(1)) gds"
	@klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_BUILD)/$(call flow_level,$(1))/final.def \
	  -rd gds_out=$$@ -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_GDS_LEFS) $$(FLOW_GDS_EXTRA_LEFS_$(1))" \
	  -rd gds_files="$(FLOW_GDS_CELLS) $$(FLOW_GDS_EXTRA_CELLS_$(1))" \
	  -rd allow_empty='$(FLOW_GDS_ALLOW_EMPTY)' > $(FLOW_BUILD)/$(call flow_level,$(1))/logs/gds.log 2>&1 \
	  || { rm -f $$@; tail -20 $(FLOW_BUILD)/$(call flow_level,$(1))/logs/gds.log; exit 1; }
	@tail -2 $(FLOW_BUILD)/$(call flow_level,$(1))/logs/gds.log

.PHONY: gds-$(1)
gds-$(1): $(FLOW_BUILD)/$(call flow_level,$(1))/final.gds
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds_rule,$(level))))

# Layout picture and the floorplan check
define flow_picture_rule
.PHONY: picture-$(1) check-floorplan-$(1)
picture-$(1): $(FLOW_BUILD)/$(call flow_level,$(1))/$(or $(PICTURE_FROM),6_detail_place).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/$(call flow_level,$(1))/$(or $(PICTURE_FROM),6_detail_place).def \
	  PICTURE_PNG=$(FLOW_BUILD)/$(call flow_level,$(1))/$(call flow_level,$(1)).png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/$(call flow_level,$(1))/logs/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(call flow_level,$(1))/logs/picture.log; exit 1; }

check-floorplan-$(1): $(FLOW_BUILD)/$(call flow_level,$(1))/6_detail_place.odb
	python3 scripts/check_floorplan.py --level $(call flow_level,$(1)) \
	  --def $(FLOW_BUILD)/$(call flow_level,$(1))/6_detail_place.def \
	  --settings flow/settings/$(call flow_level,$(1)).tcl --known flow/known_misses.txt \
	  $(foreach lef,$(FLOW_GDS_EXTRA_LEFS_$(1)),--lef $(lef))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture_rule,$(level))))

# Short names
.PHONY: floorplan-tile floorplan-switch place-tile place-switch cts-tile cts-switch \
	route-tile route-switch fill-tile fill-switch place
floorplan-tile: flow-tile-floorplan
floorplan-switch: flow-switch-floorplan
place-tile: flow-tile-detail_place
place-switch: flow-switch-detail_place
cts-tile: flow-tile-cts
cts-switch: flow-switch-cts
route-tile: flow-tile-detail_route
route-switch: flow-switch-detail_route
fill-tile: flow-tile-fill
fill-switch: flow-switch-fill
place: place-tile place-switch

.PHONY: FORCE
FORCE:
