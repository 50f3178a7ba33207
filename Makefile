# Jarafuel-TSU build

TOP := tsu
THREADS ?= 8

BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(BUILD)/equiv
LAYOUT_DIR := $(BUILD)/layout
PLACED_DEF := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(LAYOUT_DIR)/place.v
STITCHED_NETLIST := $(LAYOUT_DIR)/stitch.v
STITCHED_DEF := $(LAYOUT_DIR)/stitch.def

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TIME := /usr/bin/time -f "%e s elapsed, %M kB peak" -o

.DELETE_ON_ERROR:
.PHONY: all synth equiv equiv-synth equiv-place bench early early-synth model layout-place layout-constraints ci signoff handoff \
    views-commit check-views-cases budget check-budget-cases check-spares check-spares-cases readme-picture ir-picture clean FORCE

all:

include tools/tools.mk

ifneq ($(LAYOUT_RULES),)
all: layout-final
else
all: synth
endif

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns when an input's content
# changes and not when its date does. Each stage lists its files in NAME_inputs and its settings in NAME_values.
$(STAMPS)/%.hash: FORCE
	@python3 flow/stamp.py $@ $(foreach value,$($*_values),--value '$(value)') $($*_inputs)

FORCE:

# Stages
synth: $(SYNTH_NETLIST)

layout-place: $(PLACED_DEF) $(PLACED_NETLIST)

ifeq ($(LAYOUT_RULES),)
$(PLACED_DEF) $(PLACED_NETLIST):
	@echo "no layout rules yet: $@ cannot be built" >&2
	@exit 1
endif

# Equivalence of the last netlist of the flow
equiv-synth: $(EQUIV_DIR)/synth/passed
equiv-place: $(EQUIV_DIR)/place/passed

ifneq ($(LAYOUT_RULES),)
equiv: equiv-place
else
equiv: equiv-synth
endif

# Sign-off checks, which always run
bench:
	signoff run signoff/$(TOP).toml --only design,bench --out $(BUILD)/signoff-bench

# Lockstep with release 1.2 at STEER_MASK 0, with every task targeted
# Both releases take the testbench's inputs together and every output is compared on every cycle, over the cases
# that leave STEER_MASK at 0. Untargeted tasks are steered by a round-robin of each bank since release 2.0, so the
# cases run with +all_targeted, which targets the generated traffic and fails a case that asks for an untargeted
# task, and the steering and backpressure cases, which are about untargeted work, are left out. The comparison
# ends at the first AXI reset alone, so the axi case, which has one near its end, runs last. Release 1.2's RTL is
# taken from its commit at run time, with the prefix r12_ on its module names so that the two elaborate side by
# side.
LOCKSTEP_COMMIT := 9820b5b79e070491c48e996d9bb03aecf456ab7e
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_CASES := workload latency order targeted credits core_reset pending errors mixed axi
LOCKSTEP_OPTIONS := +all_targeted
.PHONY: lockstep lockstep-cases lockstep-sources

