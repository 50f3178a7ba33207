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

# ECO on the routed database: hold at the fast corner in a session of its own
layout-eco_inputs = $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.spef $(layout_common) flow/eco.tcl constraints/func.sdc
layout-eco_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-eco.hash: $(LAYOUT_DIR)/routed.odb $(LAYOUT_DIR)/routed.spef
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: $(STAMPS)/layout-eco.hash
	$(call backend_stage,eco,flow/eco.tcl,FLOW_HOME=$(FLOW_HOME))
	grep -h "^eco:\|DRT-0199" $(LAYOUT_LOGS)/eco.log | tail -n 4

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

# Metal-only change on a routed base: release 1.2's STEER_MASK patch on release 1.1's block
# The patch is written at named nets of the base netlist and mapped onto its spare cells. The changed nets are
# routed with every other net held as special wiring, and their wiring is spliced into the patched DEF, so no
# other wire moves. The database, netlist and parasitics are then written from the spliced DEF into ECO_DIR.
# The default build never runs these stages; they stay for a later metal-only change.
.PHONY: metal-eco metal-eco-report
metal-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef

eco-patch_inputs = $(BASE_LAYOUT)/final.v $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/$(TOP)_spares.csv \
    $(BASE_LAYOUT)/scan_chains.txt flow/steer_eco.py flow/eco_netlist.py
$(STAMPS)/eco-patch.hash: $(BASE_FILES)
$(ECO_DIR)/patch.tcl $(ECO_DIR)/patched.v $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/patch_cells.csv \
    $(ECO_DIR)/scan_chains.txt &: $(STAMPS)/eco-patch.hash
	mkdir -p $(ECO_DIR)
	env FLOW_HOME=$(FLOW_HOME) python3 flow/steer_eco.py --netlist $(BASE_LAYOUT)/final.v \
	    --def $(BASE_LAYOUT)/final.def --spares $(BASE_LAYOUT)/$(TOP)_spares.csv \
	    --chains $(BASE_LAYOUT)/scan_chains.txt --out $(ECO_DIR)

eco-apply_inputs = $(ECO_DIR)/patch.tcl $(BASE_LAYOUT)/final.odb $(layout_common) flow/steer_eco.tcl
eco-apply_values = $(LAYOUT_VERSION)
$(STAMPS)/eco-apply.hash: $(ECO_DIR)/patch.tcl $(BASE_FILES)
$(ECO_DIR)/patched.def: $(STAMPS)/eco-apply.hash
	$(call backend_stage,eco_apply,flow/steer_eco.tcl,BASE_LAYOUT_DIR=$(BASE_LAYOUT) ECO_DIR=$(ECO_DIR))
	grep -h "^eco:" $(LAYOUT_LOGS)/eco_apply.log

eco-route_inputs = $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt $(layout_common) flow/held_route.py \
    flow/held_route.tcl flow/held_route_drc.tcl
eco-route_values = $(LAYOUT_VERSION)
$(STAMPS)/eco-route.hash: $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt
$(ECO_DIR)/routed.def: $(STAMPS)/eco-route.hash
	python3 flow/held_route.py prepare --def $(ECO_DIR)/patched.def --nets $(ECO_DIR)/changed_nets.txt \
	    --out $(ECO_DIR)/scratch.def
	$(call backend_stage,eco_route,flow/held_route.tcl,FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(ECO_DIR) \
	    HELD_DEF=$(ECO_DIR)/scratch.def HELD_NETS=$(ECO_DIR)/changed_nets.txt HELD_ROUTED_DEF=$(ECO_DIR)/routed_scratch.def)
	grep -h "^held_route:" $(LAYOUT_LOGS)/eco_route.log
	python3 flow/held_route.py splice --def $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed_scratch.def \
	    --nets $(ECO_DIR)/changed_nets.txt --out $@

layout-final-db_inputs = $(ECO_DIR)/routed.def $(layout_common) flow/steer_final.tcl
layout-final-db_values = $(LAYOUT_VERSION)
$(STAMPS)/layout-final-db.hash: $(ECO_DIR)/routed.def
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(STAMPS)/layout-final-db.hash
	$(call backend_stage,eco_final,flow/steer_final.tcl,FLOW_HOME=$(FLOW_HOME) ECO_DIR=$(ECO_DIR) LAYOUT_DIR=$(ECO_DIR))

# Clock table of the patch's mask flops and timing summary, one session a corner
metal-eco-report: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef
	mkdir -p $(ECO_DIR)/reports
	status=0; for corner in SS TT FF; do \
	    env FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(ECO_DIR) TIMING_CORNER=$$corner $(LAYOUT) flow/eco_report.tcl \
	        > $(ECO_DIR)/reports/eco_report_$$corner.log 2>&1 || status=1; \
	    grep -h "^eco_report:\|ERROR\|^Error" $(ECO_DIR)/reports/eco_report_$$corner.log; \
	done; exit $$status
