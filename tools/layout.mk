# Layout stages up to placement
# Each stage reads the previous stage's database and writes its own .odb and DEF.

LAYOUT_VERSION := $(shell laypnr --version)
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
layout_common := flow/layout.cfg flow/libraries.tcl

.PHONY: layout-floorplan layout-power layout-scan layout-picture layout-check layout-check-cases

layout-floorplan: $(LAYOUT_DIR)/floorplan.odb
layout-power: $(LAYOUT_DIR)/power.odb
layout-scan: $(LAYOUT_DIR)/scan.odb
layout-picture: $(LAYOUT_DIR)/place.png

# $(call layout_stage,NAME,SCRIPT)
define layout_stage
	mkdir -p $(LAYOUT_LOGS)
	env FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) PLACE_REPORT_HOOK=tools/place_reports.tcl \
	    $(TIME) $(LAYOUT_LOGS)/$(1).time $(LAYOUT) $(2) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	    || { grep -h "ERROR\|^Error" $(LAYOUT_LOGS)/$(1).log | head -n 20; tail -n 5 $(LAYOUT_LOGS)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(LAYOUT_LOGS)/$(1).time)"
endef

# Floorplan, macros, pins and taps
layout-floorplan_inputs = $(SYNTH_NETLIST) $(layout_common) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/pin_positions.csv
layout-floorplan_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-floorplan.hash: $(SYNTH_NETLIST)
$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(STAMPS)/layout-floorplan.hash
	$(call layout_stage,floorplan,flow/floorplan.tcl)
	grep -h "^floorplan:\|^macros:" $(LAYOUT_LOGS)/floorplan.log

# Power grid
layout-power_inputs = $(LAYOUT_DIR)/floorplan.odb $(layout_common) flow/power.tcl
layout-power_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-power.hash: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/power.odb $(LAYOUT_DIR)/power.def &: $(STAMPS)/layout-power.hash
	$(call layout_stage,power,flow/power.tcl)

# Scan flop swap
layout-scan_inputs = $(LAYOUT_DIR)/power.odb $(layout_common) flow/scan_swap.tcl
layout-scan_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-scan.hash: $(LAYOUT_DIR)/power.odb
$(LAYOUT_DIR)/scan.odb $(LAYOUT_DIR)/scan.def &: $(STAMPS)/layout-scan.hash
	$(call layout_stage,scan,flow/scan_swap.tcl)
	grep -h "^scan:" $(LAYOUT_LOGS)/scan.log

# Placement, timing and density reports
layout-place_inputs = $(LAYOUT_DIR)/scan.odb $(layout_common) flow/place.tcl flow/region_density.tcl \
    constraints/func.sdc tools/place_reports.tcl
layout-place_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-place.hash: $(LAYOUT_DIR)/scan.odb
$(LAYOUT_DIR)/place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/layout-place.hash
	$(call layout_stage,place,flow/place.tcl)
	grep -h "^wns\|^tns\|GPL-1019" $(LAYOUT_LOGS)/place.log
	cat $(LAYOUT_DIR)/reports/place_density.rpt

# Picture, drawn by open OpenROAD from the DEF
$(LAYOUT_DIR)/place.png: $(PLACED_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) openroad -exit -no_init -threads $(THREADS) \
	    flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/picture.log; exit 1; }

# Floorplan and scan targets, and the check's own bad cases, which must fail
CHECK_PLACED_DEF ?= $(PLACED_DEF)
CHECK_FLOORPLAN_DEF ?= $(LAYOUT_DIR)/floorplan.def
layout-check: $(CHECK_PLACED_DEF) $(CHECK_FLOORPLAN_DEF)
	env FLOW_HOME=$(FLOW_HOME) python3 flow/check_floorplan.py --def $(CHECK_PLACED_DEF) --start-def $(CHECK_FLOORPLAN_DEF)

layout-check-cases:
	env FLOW_HOME=$(FLOW_HOME) python3 flow/check_floorplan.py --self-test tests/cases/floorplan

# Constraint coverage of the stitched design
# The timer warns of unconstrained endpoints, objects that a constraint names and that do not exist,
# and clock problems; any such warning fails the stage, as does a mode it did not reach.
layout-constraints_inputs = $(LAYOUT_DIR)/stitch.odb $(layout_common) flow/check_constraints.tcl \
    constraints/func.sdc constraints/shift.sdc
layout-constraints_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-constraints.hash: $(LAYOUT_DIR)/stitch.odb
$(LAYOUT_DIR)/stitch.v: $(STAMPS)/layout-constraints.hash
	mkdir -p $(LAYOUT_LOGS)
	for mode in func shift; do \
	    env FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) MODE=$$mode $(LAYOUT) flow/check_constraints.tcl \
	        > $(LAYOUT_LOGS)/constraints_$$mode.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/constraints_$$mode.log; exit 1; }; \
	    grep -q "^constraints: mode $$mode checked" $(LAYOUT_LOGS)/constraints_$$mode.log \
	        || { echo "constraints: mode $$mode was not checked" >&2; exit 1; }; \
	    if grep -h "unconstrained endpoints\|not found\|STA-0[0-9]*\] .*no clock\|combinational loop\|multiple clocks" \
	        $(LAYOUT_LOGS)/constraints_$$mode.log; then \
	        echo "constraints: mode $$mode fails, see $(LAYOUT_LOGS)/constraints_$$mode.log" >&2; rm -f $@; exit 1; fi; \
	done
	test -s $@
	@echo "constraints: both modes clean, $@ written"