lockstep-sources:
	rm -rf $(LOCKSTEP_DIR)/r12
	mkdir -p $(LOCKSTEP_DIR)/r12
	git archive $(LOCKSTEP_COMMIT) rtl | tar -x -C $(LOCKSTEP_DIR)/r12
	sed -i -E 's/\b(tsu[a-z0-9_]*)\b/r12_\1/g' $(LOCKSTEP_DIR)/r12/rtl/*.sv
	sed 's/^  tsu dut (/  tsu_lockstep dut (/' tb/tsu_tb.sv > $(LOCKSTEP_DIR)/tsu_tb.sv
	grep -q "^  tsu_lockstep dut (" $(LOCKSTEP_DIR)/tsu_tb.sv
	printf '%s\n' $(abspath tests/reset_sim/icg_model.sv sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_64x64.sv \
	    $(RTL_FILES) $(addprefix $(LOCKSTEP_DIR)/r12/,$(RTL_FILES)) tb/lockstep/tsu_lockstep.sv \
	    $(LOCKSTEP_DIR)/tsu_tb.sv) > $(LOCKSTEP_DIR)/sources.f

early: $(STITCHED_DEF)
	signoff run signoff/$(TOP).toml --early $(STITCHED_DEF) --out $(BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# Continuous integration
# The flow runs through global placement and scan stitching, then every check that needs no routing.
ci:
	python3 -m pytest model -q
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci
	$(MAKE) layout-constraints
	$(MAKE) layout-check layout-check-cases check-cells-cases check-bus-plan-cases check-views-cases check-budget-cases check-spares-cases
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-reset
	$(MAKE) lockstep lockstep-cases
	@echo "ci: 13 passed, 0 failed"

layout-constraints: $(STITCHED_NETLIST)

# Own checks that name no tool
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/floorplan.def
check-cells: $(LAYOUT_DIR)/final.v $(FLOORPLAN_DEF)
	python3 flow/check_cells.py --netlist $(LAYOUT_DIR)/final.v --def $(FLOORPLAN_DEF)

check-cells-cases:
	python3 flow/check_cells.py --self-test tests/cases/cells

check-bus-plan-cases:
	python3 flow/check_bus_plan.py --self-test tests/cases/bus_plan

check-views-cases:
	python3 flow/check_views.py --self-test tests/cases/views

# Cells, area and power that layout adds to synthesis, with the power of the last whole sign-off run
BUDGET_POWER := $(BUILD)/signoff/$(TOP)/power/instances.tsv
budget: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def
	python3 flow/block_budget.py --synth $(SYNTH_NETLIST) --final $(LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/final.def \
	    --floorplan $(LAYOUT_DIR)/floorplan.def --logs $(LAYOUT_DIR)/logs \
	    --stages $(addprefix $(LAYOUT_DIR)/,place.def cts.def groute.def routed.def) \
	    $(if $(wildcard $(BUDGET_POWER)),--power $(BUDGET_POWER) --figures $(BUILD)/signoff/$(TOP)/report.json) \
	    --json $(BUILD)/budget.json

check-budget-cases:
	python3 flow/block_budget.py --self-test tests/cases/budget

# Pin order of the routed block
$(LAYOUT_DIR)/$(TOP)_pins.csv: $(LAYOUT_DIR)/final.def flow/pin_order.py
	python3 flow/pin_order.py --def $< --out $@

# Spare cells of the routed block, and the committed map held to the build
$(LAYOUT_DIR)/$(TOP)_spares.csv: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v flow/spare_map.py flow/layout.cfg
	python3 flow/spare_map.py --def $< --netlist $(LAYOUT_DIR)/final.v --out $@

check-spares: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v
	python3 flow/spare_map.py --map views/$(TOP)_spares.csv --def $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v

check-spares-cases:
	python3 flow/spare_map.py --self-test tests/cases/spares

# Views for chip integration: GDS, abstract, Liberty by corner, netlist, SPEF, SDC by mode and pin order
# The manifest is written only when every view is present and passes the views check.
HANDOFF_VIEWS := $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(VIEW_FILES) \
    $(LAYOUT_DIR)/$(TOP)_pins.csv $(LAYOUT_DIR)/$(TOP)_spares.csv
handoff: $(HANDOFF_VIEWS)
	python3 flow/check_views.py --views $(LAYOUT_DIR) --top $(TOP) --handoff $(LAYOUT_DIR)/$(TOP)_manifest.csv

# Text views kept in views/, refreshed from a build whose views pass their check
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(TOP)_func.sdc $(TOP)_shift.sdc \
    $(TOP)_pins.csv $(TOP)_spares.csv
views-commit: views $(LAYOUT_DIR)/$(TOP)_spares.csv
	cp $(addprefix $(LAYOUT_DIR)/,$(COMMITTED_VIEWS)) views/

# Sign-off of the whole block from a clean checkout, and the project's own checks
# SIGNOFF_OPTIONS passes --release or --record to the run (make signoff SIGNOFF_OPTIONS="--release --record").
SIGNOFF_OPTIONS ?=
signoff: handoff $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) check-reset check-reset-netlist check-scan check-clock-ports check-bus-plan check-cells layout-check \
	    equiv-counters equiv-counters-cases check-spares

# The README's picture, drawn from the routed DEF and committed
readme-picture: $(LAYOUT_DIR)/final.def flow/picture.tcl
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$(LAYOUT_DIR)/final.def \
	    PICTURE_PNG=doc/images/layout.png PICTURE_RESOLUTION=0.25 openroad -exit -no_init -threads $(THREADS) flow/picture.tcl \
	    > $(LAYOUT_LOGS)/readme_picture.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/readme_picture.log; exit 1; }

# Protocol models
model:
	@test -f formal/Makefile || { echo "model: formal/Makefile is missing" >&2; exit 1; }
	$(MAKE) -C formal

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(EQUIV_DIR) $(LAYOUT_DIR) $(BUILD)/signoff-bench $(BUILD)/signoff-early $(BUILD)/signoff-early-synth

# Static drop of one rail, drawn from the last whole sign-off run
IR_RAIL ?= VSS
IR_LIMIT_MV ?= 23.1
ir-picture: $(LAYOUT_DIR)/final.def
	mkdir -p doc/images
	python3 flow/ir_picture.py --voltages $(BUILD)/signoff/$(TOP)/ir/$(IR_RAIL).voltage.csv \
	    --supply $(if $(filter VSS,$(IR_RAIL)),0,0.77) --limit-mv $(IR_LIMIT_MV) --def $< \
	    --out doc/images/ir_$(shell echo $(IR_RAIL) | tr A-Z a-z).png
