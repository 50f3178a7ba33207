# The project's own checks that run a tool, included by the root Makefile after tools.mk

.PHONY: check-reset check-reset-netlist check-scan check-clock-ports check-bus-plan

CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_SEED ?= 1

# Four-state reset simulation, of the RTL and of the routed netlist
# The cell models have no delays, so specify blocks are off.
RESET_SIMULATE = $(SIMULATE) --top reset_tb --seed $(CHECK_SEED) -nospecify

check-reset:
	env SIMULATE="$(RESET_SIMULATE)" python3 tests/reset_sim/run.py

check-reset-netlist: $(CHECK_NETLIST)
	env SIMULATE="$(RESET_SIMULATE)" FLOW_HOME=$(FLOW_HOME) python3 tests/reset_sim/run.py --netlist $(CHECK_NETLIST)

# Scan shift through every stitched chain
check-scan: $(CHECK_NETLIST) $(LAYOUT_DIR)/scan_chains.txt
	env SIMULATE="$(SIMULATE) --top scan_tb --seed $(CHECK_SEED) -nospecify" FLOW_HOME=$(FLOW_HOME) \
	    python3 tests/scan_shift/run.py --netlist $(CHECK_NETLIST) --chains $(LAYOUT_DIR)/scan_chains.txt

# Port registers against the mean clock arrival after the tree, one session for each corner
check-clock-ports: $(LAYOUT_DIR)/cts.odb
	mkdir -p $(BUILD)/clock_ports
	status=0; for corner in SS FF; do \
	    env FLOW_HOME=$(FLOW_HOME) CTS_DATABASE=$(LAYOUT_DIR)/cts.odb TIMING_CORNER=$$corner \
	        $(LAYOUT) flow/report_clock_ports.tcl > $(BUILD)/clock_ports/$$corner.log 2>&1 || status=1; \
	    grep -h "^clock_ports:\|ERROR\|^Error" $(BUILD)/clock_ports/$$corner.log; \
	done; exit $$status

# Routed segments against the bus plan
check-bus-plan: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.def
	env FLOW_HOME=$(FLOW_HOME) TIMING_COMMAND="$(LAYOUT)" python3 flow/check_bus_plan.py \
	    --database $(LAYOUT_DIR)/final.odb --spef $(LAYOUT_DIR)/final.spef --def $(LAYOUT_DIR)/final.def
