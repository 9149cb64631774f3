# The project's own sign-off checks: flat timing, clock tree, SLVT share, scan shift,
# reset unknowns, the final floorplan and the ties between the revisions

# Final netlists and parasitics
# The flow's fill stage extracts one set of parasitics, which serves both corners because the
# kit has one set of RC rules. CHECK_FROM=signoff takes what a whole sign-off run writes, and
# CHECK_NETLIST_<level> or CHECK_SPEF_<level>_<corner> name any other file.

CHECK_BUILD := $(BUILD)/checks
CHECK_FROM ?= flow
CHECK_CORNERS := SS FF

# Levels of both revisions, by module, and the tops
# node_revb_id is the Rev B top after the ID ECO (mk/flow_eco.mk), checked as Rev B
# The 1.15 GHz grade's levels (tile_1150, switch_1150, node_1150) build the Rev A modules
CHECK_ALL_LEVELS := tile switch node switch_revb node_revb node_revb_id tile_1150 switch_1150 node_1150
CHECK_TOPS := node node_revb node_revb_id node_1150
check_module_switch_revb := mrn_switch
check_module_node_revb := mrn_node
check_module_node_revb_id := mrn_node
check_module_tile_1150 := mrn_tile
check_module_switch_1150 := mrn_switch
check_module_node_1150 := mrn_node
check_module = $(or $(check_module_$(1)),mrn_$(1))
# A level with constraints of its own reads those
check_sdc_module = $(if $(wildcard constraints/mrn_$(1).func.sdc),mrn_$(1),$(call check_module,$(1)))

check_netlist = $(or $(CHECK_NETLIST_$(1)),$(if $(filter signoff,$(CHECK_FROM)),$(BUILD)/signoff/mrn_$(1)/layout/final.v,$(BUILD)/flow/mrn_$(1)/10_fill.v))
check_spef = $(or $(CHECK_SPEF_$(1)_$(2)),$(if $(filter signoff,$(CHECK_FROM)),$(BUILD)/signoff/mrn_$(1)/parasitics/$(2).spef,$(BUILD)/flow/mrn_$(1)/10_fill.spef))

# Partition instances of each level, as instance=level
CHECK_PARTS_node := u_tile0=tile u_tile1=tile u_tile2=tile u_tile3=tile u_switch=switch
CHECK_PART_LEVELS_node := tile switch
CHECK_PARTS_node_revb := u_tile0=tile u_tile1=tile u_tile2=tile u_tile3=tile u_switch=switch_revb
CHECK_PART_LEVELS_node_revb := tile switch_revb
CHECK_PARTS_node_revb_id := $(CHECK_PARTS_node_revb)
CHECK_PART_LEVELS_node_revb_id := $(CHECK_PART_LEVELS_node_revb)
CHECK_PARTS_node_1150 := u_tile0=tile_1150 u_tile1=tile_1150 u_tile2=tile_1150 u_tile3=tile_1150 u_switch=switch_1150
CHECK_PART_LEVELS_node_1150 := tile_1150 switch_1150

check_netlists = $(call check_netlist,$(1)) $(foreach part,$(CHECK_PART_LEVELS_$(1)),$(call check_netlist,$(part)))
# Each partition instance and the budgets that its level's constraints set in a mode
check_budgets = $(foreach part,$(CHECK_PARTS_$(1)),$(word 1,$(subst =, ,$(part))) \
	$(CHECK_BUILD)/partition_budgets/mrn_$(word 2,$(subst =, ,$(part)))/$(2).sdc)
check_spefs = . $(call check_spef,$(1),$(2)) $(foreach part,$(CHECK_PARTS_$(1)),$(word 1,$(subst =, ,$(part))) $(call check_spef,$(word 2,$(subst =, ,$(part))),$(2)))

