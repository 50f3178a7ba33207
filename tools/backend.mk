# Layout stages from placement to GDS, run with laypnr and KLayout; included from tools/tools.mk
# Each stage reads the previous stage's database and writes its own .odb and DEF.

.PHONY: layout-stitch layout-cts layout-route layout-eco layout-gds layout-final layout-route-pictures views

layout-stitch: $(LAYOUT_DIR)/stitch.odb
layout-cts: $(LAYOUT_DIR)/cts.odb
layout-route: $(LAYOUT_DIR)/routed.def
layout-eco: $(LAYOUT_DIR)/final.def
layout-gds: $(LAYOUT_DIR)/final.gds
layout-final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v
layout-route-pictures: $(LAYOUT_DIR)/groute.png $(LAYOUT_DIR)/final.png

# $(call backend_stage,NAME,SCRIPT,SETTINGS)
define backend_stage
	mkdir -p $(LAYOUT_LOGS)
	env LAYOUT_DIR=$(LAYOUT_DIR) $(3) $(TIME) $(LAYOUT_LOGS)/$(1).time $(LAYOUT) $(2) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	    || { grep -h "ERROR\|^Error" $(LAYOUT_LOGS)/$(1).log | head -n 20; tail -n 5 $(LAYOUT_LOGS)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(LAYOUT_LOGS)/$(1).time)"
endef

# Scan chains by location
layout-stitch_inputs = $(LAYOUT_DIR)/place.odb $(layout_common) flow/scan_stitch.tcl flow/spares.tcl
layout-stitch_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-stitch.hash: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/stitch.odb $(LAYOUT_DIR)/stitch.def $(LAYOUT_DIR)/scan_chains.txt &: $(STAMPS)/layout-stitch.hash
	$(call backend_stage,stitch,flow/scan_stitch.tcl)
	grep -h "^scan:" $(LAYOUT_LOGS)/stitch.log

# Clock trees and repair at both corners
layout-cts_inputs = $(LAYOUT_DIR)/stitch.odb $(layout_common) flow/cts.tcl constraints/func.sdc
layout-cts_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-cts.hash: $(LAYOUT_DIR)/stitch.odb
$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def &: $(STAMPS)/layout-cts.hash
	$(call backend_stage,cts,flow/cts.tcl)
	grep -h "^cts:\|CTS-0901\|RSZ-0032" $(LAYOUT_LOGS)/cts.log

# Global and detailed routing, fill and the routed views
# The hooks repair timing on the extracted wires with the router's own command, and set the estimates on
# global routes from the extraction rules.
ROUTE_REPAIR := tools/route_repair.tcl
HOLD_REPAIR := tools/hold_repair.tcl
ESTIMATE_RULES := tools/estimate_rules.tcl
route_hooks = ROUTE_REPAIR=$(ROUTE_REPAIR) HOLD_REPAIR=$(HOLD_REPAIR) ESTIMATE_RULES=$(ESTIMATE_RULES)
layout-route_inputs = $(LAYOUT_DIR)/cts.odb $(layout_common) flow/route.tcl constraints/func.sdc $(ROUTE_REPAIR) $(HOLD_REPAIR) \
    $(ESTIMATE_RULES)
layout-route_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-route.hash: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.def $(LAYOUT_DIR)/routed.v $(LAYOUT_DIR)/routed.spef \
    $(LAYOUT_DIR)/groute.def &: $(STAMPS)/layout-route.hash
	$(call backend_stage,route,flow/route.tcl,$(route_hooks))
	grep -h "^groute:\|^routed:\|GRT-9012\|DRT-0199\|ANT-0002" $(LAYOUT_LOGS)/route.log

