# Tool bindings
#
# gatesyn synthesizes, laypnr places and routes, Poppy simulates and eqcheck
# proves equivalence. Other makefiles use only the variables and calls below.

SYNTH := gatesyn
EQUIV := eqcheck
PNR := laypnr
SIM := poppy
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_JOB := tools/eqcheck/rtl.yaml

# Words that name the tools' own versions, for the rebuild stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -n 1; $(EQUIV) --version 2>&1 | head -n 1)

# Synthesis of one level
# $(call run_synthesis,TOP,OUT,SDC,BLACKBOXES,FILES) writes OUT/synth.v, cells.rpt,
# timing.rpt, results.rpt, liberty.txt, the stages for equivalence and synth.log.
define run_synthesis
@rm -rf $(2)/synth.v $(2)/stages
@mkdir -p $(2)
@echo "synthesis of $(1) into $(2)"
@$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) "$(4)" $(5) > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; exit 1; }
@grep -h 'FLOW-040' $(2)/synth.log
endef

# Equivalence of a synthesized netlist with its RTL
# $(call run_equivalence,TOP,SYNTH_DIR,WORK,FILES,CLOCKS) proves SYNTH_DIR/synth.v against
# a reference written from FILES. eqcheck refuses paths through a link and inputs in its
# working folder, so it runs in WORK's real path with its inputs one folder below.
define run_equivalence
@mkdir -p $(3)
@echo "equivalence of $(2)/synth.v with the RTL of $(1), in $(3)"
@set -e; work=$$(cd $(3) && pwd -P); \
rm -rf "$$work/in" "$$work/job.yaml" "$$work/report.json"; mkdir -p "$$work/in"; \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(shell cat $(2)/liberty.txt)) --findings "$$work/in/ref.findings" \
  -o "$$work/in/ref.v" $(4) > "$$work/ref.log" 2>&1 || { tail -n 30 "$$work/ref.log"; exit 1; }; \
cp $(2)/synth.v "$$work/in/net.v"; \
cp -r $(2)/stages "$$work/in/stages"; \
sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(foreach clock,$(5),'$(clock)',)|" \
  -e "s|@LIBERTY@|$(foreach lib,$(shell cat $(2)/liberty.txt),'$(lib)',)|" -e 's|,\]|]|g' $(EQUIV_JOB) > "$$work/job.yaml"; \
cd "$$work"; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
grep -h 'Verdict' run.log | tail -n 1; exit $$status
endef

# Equivalence of a placed netlist, with scan, with its RTL
# $(call run_placed_equivalence,TOP,DEF,LEFS,SYNTH_DIR,WORK,FILES,CLOCKS) writes the netlist of
# DEF in laypnr, takes scan_out off it and off the reference, and holds scan_en low. The
# stages of the synthesis run in SYNTH_DIR guide the proof, since registers keep their names.
EQUIV_SCAN_JOB := tools/eqcheck/scan.yaml
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define run_placed_equivalence
@mkdir -p $(5)
@echo "equivalence of $(2) with the RTL of $(1), scan held off, in $(5)"
@set -e; work=$$(cd $(5) && pwd -P); \
rm -rf "$$work/in" "$$work/job.yaml" "$$work/report.json"; mkdir -p "$$work/in"; \
EQUIV_LEFS="$(KIT_LEFS) $(3)" EQUIV_DEF=$(2) EQUIV_NETLIST="$$work/in/placed.v" \
  $(PNR) -no_splash -exit tools/eqcheck/def_to_verilog.tcl > "$$work/netlist.log" 2>&1 || { tail -n 30 "$$work/netlist.log"; exit 1; }; \
python3 tools/eqcheck/drop_port.py "$$work/in/placed.v" "$$work/in/net.v" scan_out; \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(shell cat $(4)/liberty.txt)) --remove-port scan_out \
  --findings "$$work/in/ref.findings" -o "$$work/in/ref.v" $(6) > "$$work/ref.log" 2>&1 || { tail -n 30 "$$work/ref.log"; exit 1; }; \
cp -r $(4)/stages "$$work/in/stages"; \
sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(foreach clock,$(7),'$(clock)',)|" \
  -e "s|@LIBERTY@|$(foreach lib,$(shell cat $(4)/liberty.txt),'$(lib)',)|" -e 's|,\]|]|g' $(EQUIV_SCAN_JOB) > "$$work/job.yaml"; \
cd "$$work"; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
grep -h 'Verdict' run.log | tail -n 1; exit $$status
endef

# A layout's netlist against a synthesized one, register by register
# $(call run_netlist_difference,TOP,SYNTH_DIR,FILES,NETLIST,WORK,CLOCKS,EXPECT,REGISTERS) compares
# NETLIST with SYNTH_DIR/synth.v, scan held off, the black boxes' ports taken from a reference
# of FILES. EXPECT is equal (exit 0 passes) or differ, for the cone that an ECO must change:
# exit 1 then passes only if the diagnosis names exactly REGISTERS (RTL names) as the points
# that differ, and its lines name the suspect cells.
# control_rule is off because the top has two clocks; glitches and crossings are
# then not judged here.
EQUIV_NETLISTS_JOB := tools/eqcheck/netlists.yaml

define run_netlist_difference
@mkdir -p $(5)
@echo "equivalence of $(4) with $(2)/synth.v, scan held off, in $(5)"
@set -e; work=$$(cd $(5) && pwd -P); \
rm -rf "$$work/in" "$$work/job.yaml" "$$work/report.json" "$$work/run.log"; mkdir -p "$$work/in"; \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(shell cat $(2)/liberty.txt)) $(addprefix --blackbox ,$($(1)_BOXES)) \
  -o "$$work/in/ref.v" $(3) > "$$work/ref.log" 2>&1 || { tail -n 30 "$$work/ref.log"; exit 1; }; \
python3 tools/eqcheck/drop_port.py $(2)/synth.v "$$work/in/golden.v" scan_out; \
python3 tools/eqcheck/drop_port.py $(4) "$$work/in/candidate.v" scan_out; \
sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(foreach clock,$(6),'$(clock)',)|" \
  -e "s|@LIBERTY@|$(foreach lib,$(shell cat $(2)/liberty.txt),'$(lib)',)|" -e 's|,\]|]|g' $(EQUIV_NETLISTS_JOB) > "$$work/job.yaml"; \
cd "$$work"; status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
grep -h 'diagnosis:\|Verdict' run.log | sed 's/^.*\[eqcheck\] //'; \
case "$(7):$$status" in equal:0|differ:1) ;; \
  *) echo "equivalence: exit $$status where the netlists should $(7) ($$work/run.log)"; exit 1;; esac; \
if [ "$(7)" = differ ]; then \
  points=$$(grep -h 'diagnosis: points that differ' run.log | tail -n 1 | sed -e 's/^.*): //' -e 's/\$$_[A-Z_]*_:data//g' -e 's/,//g' | tr ' ' '\n' | sort | xargs); \
  expected=$$(echo "$(8)" | tr ' ' '\n' | sort | xargs); \
  if [ "$$points" != "$$expected" ]; then echo "equivalence: the points that differ are '$$points', not '$$expected'"; exit 1; fi; \
  echo "equivalence: the differing points are exactly $$expected"; \
fi
endef
