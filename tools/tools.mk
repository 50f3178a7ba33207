# Tool commands and their recipes, included by the root Makefile

FLOW_HOME ?= /opt/orfs/flow
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBERTY := $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeram_256x64.lib

comma := ,
empty :=
space := $(empty) $(empty)

# Commands
SYNTHESIS := gatesyn
LAYOUT = laypnr -exit -no_init -threads $(THREADS)
SIMULATE = poppy sim --threads $(THREADS)
EQUIVALENCE := eqcheck

SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version)

# Synthesis
SYNTH_PARAMETERS ?=
synth_inputs = $(RTL_FILES) constraints/func.sdc tools/synth.tcl
synth_values = $(SYNTHESIS_VERSION) $(SYNTH_PARAMETERS)

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	env TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	    SYNTH_SDC=constraints/func.sdc SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    $(TIME) $(SYNTH_DIR)/time.txt $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-04[0-2]\|SDC-00" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/summary.txt $(SYNTH_DIR)/time.txt

# Equivalence
# The reference is the RTL without scan_out, which the RTL ties low and the layout stitches, and the netlist
# copy loses the same port. scan_en is held at 0, so the scan flops compare in their functional state.
# Where the reference holds x (reads past the end of an array, for example), any value of the netlist may
# stand for it there, so the job then takes golden_x: dont_care.
EQUIV_BUDGET ?= 3600
EQUIV_LIBERTY := $(foreach vt,LVT SLVT RVT, \
    $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(MACRO_LIBERTY)
EQUIV_LIBERTY_LIST := $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))
REFERENCE_LIBERTY := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACRO_LIBERTY)
equivalence_values = $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(EQUIV_BUDGET)
equiv-synth_inputs = $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.yaml.in tools/remove_ports.py
equiv-synth_values = $(equivalence_values)
equiv-place_inputs = $(STITCHED_NETLIST) $(RTL_FILES) tools/equiv.yaml.in tools/remove_ports.py
equiv-place_values = $(equivalence_values)

# The checker refuses paths through links and inputs in its own folder, so each job runs in the real folder
# with its inputs in in/. Only exit 0 is a pass.
define equivalence_recipe
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(REFERENCE_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { cat $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(2) $(EQUIV_DIR)/$(1)/in/netlist.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	grep -v "^wire\|^memory\|^module\|^file\|^box" $(EQUIV_DIR)/$(1)/in/ref.findings || true
	if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(EQUIV_DIR)/$(1)/in/ref.findings; \
	    then echo dont_care; else echo free; fi > $(EQUIV_DIR)/$(1)/golden_x
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@GOLDEN_X@|$$(cat $(EQUIV_DIR)/$(1)/golden_x)|" -e "s|@HINTS@|'in/stages'|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/equiv.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)/$(1)) && $(TIME) time.txt $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict\|ERROR\|error" run.log | tail -n 5; cat time.txt; exit $$status
	touch $@
endef

$(STAMPS)/equiv-synth.hash: $(SYNTH_NETLIST)
$(EQUIV_DIR)/synth/passed: $(STAMPS)/equiv-synth.hash
	$(call equivalence_recipe,synth,$(SYNTH_NETLIST))

$(STAMPS)/equiv-place.hash: $(STITCHED_NETLIST)
$(EQUIV_DIR)/place/passed: $(STAMPS)/equiv-place.hash $(SYNTH_NETLIST)
	$(call equivalence_recipe,place,$(STITCHED_NETLIST))