# ECO on the routed database: hold at the fast corner and then at the slow one, each in a session of its own
layout-eco-fast_inputs = $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.spef $(layout_common) flow/eco.tcl constraints/func.sdc
layout-eco-fast_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-eco-fast.hash: $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.spef
$(LAYOUT_DIR)/eco_fast.odb $(LAYOUT_DIR)/eco_fast.def $(LAYOUT_DIR)/eco_fast.v $(LAYOUT_DIR)/eco_fast.spef &: \
    $(STAMPS)/layout-eco-fast.hash
	$(call backend_stage,eco,flow/eco.tcl,FLOW_HOME=$(FLOW_HOME) ECO_CORNER=FF ECO_INPUT=routed ECO_OUTPUT=eco_fast)
	grep -h "^eco:\|DRT-0199" $(LAYOUT_LOGS)/eco.log | tail -n 4

layout-eco_inputs = $(LAYOUT_DIR)/eco_fast.odb $(LAYOUT_DIR)/eco_fast.spef $(layout_common) flow/eco.tcl constraints/func.sdc
layout-eco_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-eco.hash: $(LAYOUT_DIR)/eco_fast.odb $(LAYOUT_DIR)/eco_fast.spef
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: $(STAMPS)/layout-eco.hash
	$(call backend_stage,eco_slow,flow/eco.tcl,FLOW_HOME=$(FLOW_HOME) ECO_CORNER=SS ECO_INPUT=eco_fast ECO_OUTPUT=final)
	grep -h "^eco:\|DRT-0199" $(LAYOUT_LOGS)/eco_slow.log | tail -n 4

# GDS merge, by KLayout
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py flow/layout.cfg
	env FLOW_HOME=$(FLOW_HOME) $(TIME) $(LAYOUT_LOGS)/gds.time klayout -zz -r flow/gds.py \
	    -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_file=$@ > $(LAYOUT_LOGS)/gds.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_LOGS)/gds.log; exit 1; }
	grep -h "^gds:" $(LAYOUT_LOGS)/gds.log

# Pictures, drawn by open OpenROAD from the DEF
$(LAYOUT_DIR)/groute.png: $(LAYOUT_DIR)/groute.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(LAYOUT_LOGS)/groute_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_LOGS)/groute_picture.log; exit 1; }

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(LAYOUT_LOGS)/final_picture.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_LOGS)/final_picture.log; exit 1; }

# Hand-off views: abstract, Liberty for each corner, SDC for each mode
# The timer is given one corner a session, because with several loaded every view takes the slow
# clock-to-output. The slow session also writes the abstract, and each mode's SDC has a session of its own.
VIEW_SDC := $(LAYOUT_DIR)/$(TOP)_func.sdc $(LAYOUT_DIR)/$(TOP)_shift.sdc
VIEW_FILES := $(LAYOUT_DIR)/$(TOP).lef $(LAYOUT_DIR)/$(TOP)_ss.lib $(LAYOUT_DIR)/$(TOP)_tt.lib \
    $(LAYOUT_DIR)/$(TOP)_ff.lib $(VIEW_SDC)
layout-views_inputs = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(layout_common) flow/views.tcl \
    constraints/func.sdc constraints/shift.sdc
layout-views_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-views.hash: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef

views: $(VIEW_FILES) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/$(TOP)_pins.csv
	python3 flow/check_views.py --views $(LAYOUT_DIR) --top $(TOP) --netlist $(LAYOUT_DIR)/final.v

$(LAYOUT_DIR)/$(TOP)_ss.lib $(LAYOUT_DIR)/$(TOP).lef &: $(STAMPS)/layout-views.hash
	$(call backend_stage,views_ss,flow/views.tcl,FLOW_HOME=$(FLOW_HOME) TIMING_CORNER=SS ABSTRACT=1)

$(LAYOUT_DIR)/$(TOP)_tt.lib $(LAYOUT_DIR)/$(TOP)_ff.lib: $(LAYOUT_DIR)/$(TOP)_%.lib: $(STAMPS)/layout-views.hash
	$(call backend_stage,views_$*,flow/views.tcl,FLOW_HOME=$(FLOW_HOME) TIMING_CORNER=$*)

$(VIEW_SDC): $(LAYOUT_DIR)/$(TOP)_%.sdc: $(STAMPS)/layout-views.hash
	$(call backend_stage,views_$*,flow/views.tcl,FLOW_HOME=$(FLOW_HOME) TIMING_CORNER=SS SDC_MODE=$*)