# Clocks, chains and limits
CHECK_CLOCKS_tile := core_clk
CHECK_CLOCKS_switch := core_clk
CHECK_CLOCKS_node := core_clk apb_clk
CHECK_CHAINS_tile := 4
CHECK_CHAINS_switch := 4
CHECK_CHAINS_node := 24
CHECK_OWN_CHAINS_tile := 4
CHECK_OWN_CHAINS_switch := 4
CHECK_OWN_CHAINS_node := 4
CHECK_CLOCKS_switch_revb := $(CHECK_CLOCKS_switch)
CHECK_CLOCKS_node_revb := $(CHECK_CLOCKS_node)
CHECK_CHAINS_switch_revb := $(CHECK_CHAINS_switch)
CHECK_CHAINS_node_revb := $(CHECK_CHAINS_node)
CHECK_OWN_CHAINS_switch_revb := $(CHECK_OWN_CHAINS_switch)
CHECK_OWN_CHAINS_node_revb := $(CHECK_OWN_CHAINS_node)
CHECK_CLOCKS_node_revb_id := $(CHECK_CLOCKS_node)
CHECK_CHAINS_node_revb_id := $(CHECK_CHAINS_node)
CHECK_OWN_CHAINS_node_revb_id := $(CHECK_OWN_CHAINS_node)
$(foreach level,tile switch node,$(eval CHECK_CLOCKS_$(level)_1150 := $(CHECK_CLOCKS_$(level))) \
	$(eval CHECK_CHAINS_$(level)_1150 := $(CHECK_CHAINS_$(level))) $(eval CHECK_OWN_CHAINS_$(level)_1150 := $(CHECK_OWN_CHAINS_$(level))))
CHECK_MAX_LATENCY_PS ?= 600
CHECK_MAX_SKEW_PS ?= 100
CHECK_SLVT_MAX_PCT ?= 35
CHECK_MACROS := fakeregfile_128x64

# The kit's cell models, read in place
CHECK_CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 \
	OA_RVT_TT_201020 SIMPLE_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)

# A session passes only when it exits 0 and its last word on itself is PASS.
# $(call check_verdict,PREFIX,LOG)
check_verdict = verdict=$$$$(grep "^$(1):" $(2) | tail -n 1); \
	awk '/^(flat timing|clock tree) of /{shown=1} shown && !/^\[/ && !/^(flat timing|clock tree) [a-z]+ [A-Z]+:/' $(2); \
	if [ $$$$rc -eq 0 ] && [ "$$$${verdict\#*: }" = "PASS" ]; then echo "$$$$verdict"; \
	else echo "$$$${verdict:-$(1): FAIL, the session ended with exit $$$$rc} ($(2))"; grep -h "^FAIL" $(2); status=1; fi

# $(call check_session,SCRIPT,KIND,LEVEL,MODE,CORNER,EXTRA ENVIRONMENT)
define check_session
log=$(CHECK_BUILD)/$(2)/mrn_$(3)/$(4)_$(5).log; \
$(6) CHECK_TOP=$(call check_module,$(3)) CHECK_MODE=$(4) CHECK_CORNER=$(5) \
  CHECK_SDC=constraints/$(call check_sdc_module,$(3)).$(4).sdc \
  CHECK_NETLISTS="$(call check_netlists,$(3))" CHECK_SPEFS="$(call check_spefs,$(3),$(5))" \
  CHECK_OUT=$(CHECK_BUILD)/$(2)/mrn_$(3) CHECK_THREADS=$(CHECK_THREADS) \
  $(call check_timing_session,$(1),$$$$log); rc=$$$$?; \
$(call check_verdict,$(subst _, ,$(2)) $(4) $(5),$$$$log);
endef

define check_level_rules
.PHONY: partition-budgets-$(1) flat-timing-$(1) clock-tree-$(1) slvt-share-$(1) scan-shift-$(1)

# Each partition's budgets in both modes, read from its constraints on its own layout
partition-budgets-$(1):
	@mkdir -p $(CHECK_BUILD)/partition_budgets/mrn_$(1)
	@status=0; \
	$(call check_session,scripts/partition_budgets.tcl,partition_budgets,$(1),func,SS) \
	$(call check_session,scripts/partition_budgets.tcl,partition_budgets,$(1),shift,SS) \
	exit $$$$status

# Setup and hold at the slow corner, hold at the fast one, in each mode, one corner a session.
# A top's sessions also hold every partition pin to that partition's budgets at both corners.
flat-timing-$(1): $(foreach part,$(CHECK_PART_LEVELS_$(1)),partition-budgets-$(part))
	@mkdir -p $(CHECK_BUILD)/flat_timing/mrn_$(1)
	@status=0; \
	$(call check_session,scripts/flat_timing.tcl,flat_timing,$(1),func,SS,CHECK_CHECKS="setup hold" CHECK_BUDGETS="$(call check_budgets,$(1),func)") \
	$(call check_session,scripts/flat_timing.tcl,flat_timing,$(1),func,FF,CHECK_CHECKS=hold CHECK_BUDGETS="$(call check_budgets,$(1),func)") \
	$(call check_session,scripts/flat_timing.tcl,flat_timing,$(1),shift,SS,CHECK_CHECKS="setup hold" CHECK_BUDGETS="$(call check_budgets,$(1),shift)") \
	$(call check_session,scripts/flat_timing.tcl,flat_timing,$(1),shift,FF,CHECK_CHECKS=hold CHECK_BUDGETS="$(call check_budgets,$(1),shift)") \
	exit $$$$status

