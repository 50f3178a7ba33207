# The project's own checks that run a tool, included by the root Makefile after tools.mk

.PHONY: check-reset check-reset-netlist check-scan check-clock-ports check-bus-plan workload-rates stopped-units

CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
CLOCK_PORTS_DATABASE ?= $(LAYOUT_DIR)/final.odb
CLOCK_PORTS_SPEF ?= $(LAYOUT_DIR)/final.spef
CHECK_SEED ?= 1

# Four-state reset simulation, of the RTL and of the routed netlist
# The cell models have no delays, so specify blocks are off.
RESET_SIMULATE = $(SIMULATE) --top reset_tb --seed $(CHECK_SEED) -nospecify

check-reset:
	env SIMULATE="$(RESET_SIMULATE)" python3 tests/reset_sim/run.py

check-reset-netlist: $(CHECK_NETLIST)
	env SIMULATE="$(RESET_SIMULATE)" FLOW_HOME=$(FLOW_HOME) python3 tests/reset_sim/run.py --netlist $(CHECK_NETLIST)

# Workload rates with every consumer untargeted, ten seeds at two masks
workload-rates:
	env SIMULATE="$(SIMULATE) --timescale 1ns/1ps --top tsu_tb --seed $(CHECK_SEED)" python3 tests/workload_rates/run.py

# Stopped units of masked arcs, mask_stop_random over the script's seeds at READY_DEPTH 24 and 8
# Four runs go side by side, each on one thread. -G sets the testbench's READY_DEPTH.
stopped-units: THREADS := 1
stopped-units:
	env SIMULATE="$(SIMULATE) --timescale 1ns/1ps --top tsu_tb --seed $(CHECK_SEED)" SIMULATE_PARAMETER="-G" \
	    python3 tests/stopped_units/run.py

# Scan shift through every stitched chain
check-scan: $(CHECK_NETLIST) $(CHECK_CHAINS)
	env SIMULATE="$(SIMULATE) --top scan_tb --seed $(CHECK_SEED) -nospecify" FLOW_HOME=$(FLOW_HOME) \
	    python3 tests/scan_shift/run.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS)

# Port registers against the mean clock arrival, one session for each corner
# The routed block is timed with its own parasitics. With CLOCK_PORTS_DATABASE=build/layout/cts.odb and
# CLOCK_PORTS_SPEF empty, the tree is judged before routing on wires estimated from placement.
check-clock-ports: $(CLOCK_PORTS_DATABASE) $(CLOCK_PORTS_SPEF)
	mkdir -p $(BUILD)/clock_ports
	status=0; for corner in SS FF; do \
	    env FLOW_HOME=$(FLOW_HOME) CTS_DATABASE=$(CLOCK_PORTS_DATABASE) TIMING_CORNER=$$corner \
	        $(if $(CLOCK_PORTS_SPEF),SPEF=$(CLOCK_PORTS_SPEF)) \
	        $(LAYOUT) flow/report_clock_ports.tcl > $(BUILD)/clock_ports/$$corner.log 2>&1 || status=1; \
	    grep -h "^clock_ports:\|ERROR\|^Error" $(BUILD)/clock_ports/$$corner.log; \
	done; exit $$status

# Routed segments against the bus plan
check-bus-plan: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/final.def
	env FLOW_HOME=$(FLOW_HOME) TIMING_COMMAND="$(LAYOUT)" python3 flow/check_bus_plan.py \
	    --database $(LAYOUT_DIR)/final.odb --spef $(LAYOUT_DIR)/final.spef --def $(LAYOUT_DIR)/final.def

# Static drop of each rail on the routed database, with the grid rebuilt from flow/power_grid.tcl
# An estimate for judging a grid change before the layout is redone; GRID_SETTINGS overrides grid
# settings (Tcl), PROBE_IDEAL names layers taken as ideal, and GRID_PROBE_POWER is the instance table of
# a power check. Sign-off's drop is the sign-off command's.
GRID_PROBE_DIR ?= $(BUILD)/grid_probe
GRID_PROBE_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
GRID_PROBE_MACROS = $(shell python3 -c 'import tomllib; t = tomllib.load(open("signoff/$(TOP).limits.toml", "rb")); \
    print(" ".join(f"{k} {v}" for k, v in t["power"]["macro_mw"].items()))')
.PHONY: grid-probe
# The probe reads the routed database as it stands, so a changed grid setting does not redo the layout first.
grid-probe:
	test -s $(LAYOUT_DIR)/final.odb && test -s $(GRID_PROBE_POWER)
	mkdir -p $(GRID_PROBE_DIR)
	for net in VDD VSS; do \
	  env PROBE_NET=$$net PROBE_DIR=$(GRID_PROBE_DIR) PROBE_DB=$(LAYOUT_DIR)/final.odb PROBE_POWER=$(GRID_PROBE_POWER) \
	      PROBE_MACRO_MW="$(GRID_PROBE_MACROS)" PROBE_PAD=16 PROBE_SITES="$$(python3 flow/bump_sources.py --sites $$net)" \
	      GRID_SETTINGS='$(GRID_SETTINGS)' PROBE_IDEAL="$(PROBE_IDEAL)" \
	      $(LAYOUT) flow/grid_probe.tcl > $(GRID_PROBE_DIR)/$$net.log 2>&1 || { tail -n 20 $(GRID_PROBE_DIR)/$$net.log; exit 1; }; \
	  echo "$$net: $$(grep -h 'fed at' $(GRID_PROBE_DIR)/$$net.log), $$(grep -h 'Worstcase IR drop' $(GRID_PROBE_DIR)/$$net.log)"; \
	done

# Lockstep of this RTL with release 1.2's, in four states
# A run passes on BENCH PASS with no mismatch. The bad case delays release 1.2's sub_ready by a cycle and must fail.
LOCKSTEP_SIMULATE = $(SIMULATE) --timescale 1ns/1ps --top tsu_tb -f $(LOCKSTEP_DIR)/sources.f
LOCKSTEP_PLUSARGS = +test=$(firstword $(LOCKSTEP_CASES)) +then=$(subst $(space),:,$(wordlist 2,99,$(LOCKSTEP_CASES))) \
    $(LOCKSTEP_OPTIONS) +period_ns=1.176

lockstep: lockstep-sources
	$(LOCKSTEP_SIMULATE) $(LOCKSTEP_PLUSARGS) > $(LOCKSTEP_DIR)/lockstep.log 2>&1; \
	    status=$$?; grep "^LOCKSTEP FAIL\|^BENCH\|^lockstep:" $(LOCKSTEP_DIR)/lockstep.log; \
	    test $$status -eq 0 && grep -q "^BENCH PASS" $(LOCKSTEP_DIR)/lockstep.log && \
	    grep -q "^lockstep: [1-9][0-9]* cycles compared, 0 mismatches" $(LOCKSTEP_DIR)/lockstep.log

lockstep-cases: lockstep-sources
	$(LOCKSTEP_SIMULATE) -DLOCKSTEP_FAULT +test=workload $(LOCKSTEP_OPTIONS) +period_ns=1.176 > $(LOCKSTEP_DIR)/fault.log 2>&1; \
	    status=$$?; grep "^lockstep:" $(LOCKSTEP_DIR)/fault.log; \
	    test $$status -ne 0 && grep -q "^LOCKSTEP FAIL .* sub_ready" $(LOCKSTEP_DIR)/fault.log && \
	    echo "lockstep-cases: the delayed sub_ready was caught"
