# Synthesis, early sign-off and equivalence, by level

SYNTH_OUT := $(BUILD)/synth

# Sources of each level, the package first
mrn_tile_RTL := rtl/mrn_pkg.sv rtl/mrn_clock_gate.sv rtl/mrn_sram_128x64.sv \
	rtl/mrn_mask_split.sv rtl/mrn_input_link.sv rtl/mrn_ack_tracker.sv \
	rtl/mrn_branch_fifo.sv rtl/mrn_output_link.sv rtl/mrn_tile.sv
mrn_switch_RTL := rtl/mrn_pkg.sv rtl/mrn_clock_gate.sv rtl/mrn_target_queue.sv \
	rtl/mrn_allocator.sv rtl/mrn_crossbar.sv rtl/mrn_switch.sv
mrn_node_RTL := rtl/mrn_pkg.sv $(filter-out rtl/mrn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The top is built around its hardened partitions
mrn_tile_BOXES :=
mrn_switch_BOXES :=
mrn_node_BOXES := mrn_tile mrn_switch

# The 1.15 GHz grade synthesizes Rev A's modules again against its own constraints
GRADE_LEVELS := tile_1150 switch_1150 node_1150
$(foreach level,tile switch node,$(eval mrn_$(level)_1150_TOP := mrn_$(level)) \
	$(eval mrn_$(level)_1150_RTL := $(mrn_$(level)_RTL)) $(eval mrn_$(level)_1150_BOXES := $(mrn_$(level)_BOXES)))
synth_top = $(or $($(1)_TOP),$(1))

# Synthesis times the functional mode
SDC_SHARED := constraints/mrn_variation.sdc /opt/signoff/sdc.tcl
mrn_tile_SDC := constraints/mrn_tile.func.sdc
mrn_switch_SDC := constraints/mrn_switch.func.sdc
mrn_node_SDC := constraints/mrn_node.func.sdc
mrn_tile_1150_SDC := constraints/mrn_tile_1150.func.sdc
mrn_switch_1150_SDC := constraints/mrn_switch_1150.func.sdc
mrn_node_1150_SDC := constraints/mrn_node_1150.func.sdc
mrn_tile_1150_SDC_EXTRA := constraints/mrn_tile_1150.budgets.sdc
mrn_switch_1150_SDC_EXTRA := constraints/mrn_switch_1150.budgets.sdc
level_constraints = $($(1)_SDC) constraints/$(1).ports.sdc $($(1)_SDC_EXTRA) $(SDC_SHARED)

.PRECIOUS: $(SYNTH_OUT)/%/inputs.sha
.PHONY: synth synth-tile synth-switch synth-node synth-grade equiv-tile equiv-tile-placed early-tile early-switch early-node synth-force

synth: synth-tile synth-switch synth-node
synth-tile: $(SYNTH_OUT)/mrn_tile/synth.v
synth-switch: $(SYNTH_OUT)/mrn_switch/synth.v
synth-node: $(SYNTH_OUT)/mrn_node/synth.v
synth-grade: $(foreach level,$(GRADE_LEVELS),$(SYNTH_OUT)/mrn_$(level)/synth.v)

# The stamp is rewritten only when the content of a source, a constraint, the script,
# the black boxes or the tool versions changes, so a touched file rebuilds nothing.
$(SYNTH_OUT)/%/inputs.sha: synth-force
	@mkdir -p $(@D)
	@set -o pipefail; { echo "$(TOOL_VERSIONS) $($*_BOXES)"; sha256sum $($*_RTL) $(call level_constraints,$*) $(SYNTH_SCRIPT); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_OUT)/%/synth.v: $(SYNTH_OUT)/%/inputs.sha
	$(call run_synthesis,$(call synth_top,$*),$(SYNTH_OUT)/$*,$($*_SDC),$($*_BOXES),$($*_RTL))

# Equivalence of the tile's netlist with its RTL, before scan is inserted
equiv-tile: $(SYNTH_OUT)/mrn_tile/synth.v
	$(call run_equivalence,mrn_tile,$(SYNTH_OUT)/mrn_tile,build/equiv/mrn_tile,$(mrn_tile_RTL),core_clk)

# Early sign-off: the placed DEF where the layout has written one, else the netlist
early_input = $(firstword $(wildcard build/flow/$(1)/placed.def) $(SYNTH_OUT)/$(1)/synth.v)

early-tile: $(call early_input,mrn_tile)
	signoff run signoff/mrn_tile.toml --early $<
early-switch: $(call early_input,mrn_switch)
	signoff run signoff/mrn_switch.toml --early $<
early-node: $(call early_input,mrn_node)
	signoff run signoff/mrn_node.toml --early $<

# The same after placement, with the scan chains in place and held off
equiv-tile-placed: $(SYNTH_OUT)/mrn_tile/synth.v
	@test -f build/flow/mrn_tile/placed.def || { echo "no placed DEF of the tile yet"; exit 1; }
	$(call run_placed_equivalence,mrn_tile,$(abspath build/flow/mrn_tile/placed.def),$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef,$(SYNTH_OUT)/mrn_tile,build/equiv/mrn_tile_placed,$(mrn_tile_RTL),core_clk)