# Insertion delay and skew in the functional mode, where every clock gate passes the clock to
# the timer; a clock-path slew limit, where the constraints set one, in both modes
clock-tree-$(1):
	@mkdir -p $(CHECK_BUILD)/clock_tree/mrn_$(1)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,scripts/clock_tree.tcl,clock_tree,$(1),func,$(corner),CHECK_LATENCY=1 CHECK_MAX_LATENCY_PS=$(CHECK_MAX_LATENCY_PS) CHECK_MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS))) \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session,scripts/clock_tree.tcl,clock_tree,$(1),shift,$(corner),CHECK_LATENCY=0 CHECK_MAX_LATENCY_PS=$(CHECK_MAX_LATENCY_PS) CHECK_MAX_SKEW_PS=$(CHECK_MAX_SKEW_PS))) \
	exit $$$$status

slvt-share-$(1):
	@python3 scripts/slvt_share.py --top $(call check_module,$(1)) $(addprefix --netlist ,$(call check_netlists,$(1))) \
	  $(addprefix --macro ,$(CHECK_MACROS)) --max-pct $(CHECK_SLVT_MAX_PCT)

# Chains traced in the netlist give each chain's length; the simulation then shifts a random
# pattern through every chain with scan_en high and compares it at scan_out.
scan-shift-$(1):
	@for model in $(CHECK_CELL_MODELS); do test -f $$$$model || { echo "scan shift: missing $$$$model"; exit 1; }; done
	@mkdir -p $(CHECK_BUILD)/scan_shift/mrn_$(1)
	@python3 scripts/scan_chains.py --top $(call check_module,$(1)) $(addprefix --netlist ,$(call check_netlists,$(1))) \
	  --chains $(CHECK_CHAINS_$(1)) --own-chains $(CHECK_OWN_CHAINS_$(1)) $(addprefix --clock ,$(CHECK_CLOCKS_$(1))) \
	  --out $(CHECK_BUILD)/scan_shift/mrn_$(1)
	@dir=$(CHECK_BUILD)/scan_shift/mrn_$(1); \
	{ printf "%s\n" $(CHECK_CELL_MODELS) tb/fakeregfile_128x64.sv; cat $$$$dir/netlists.f; \
	  printf "%s\n" $$$$dir/scan_dut.sv tb/scan_shift_tb.sv; } > $$$$dir/files.f; \
	$(call check_netlist_sim,$$$$dir/files.f,scan_shift_tb,-GCHAINS=$(CHECK_CHAINS_$(1)) +lengths=$$$$dir/lengths.hex +inverted=$$$$dir/inverted.hex,$$$$dir/sim.log); rc=$$$$?; \
	grep "^chain [0-9]*: length" $$$$dir/sim.log; \
	if [ $$$$rc -ne 0 ] || [ "$$$$(grep -c '^chain [0-9]*: length' $$$$dir/sim.log)" -ne $(CHECK_CHAINS_$(1)) ] \
	  || ! grep -qx "SCAN PASS" $$$$dir/sim.log || grep -q "SCAN FAIL" $$$$dir/sim.log; then \
	  grep -m 10 "^chain [0-9]*: bit\|SCAN FAIL" $$$$dir/sim.log; tail -n 5 $$$$dir/sim.log; \
	  echo "scan shift mrn_$(1): FAIL (exit $$$$rc, $$$$dir/sim.log)"; exit 1; \
	fi; \
	echo "scan shift mrn_$(1): PASS"
endef

$(foreach level,$(CHECK_ALL_LEVELS),$(eval $(call check_level_rules,$(level))))

# Each top's switch and the partitions' views
check_switch_node := switch
check_switch_node_revb := switch_revb
check_switch_node_revb_id := switch_revb
check_switch_node_1150 := switch_1150
# Each top's tile level
check_tile_node_1150 := tile_1150
check_tile = $(or $(check_tile_$(1)),tile)
# The ECO's top runs its own patched testbench, which expects Rev B's ID
check_bench_node_revb_id := $(BUILD)/eco/revb_id/tb/mrn_tb.sv
check_bench = $(or $(check_bench_$(1)),tb/mrn_tb.sv)
check_views = $(or $(NODE_VIEWS),$(BUILD)/flow)

