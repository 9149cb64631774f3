# Functional ECO on the frozen Rev B top: the ID register reads "MRNB"
#
# The frozen design's RTL, testbench and flow stay as they are, so make still
# rebuilds the frozen database. The patches in eco/revb_id/ are applied to a copy
# of rtl/ and tb/ in build/eco/revb_id/, whose RTL is synthesized for the
# equivalence checks, and flow/eco/revb_id.tcl edits the frozen, routed and filled
# Rev B top into build/flow/mrn_node_revb_id/.

ECO_DIR := eco/revb_id
ECO_BUILD := $(BUILD)/eco/revb_id
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_RTL := $(ECO_BUILD)/rtl/mrn_pkg.sv $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(filter-out rtl/mrn_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_TB := $(ECO_BUILD)/tb/mrn_tb.sv
ECO_FROZEN := $(FLOW_BUILD)/mrn_node_revb
ECO_LAYOUT := $(FLOW_BUILD)/mrn_node_revb_id

# Patched copy
eco_copy_inputs := $(sort $(wildcard rtl/*.sv tb/*)) $(ECO_PATCHES)

$(ECO_BUILD)/stamps/copy.sha: FORCE $(eco_copy_inputs)
	$(call flow_stamp,$(eco_copy_inputs))

$(ECO_BUILD)/copy.done: $(ECO_BUILD)/stamps/copy.sha
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $@
	@cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_BUILD) < $$patch || exit 1; done
	@echo "eco: patched copy in $(ECO_BUILD)"
	@touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_BUILD)/copy.done ;

.PHONY: eco-copy eco-synth
eco-copy: $(ECO_BUILD)/copy.done

# Synthesis of the patched RTL, as the frozen top's
$(ECO_BUILD)/synth/inputs.sha: FORCE $(ECO_BUILD)/copy.done
	@mkdir -p $(@D)
	@set -o pipefail; { echo "$(TOOL_VERSIONS) $(mrn_node_BOXES)"; sha256sum $(ECO_RTL) $(call level_constraints,mrn_node) $(SYNTH_SCRIPT); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth/inputs.sha
	$(call run_synthesis,mrn_node,$(ECO_BUILD)/synth,$(mrn_node_SDC),$(mrn_node_BOXES),$(ECO_RTL))

eco-synth: $(ECO_BUILD)/synth/synth.v

# The differing cone: the frozen top's routed netlist against the patched RTL's
# synthesis, scan held off, which must differ at exactly the two low bits of the
# held read data, and the same after the ECO, which must be equal
ECO_CONE := u_regs.resp_q[0] u_regs.resp_q[1]
.PHONY: eco-cone eco-equiv eco-equiv-layout
eco-cone: $(ECO_BUILD)/synth/synth.v $(ECO_FROZEN)/10_fill.odb
	$(call run_netlist_difference,mrn_node,$(ECO_BUILD)/synth,$(ECO_RTL),$(abspath $(ECO_FROZEN)/10_fill.v),$(ECO_BUILD)/cone,core_clk apb_clk,differ,$(ECO_CONE))

eco-equiv: $(ECO_LAYOUT)/10_fill.odb
	@$(MAKE) --no-print-directory eco-equiv-layout

eco-equiv-layout: $(ECO_BUILD)/synth/synth.v
	$(call run_netlist_difference,mrn_node,$(ECO_BUILD)/synth,$(ECO_RTL),$(abspath $(ECO_LAYOUT)/10_fill.v),$(ECO_BUILD)/equiv,core_clk apb_clk,equal)

# The ECO on the frozen top's routed and filled database
NODE_VIEWS ?= $(FLOW_BUILD)
flow_design_node_revb_id := mrn_node
flow_base_settings_node_revb_id := flow/settings/mrn_node_revb.tcl
eco_views := $(foreach part,mrn_tile:mrn_tile mrn_switch_revb:mrn_switch,\
	$(foreach kind,.lef _slow.lib _fast.lib,$(NODE_VIEWS)/$(word 1,$(subst :, ,$(part)))/views/$(word 2,$(subst :, ,$(part)))$(kind)))
eco_layout_inputs := flow/eco/revb_id.tcl $(FLOW_COMMON) $(call flow_settings,node_revb_id) \
	$(call flow_sdc_files,node_revb) \
	$(ECO_FROZEN)/10_fill.odb $(ECO_FROZEN)/10_fill.spef $(eco_views)

$(ECO_FROZEN)/10_fill.spef $(ECO_FROZEN)/10_fill.v $(ECO_FROZEN)/final.def: $(ECO_FROZEN)/10_fill.odb ;

$(ECO_LAYOUT)/stamps/eco.sha: FORCE $(eco_layout_inputs)
	$(call flow_stamp,$(eco_layout_inputs))

# The edited database stands only once its netlist is proved equal to the
# patched RTL's synthesis
$(ECO_LAYOUT)/10_fill.odb: $(ECO_LAYOUT)/stamps/eco.sha | $(ECO_BUILD)/synth/synth.v
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "flow: mrn_node_revb_id eco"
	@rm -f $@
	@$(call flow_env,node_revb_id,eco) FLOW_PARTITION_VIEWS=$(abspath $(NODE_VIEWS)) \
	  FLOW_ECO_START=$(abspath $(ECO_FROZEN)/10_fill.odb) FLOW_ECO_START_SPEF=$(abspath $(ECO_FROZEN)/10_fill.spef) \
	  $(call pnr_session,flow/eco/revb_id.tcl,$(ECO_LAYOUT)/logs/eco.log)
	@$(call pnr_log_check,$(ECO_LAYOUT)/logs/eco.log) || { rm -f $@; exit 1; }
	@test -f $@
	@cat $(ECO_LAYOUT)/reports/eco.rpt
	@$(MAKE) --no-print-directory eco-equiv-layout || { rm -f $@; exit 1; }

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/10_fill.v $(ECO_LAYOUT)/10_fill.spef: $(ECO_LAYOUT)/10_fill.odb ;

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/10_fill.odb

# GDS with the partitions' layouts, as the frozen top's
FLOW_GDS_EXTRA_LEFS_node_revb_id = $(FLOW_GDS_EXTRA_LEFS_node_revb)
FLOW_GDS_EXTRA_CELLS_node_revb_id = $(FLOW_GDS_EXTRA_CELLS_node_revb)
$(eval $(call flow_gds_rule,node_revb_id))
picture-node_revb_id: export PICTURE_LEFS = $(FLOW_GDS_EXTRA_LEFS_node_revb)
$(eval $(call flow_picture_rule,node_revb_id))

# Picture of the edit: the rewired and the added cell, with the rerouted nets
.PHONY: picture-eco
picture-eco: $(ECO_LAYOUT)/10_fill.odb
	@report=$(ECO_LAYOUT)/reports/eco.rpt; \
	cells=$$(awk '/^(added|rewired) /{print $$2}' $$report); nets=$$(awk '/^touched_nets /{$$1=""; print}' $$report); \
	test -n "$$cells" || { echo "picture: $$report names no edited cell"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_PNG=$(ECO_LAYOUT)/eco_cells.png \
	  PICTURE_LEFS="$(FLOW_GDS_EXTRA_LEFS_node_revb)" PICTURE_AROUND="$$cells" PICTURE_NETS="$$nets" \
	  PICTURE_REACH=4 PICTURE_WIDTH=800 \
	  openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(ECO_LAYOUT)/logs/picture_eco.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/picture_eco.log; exit 1; }
	@echo "picture: $(ECO_LAYOUT)/eco_cells.png"

# Rev B's testbench on the patched copy, every run of the bench's list, and the
# same bench on the frozen RTL, which must fail where it first reads ID at the
# APB port
ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_BENCH_RTL := $(ECO_RTL) $(ECO_BUILD)/tb/fakeregfile_128x64.sv

.PHONY: eco-bench eco-bench-frozen
eco-bench: $(ECO_BUILD)/copy.done
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR)/patched \
	  BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_TB=$(ECO_TB)

eco-bench-frozen: $(ECO_BUILD)/copy.done
	@$(MAKE) --no-print-directory $(ECO_BENCH_DIR)/frozen/verilator/$(BENCH_TOP) BENCH_DIR=$(ECO_BENCH_DIR)/frozen BENCH_TB=$(ECO_TB)
	@log=$(ECO_BENCH_DIR)/frozen/registers.log; \
	timeout 120 $(ECO_BENCH_DIR)/frozen/verilator/$(BENCH_TOP) +test=registers +seed=9 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q "ID reads 4d524e41" $$log && grep -q "BENCH FAIL" $$log; then \
	  echo "eco bench on the frozen RTL: $$(grep -m 1 'ID reads' $$log | sed 's/^ *//'), BENCH FAIL as it must"; \
	else \
	  echo "eco bench on the frozen RTL: no failure at the ID read ($$log)"; exit 1; \
	fi

# Clock ECO on the grade top's routed database (flow/eco/node_1150_clock.tcl):
# a stage between its detailed routing and its fill, which starts from it
GRADE_TOP_LAYOUT := $(FLOW_BUILD)/mrn_node_1150
grade_clock_eco_inputs := flow/eco/node_1150_clock.tcl $(FLOW_COMMON) $(call flow_settings,node_1150) \
	$(call flow_sdc_files,node_1150) $(GRADE_TOP_LAYOUT)/9_detail_route.odb

$(GRADE_TOP_LAYOUT)/stamps/clock_eco.sha: FORCE $(grade_clock_eco_inputs)
	$(call flow_stamp,$(grade_clock_eco_inputs))

$(GRADE_TOP_LAYOUT)/9_clock_eco.odb: $(GRADE_TOP_LAYOUT)/stamps/clock_eco.sha
	@mkdir -p $(GRADE_TOP_LAYOUT)/logs
	@echo "flow: mrn_node_1150 clock_eco"
	@rm -f $@
	@$(call flow_env,node_1150,clock_eco) $(call pnr_session,flow/eco/node_1150_clock.tcl,$(GRADE_TOP_LAYOUT)/logs/clock_eco.log)
	@$(call pnr_log_check,$(GRADE_TOP_LAYOUT)/logs/clock_eco.log) || { rm -f $@; exit 1; }
	@test -f $@
	@cat $(GRADE_TOP_LAYOUT)/reports/9_clock_eco.rpt

.PHONY: flow-node_1150-clock_eco
flow-node_1150-clock_eco: $(GRADE_TOP_LAYOUT)/9_clock_eco.odb
