# Continuous integration and the whole sign-off run

CI_BUILD := $(BUILD)/ci

# What every landing runs, in order; each step's log goes to build/ci/logs
CI_STEPS := ci-reference ci-function-node ci-function-tile ci-function-switch \
	ci-flow-tile ci-floorplan-tile ci-equiv-tile ci-early-tile ci-early-switch ci-early-node \
	ci-slice-write-proof ci-function-eco ci-function-grade ci-early-grade

.PHONY: ci $(CI_STEPS)
ci:
	@scripts/run_steps.sh $(CI_BUILD)/logs $(CI_STEPS)

# Reference model and its review cases
ci-reference:
	python3 -m pytest -q tests

# Bench, coverage and mutants on the RTL; the partitions are tested where they stand
ci-function-node:
	signoff run signoff/mrn_node.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function_node
ci-function-tile:
	signoff run signoff/mrn_tile.toml --only lock,design,bench --out $(CI_BUILD)/function_tile
ci-function-switch:
	signoff run signoff/mrn_switch.toml --only lock,design,bench --out $(CI_BUILD)/function_switch

# The ECO's configuration on the patched copy. Its bench on the frozen RTL, which
# must fail at the ID read, builds the node's bench once more and runs in make
# signoff (eco-bench-frozen).
ci-function-eco:
	$(MAKE) eco-copy
	signoff run signoff/mrn_node_revb_id.toml --only lock,design,bench --out $(CI_BUILD)/function_eco

# The 1.15 GHz grade: its configurations' lock and design, and its levels'
# constraints and taps as synthesized
GRADE_CONFIGS := mrn_tile_1150 mrn_switch_1150 mrn_node_1150
ci-function-grade:
	$(MAKE) grade-ports
	@for level in $(GRADE_CONFIGS); do \
	  signoff run signoff/$$level.toml --only lock,design --out $(CI_BUILD)/function_$$level || exit 1; \
	done
ci-early-grade: synth-grade
	@for level in $(GRADE_CONFIGS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/synth/$$level/synth.v --out $(CI_BUILD)/early_$$level || exit 1; \
	done

# The own proof of the tile's write-enable mutant
ci-slice-write-proof:
	$(MAKE) slice-write-proof

# The tile through detailed placement; global placement stops on constraint gaps,
# unconnected supply pins and illegal macros, and the keep-outs hold only once
# the cells are legalized
ci-flow-tile: synth-tile
	$(MAKE) flow-tile-detail_place

ci-floorplan-tile: ci-flow-tile
	python3 scripts/check_floorplan.py --level mrn_tile \
	  --def $(BUILD)/flow/mrn_tile/6_detail_place.def \
	  --settings flow/settings/mrn_tile.tcl --known flow/known_misses.txt

ci-equiv-tile: synth-tile
	$(MAKE) equiv-tile

# Constraints and taps of every level: the tile as placed, the others as synthesized
ci-early-tile: ci-flow-tile
	signoff run signoff/mrn_tile.toml --early $(BUILD)/flow/mrn_tile/6_detail_place.def --out $(CI_BUILD)/early_tile
ci-early-switch: synth-switch
	signoff run signoff/mrn_switch.toml --early $(BUILD)/synth/mrn_switch/synth.v --out $(CI_BUILD)/early_switch
ci-early-node: synth-node
	signoff run signoff/mrn_node.toml --early $(BUILD)/synth/mrn_node/synth.v --out $(CI_BUILD)/early_node

# Whole sign-off: every level of both revisions from its sources to GDS, and the
# ECO on the frozen Rev B top, one whole run at a time, then the project's own
# checks once the tops exist. A level's run
# or a check stops nothing: everything is run and the target fails at the end if any
# verdict is below OPEN or any check fails.
SIGNOFF_LEVELS := mrn_tile mrn_switch mrn_node mrn_switch_revb mrn_node_revb mrn_node_revb_id \
	$(GRADE_CONFIGS)
SIGNOFF_FLAGS ?=
# The timing checks read the netlists and parasitics that sign-off writes, since
# the router's extraction read the Rev B top's south port stages 20 ps early at FF.
SIGNOFF_TIMING_CHECKS := flat-timing clock-tree
SIGNOFF_CHECKS := slvt-share scan-shift reset-xcheck floorplan-final revision-tie slice-write-proof \
	eco-cone eco-equiv eco-bench-frozen grade-ports

.PHONY: signoff layouts
layouts: gds-tile gds-switch gds-node gds-switch_revb gds-node_revb gds-node_revb_id eco-synth \
	gds-tile_1150 gds-switch_1150 gds-node_1150

signoff: layouts
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$level.log 2>&1 || status=1; \
	  tail -n 1 $(BUILD)/signoff_$$level.log; \
	done; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_TIMING_CHECKS) CHECK_FROM=signoff || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory signoff-backpressure || status=1; \
	exit $$status

# Power and static IR drop at the activity of the run in which the branches withhold credits, so
# that every FIFO fills and drains (the workload run bypasses them). A top counts each partition
# at the power of the partition's own run, and only from a run that passes, so the partitions
# get whole runs of their own at that activity, recorded under names of their own (-backpressure),
# and the tops run the power and IR checks alone.
BACKPRESSURE_RUN := +test=backpressure +seed=12
BACKPRESSURE_OUT := $(BUILD)/signoff_backpressure
BACKPRESSURE_PARTS := mrn_tile mrn_switch mrn_switch_revb mrn_tile_1150 mrn_switch_1150
BACKPRESSURE_TOPS := mrn_node mrn_node_revb mrn_node_revb_id mrn_node_1150

.PHONY: signoff-backpressure
signoff-backpressure: layouts
	@mkdir -p $(BACKPRESSURE_OUT)
	@status=0; \
	for level in $(BACKPRESSURE_PARTS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -D "power_run=$(BACKPRESSURE_RUN)" -D run_tag=-backpressure \
	    --out $(BACKPRESSURE_OUT)/$$level \
	    > $(BACKPRESSURE_OUT)/$$level.log 2>&1 || status=1; \
	  tail -n 1 $(BACKPRESSURE_OUT)/$$level.log; \
	done; \
	for level in $(BACKPRESSURE_TOPS); do \
	  signoff run signoff/$$level.toml --only power,ir -D "power_run=$(BACKPRESSURE_RUN)" -D run_tag=-backpressure \
	    -D level_reports=$(BACKPRESSURE_OUT) --out $(BACKPRESSURE_OUT)/$$level > $(BACKPRESSURE_OUT)/$$level.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR) +(power|ir) |note: each|figures:" $(BACKPRESSURE_OUT)/$$level.log; \
	  tail -n 1 $(BACKPRESSURE_OUT)/$$level.log; \
	done; \
	python3 scripts/power_table.py $(BACKPRESSURE_OUT) || status=1; \
	exit $$status