# Four-state reset check
# A partition's netlist runs with every input but its clock and reset held low, and
# fails on an unknown control output in any cycle after the release. A top runs the
# bench's register test on its netlist and its partitions' netlists, which fails on an
# unknown credit, ack, valid or APB output from the release on. The top's scan_out
# shows the last flop of each chain, which has no reset and is read only in shift
# mode, so a shell holds it low.
CHECK_XCHECK_CYCLES := 200
CHECK_CONTROLS_tile := up_credit up_ack_valid up_ack_tag tq_valid tq_targets fifo_credit br_valid err
CHECK_CONTROLS_switch := grant out0_valid out1_valid out2_valid out3_valid err_credit
CHECK_CONTROLS_switch_revb := $(CHECK_CONTROLS_switch)
CHECK_CONTROLS_tile_1150 := $(CHECK_CONTROLS_tile)
CHECK_CONTROLS_switch_1150 := $(CHECK_CONTROLS_switch)
# The grade's top runs the bench at its own core period
check_bench_period_node_1150 := 0.869
check_xcheck_test = +test=registers +seed=9 +period_ns=$(or $(check_bench_period_$(1)),$(BENCH_PERIOD_NS))

reset_xcheck_netlists = $(call check_netlist,$(1)) $(if $(check_switch_$(1)),\
	$(call check_views)/mrn_$(call check_tile,$(1))/views/mrn_tile.v $(call check_views)/mrn_$(check_switch_$(1))/views/mrn_switch.v)

define reset_xcheck_rule
.PHONY: reset-xcheck-$(1)
reset-xcheck-$(1):
	@for model in $(CHECK_CELL_MODELS); do test -f $$$$model || { echo "reset xcheck: missing $$$$model"; exit 1; }; done
	@dir=$(CHECK_BUILD)/reset_xcheck/mrn_$(1); rm -rf $$$$dir; mkdir -p $$$$dir; \
	python3 scripts/reset_xcheck.py $(addprefix --netlist ,$(call reset_xcheck_netlists,$(1))) --out $$$$dir \
	  $(if $(check_switch_$(1)),--shell $(call check_module,$(1)) --tie scan_out,--top $(call check_module,$(1)) \
	  --clock core_clk --reset rst_n $(addprefix --control ,$(CHECK_CONTROLS_$(1)))) || exit 1; \
	{ printf "%s\n" $(CHECK_CELL_MODELS) tb/fakeregfile_128x64.sv $(if $(check_switch_$(1)),rtl/mrn_pkg.sv); \
	  cat $$$$dir/netlists.f; \
	  printf "%s\n" $(if $(check_switch_$(1)),$$$$dir/shell.sv $(call check_bench,$(1)),$$$$dir/xcheck_dut.sv tb/reset_xcheck_tb.sv); } > $$$$dir/files.f; \
	$(if $(check_switch_$(1)),\
	  $(call check_netlist_sim,$$$$dir/files.f,mrn_tb,$(call check_xcheck_test,$(1)),$$$$dir/sim.log); rc=$$$$?; \
	  last=$$$$(grep -v '^- ' $$$$dir/sim.log | tail -n 1); verdict="BENCH PASS"; failed="BENCH FAIL";,\
	  width=$$$$(awk 'END { print $$$$2 + 1 }' $$$$dir/control.txt); \
	  $(call check_netlist_sim,$$$$dir/files.f,reset_xcheck_tb,-GWIDTH=$$$$width -GRUN_CYCLES=$(CHECK_XCHECK_CYCLES) +names=$$$$dir/control.txt,$$$$dir/sim.log); rc=$$$$?; \
	  last=$$$$(tail -n 1 $$$$dir/sim.log); verdict="XCHECK PASS"; failed="XCHECK FAIL";) \
	if [ $$$$rc -ne 0 ] || [ "$$$$last" != "$$$$verdict" ] || grep -q "$$$$failed" $$$$dir/sim.log; then \
	  grep -m 10 "ERROR\|after the release\|FAIL" $$$$dir/sim.log; tail -n 3 $$$$dir/sim.log; \
	  echo "reset xcheck mrn_$(1): FAIL (exit $$$$rc, $$$$dir/sim.log)"; exit 1; \
	fi; \
	echo "reset xcheck mrn_$(1): PASS"