# Event counters of the routed netlist, register by register
# Sign-off's comparison with the RTL leaves two bits of the ejection popcount undecided, because synthesis builds
# it as a tree of full adders. The counters are cut out of the flat netlist at the registers that feed them and
# proved against tsu_counters with those registers as free inputs. The cut fails if its logic reads a register
# or port that tests/counters/boundary.txt does not name, or if a clock or scan enable pin comes through any gate.
COUNTERS_NETLIST ?= $(LAYOUT_DIR)/final.v
COUNTERS_DIR = $(EQUIV_DIR)/counters
COUNTERS_CASES := $(wildcard tests/cases/counters/*.txt)
equiv-counters_inputs = $(COUNTERS_NETLIST) rtl/tsu_counters.sv tests/counters/cut_module.py tests/counters/boundary.txt \
    tools/equiv_module.yaml.in
equiv-counters_values = $(equivalence_values)
PAIRED_REGISTERS := import json, sys; r = json.load(open(sys.argv[1])).get("registers") or {}; \
    print("registers paired by name:", r.get("paired"), "unpaired:", r.get("unpaired"), \
    "held as the complement by the cell:", r.get("turned_count"))

# $(call counters_recipe,FOLDER,CUT OPTIONS) leaves the checker's exit code in FOLDER/exit
define counters_recipe
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top tsu_counters $(addprefix --lib ,$(REFERENCE_LIBERTY)) --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v rtl/tsu_counters.sv > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	python3 tests/counters/cut_module.py $(COUNTERS_NETLIST) $(1)/in/netlist.v --top $(TOP) --instance u_counters \
	    --module tsu_counters --boundary tests/counters/boundary.txt $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	    --cone 'eject_increment[1]' --cone 'eject_increment[2]' --summary $(1)/cut.txt $(2) > /dev/null
	sed -e "s|@TOP@|tsu_counters|g" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/equiv_module.yaml.in > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(TIME) time.txt $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > exit
	{ echo "own proof: every register of u_counters in $(COUNTERS_NETLIST) against rtl/tsu_counters.sv, one by one,"; \
	  echo "with the registers that feed the instance as free inputs"; \
	  cat $(1)/cut.txt; \
	  python3 -c '$(PAIRED_REGISTERS)' $(1)/report.json; \
	  grep -h "Verdict" $(1)/run.log | sed "s/.*Verdict: /verdict: /"; \
	  echo "exit $$(cat $(1)/exit), $$(tail -n 1 $(1)/time.txt)"; } > $(1)/result.txt
endef

.PHONY: equiv-counters equiv-counters-cases counters-case
equiv-counters: $(COUNTERS_DIR)/passed

$(STAMPS)/equiv-counters.hash: $(COUNTERS_NETLIST)
$(COUNTERS_DIR)/passed: $(STAMPS)/equiv-counters.hash
	$(call counters_recipe,$(COUNTERS_DIR))
	cat $(COUNTERS_DIR)/result.txt
	test "$$(cat $(COUNTERS_DIR)/exit)" = 0
	touch $@

# Each bad case changes one gate in front of the popcount, and the checker must find the difference (exit 1).
equiv-counters-cases: $(COUNTERS_NETLIST)
	status=0; for case in $(COUNTERS_CASES); do \
	    $(MAKE) --no-print-directory counters-case COUNTERS_CASE=$$case || status=1; done; exit $$status

counters-case:
	$(call counters_recipe,$(COUNTERS_DIR)-cases/$(basename $(notdir $(COUNTERS_CASE))),--change $(COUNTERS_CASE))
	grep -h "^changed\|^verdict\|^exit" $(COUNTERS_DIR)-cases/$(basename $(notdir $(COUNTERS_CASE)))/result.txt
	test "$$(cat $(COUNTERS_DIR)-cases/$(basename $(notdir $(COUNTERS_CASE)))/exit)" = 1

# Layout
# The layout's own rules build $(PLACED_DEF) and $(PLACED_NETLIST) with $(LAYOUT).
-include tools/layout.mk
LAYOUT_RULES := $(wildcard tools/layout.mk)
-include tools/backend.mk
-include tools/checks.mk

# The tools named here, which continuous integration needs on the machine
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) laypnr poppy $(EQUIVALENCE); do \
	    command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed" >&2; exit 1; }; done