endef

$(foreach level,$(CHECK_ALL_LEVELS),$(eval $(call reset_xcheck_rule,$(level))))

# Floorplan check on the final layouts
# A partition's starting utilization is read from its floorplan, and a top reads its
# partitions' abstracts.
check_final_def = $(or $(CHECK_DEF_$(1)),$(BUILD)/flow/mrn_$(1)/final.def)
# The ECO's top is held to Rev B's floorplan targets and settings
check_floorplan_level_node_revb_id := node_revb
check_floorplan_level = $(or $(check_floorplan_level_$(1)),$(1))

define floorplan_final_rule
.PHONY: floorplan-final-$(1)
floorplan-final-$(1):
	@python3 scripts/check_floorplan.py --level mrn_$(call check_floorplan_level,$(1)) --def $(call check_final_def,$(1)) \
	  --settings flow/settings/mrn_$(call check_floorplan_level,$(1)).tcl --known flow/known_misses.txt \
	  $(if $(check_switch_$(1)),--lef $(call check_views)/mrn_$(call check_tile,$(1))/views/mrn_tile.lef \
	    --lef $(call check_views)/mrn_$(check_switch_$(1))/views/mrn_switch.lef,\
	    --start-def $(BUILD)/flow/mrn_$(1)/1_floorplan.def) \
	  $(if $(check_reference_$(1)),--reference-def $(call check_final_def,$(check_reference_$(1))))
endef
# Rev B's switch outline is held to Rev A's
check_reference_switch_revb := switch

$(foreach level,$(CHECK_ALL_LEVELS),$(eval $(call floorplan_final_rule,$(level))))

# Ties between the revisions
# Rev B's tiles must be Rev A's layouts and abstract, its west, south and east pins
# must keep their Rev A shapes, and its north pins their order on the new edge.
# The frozen Rev B top and the ECO's are each held to Rev A.
CHECK_REV_B_TOPS := node_revb node_revb_id
.PHONY: revision-tie
revision-tie:
	@for top in $(CHECK_REV_B_TOPS); do \
	  echo "revision tie: mrn_node against mrn_$$top"; \
	  python3 scripts/revision_tie.py \
	    --def-a $(call check_final_def,node) --def-b $(BUILD)/flow/mrn_$$top/final.def \
	    --gds-a $(BUILD)/flow/mrn_node/final.gds --gds-b $(BUILD)/flow/mrn_$$top/final.gds --cell mrn_tile \
	    --lef $(call check_views)/mrn_tile/views/mrn_tile.lef \
	    --stamp $(BUILD)/flow/mrn_node/stamps/views.sha --stamp $(BUILD)/flow/mrn_node_revb/stamps/views.sha || exit 1; \
	done

# The tile's drawn mutant that holds slice 2's register-file write enable at 1
# (mutants.csv of the tile's sign-off run): a proof that one slice so changed
# reads the same data as the design's while the clock gates' test enable is low,
# and the same miter with the test enable free, which must fail
.PHONY: slice-write-proof
slice-write-proof:
	@scripts/proof/slice_write_proof.sh $(CHECK_BUILD)/slice_write_proof

# Whole checks: each top's hierarchy for timing and the clock tree, every level for the rest
.PHONY: flat-timing clock-tree slvt-share scan-shift reset-xcheck floorplan-final checks
flat-timing: $(foreach level,$(CHECK_TOPS),flat-timing-$(level))
clock-tree: $(foreach level,$(CHECK_TOPS),clock-tree-$(level))
slvt-share: $(foreach level,$(CHECK_ALL_LEVELS),slvt-share-$(level))
scan-shift: $(foreach level,$(CHECK_ALL_LEVELS),scan-shift-$(level))
reset-xcheck: $(foreach level,$(CHECK_ALL_LEVELS),reset-xcheck-$(level))
floorplan-final: $(foreach level,$(CHECK_ALL_LEVELS),floorplan-final-$(level))
checks: flat-timing clock-tree slvt-share scan-shift reset-xcheck floorplan-final revision-tie slice-write-proof

# The grade's partition configurations hold the port budgets that their constraints set
.PHONY: grade-ports
grade-ports:
	@python3 scripts/grade_ports.py mrn_tile_1150 --check signoff/mrn_tile_1150.toml
	@python3 scripts/grade_ports.py mrn_switch_1150 --check signoff/mrn_switch_1150.toml
