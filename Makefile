# Channelbill-VTS

SHELL = /bin/bash

.PHONY: synth floorplan pdn place cts hold groute droute eco final clock-report test-control-window flow-ci

# Flow settings
FLOW_BUILD = build/flow
FLOW_THREADS = 8
# The checks on the routed block run beside the sign-off command, so they take fewer threads.
CHECK_THREADS = 4
RTL_FILES = $(sort $(wildcard rtl/*.sv))
FLOW_SCRIPTS = flow/setup.tcl
ROUTE_SCRIPTS = flow/setup.tcl flow/report.tcl
FLOW_SDC = flow/constraints/func.sdc flow/constraints/interface.sdc flow/constraints/test_control.sdc
SIGNOFF_CONFIG = signoff/vts.toml
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/vts/base
STAGE = python3 flow/run_stage.py
OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit
# Line buffering lets a long stage's log be read while it runs.
LOGGED_OPENROAD = stdbuf -oL $(OPENROAD)
OPENROAD_CHECKS = --tool "openroad -version" --fail-on "STA-[0-9]+.* not found" --fail-on "no valid objects specified"
export FLOW_SDC
export QT_QPA_PLATFORM = offscreen

# Synthesis
synth:
	$(STAGE) synth --dir $(FLOW_BUILD)/synth \
	  --inputs $(RTL_FILES) flow/config.mk flow/constraints/func.sdc \
	  --outputs $(FLOW_BUILD)/synth/vts.v --tool "yosys -V" \
	  "make -f $$FLOW_HOME/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
	    NUM_CORES=$(FLOW_THREADS) clean_synth synth \
	    && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/vts.v"

# Floorplan, scan replacement, macros and pins
floorplan: synth
	$(STAGE) floorplan --dir $(FLOW_BUILD)/floorplan \
	  --inputs $(FLOW_BUILD)/synth/stamp $(FLOW_SCRIPTS) flow/floorplan.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/floorplan/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_NETLIST=$(FLOW_BUILD)/synth/vts.v FLOW_OUTPUT=$(FLOW_BUILD)/floorplan/vts.odb $(OPENROAD) flow/floorplan.tcl"

# Power grid
pdn: floorplan
	$(STAGE) pdn --dir $(FLOW_BUILD)/pdn \
	  --inputs $(FLOW_BUILD)/floorplan/stamp $(FLOW_SCRIPTS) flow/pdn.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/pdn/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/floorplan/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/pdn/vts.odb $(OPENROAD) flow/pdn.tcl"

# Global and detailed placement with repair
place: pdn
	$(STAGE) place --dir $(FLOW_BUILD)/place \
	  --inputs $(FLOW_BUILD)/pdn/stamp $(FLOW_SCRIPTS) flow/place.tcl flow/place_repair.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/place/vts.odb $(FLOW_BUILD)/place/vts.png $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/pdn/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/place/stitched.odb $(OPENROAD) flow/place.tcl \
	    && FLOW_INPUT=$(FLOW_BUILD)/place/stitched.odb FLOW_OUTPUT=$(FLOW_BUILD)/place/vts.odb $(OPENROAD) flow/place_repair.tcl"

# Clock tree, setup repair and legalization
cts: place
	$(STAGE) cts --dir $(FLOW_BUILD)/cts \
	  --inputs $(FLOW_BUILD)/place/stamp $(ROUTE_SCRIPTS) flow/cts.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/cts/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/place/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/cts/vts.odb $(LOGGED_OPENROAD) flow/cts.tcl"

# Hold repair at both corners
hold: cts
	$(STAGE) hold --dir $(FLOW_BUILD)/hold \
	  --inputs $(FLOW_BUILD)/cts/stamp $(ROUTE_SCRIPTS) flow/hold.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/hold/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/cts/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/hold/vts.odb $(LOGGED_OPENROAD) flow/hold.tcl"

# Global routing and antenna repair
groute: hold
	$(STAGE) groute --dir $(FLOW_BUILD)/groute \
	  --inputs $(FLOW_BUILD)/hold/stamp $(ROUTE_SCRIPTS) flow/groute.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/groute/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/hold/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/groute/vts.odb $(LOGGED_OPENROAD) flow/groute.tcl"

# Fill and detailed routing
droute: groute
	$(STAGE) droute --dir $(FLOW_BUILD)/droute \
	  --inputs $(FLOW_BUILD)/groute/stamp $(ROUTE_SCRIPTS) flow/droute.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/droute/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/groute/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/droute/vts.odb $(LOGGED_OPENROAD) flow/droute.tcl"

# Timing repair on extracted wires
eco: droute
	$(STAGE) eco --dir $(FLOW_BUILD)/eco \
	  --inputs $(FLOW_BUILD)/droute/stamp $(ROUTE_SCRIPTS) flow/eco.tcl $(FLOW_SDC) \
	  --outputs $(FLOW_BUILD)/eco/vts.odb $(OPENROAD_CHECKS) \
	  "FLOW_INPUT=$(FLOW_BUILD)/droute/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/eco/vts.odb $(LOGGED_OPENROAD) flow/eco.tcl"

# Database, layout, netlist, parasitics and picture of the routed block
final: eco
	$(STAGE) final --dir $(FLOW_BUILD)/final \
	  --inputs $(FLOW_BUILD)/eco/stamp $(ROUTE_SCRIPTS) flow/final.tcl flow/stream_gds.py $(FLOW_SDC) \
	  --outputs $(addprefix $(FLOW_BUILD)/final/vts.,odb def v spef png gds) $(OPENROAD_CHECKS) --tool "klayout -v" \
	  "FLOW_INPUT=$(FLOW_BUILD)/eco/vts.odb FLOW_OUTPUT=$(FLOW_BUILD)/final/vts.odb $(LOGGED_OPENROAD) flow/final.tcl \
	    && klayout -zz -rd def_file=$(FLOW_BUILD)/final/vts.def -rd gds_file=$(FLOW_BUILD)/final/vts.gds -r flow/stream_gds.py"

# Clock latency, skew and slew at three corners
clock-report: final
	for corner in slow typ fast; do \
	  CLOCK_REPORT_DB=$(FLOW_BUILD)/final/vts.odb CLOCK_REPORT_SPEF=$(FLOW_BUILD)/final/vts.spef CLOCK_REPORT_CORNER=$$corner \
	    openroad -no_init -exit scripts/clock_report.tcl || exit 1; \
	done

# Change window of scan enable and test mode against the limits in the integration notes
# It is measured on the flow's parasitics and on copies with every resistance and capacitance scaled by 0.88 and by 1.12, which cover sign-off's extraction at each corner.
WINDOW_DIR = build/checks/test_control_window
WINDOW_SCALES = 0.88 1.12
test-control-window: final
	mkdir -p $(WINDOW_DIR)
	for scale in $(WINDOW_SCALES); do \
	  python3 scripts/scale_spef.py --scale $$scale $(FLOW_BUILD)/final/vts.spef $(WINDOW_DIR)/vts_$$scale.spef || exit 1; \
	done
	status=0; \
	for corner in slow fast; do \
	  for spef in $(FLOW_BUILD)/final/vts.spef $(foreach scale,$(WINDOW_SCALES),$(WINDOW_DIR)/vts_$(scale).spef); do \
	    WINDOW_CORNER=$$corner WINDOW_DB=$(FLOW_BUILD)/final/vts.odb WINDOW_SPEF=$$spef WINDOW_SPEF_NOTE=$$(basename $$spef) \
	    WINDOW_SDC="flow/constraints/func.sdc flow/constraints/interface.sdc" WINDOW_LIMITS_DOC=doc/integration.rst \
	      openroad -no_init -exit scripts/test_control_window.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Hand-off views of the routed block
# The views are written again on every call, into an emptied folder, and read back.
VIEWS_DIR = build/views
.PHONY: views
views: final
	FLOW_INPUT=$(FLOW_BUILD)/final/vts.odb FLOW_OUTPUT=$(VIEWS_DIR) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  stdbuf -oL openroad -no_init -threads $(CHECK_THREADS) -exit flow/views.tcl

# Pin table for the integration notes
.PHONY: pin-table
pin-table: final
	openroad -python -no_init -exit scripts/pin_table.py --odb $(FLOW_BUILD)/final/vts.odb --out doc/pin_table.rst

# Continuous integration through placement
flow-ci: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place/vts.odb
	openroad -python -no_init -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_BUILD)/floorplan/vts.odb --placed $(FLOW_BUILD)/place/vts.odb

# Reference model
.PHONY: model-test function gating-check ci
model-test:
	python3 -m pytest -q model

# Testbench, mutants and lock through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function -j $(FLOW_THREADS)

# Share of flops behind clock gates
gating-check: synth
	python3 scripts/clock_gating_share.py $(FLOW_BUILD)/synth/vts.v

# Project checks
.PHONY: scan-check reset-check latency-check power-check
scan-check: place
	python3 scripts/scan_shift.py --odb $(FLOW_BUILD)/place/vts.odb --out build/checks/scan_place --threads 3

reset-check:
	python3 scripts/reset_x_check.py --out build/checks/reset_x

latency-check:
	python3 scripts/latency.py --out build/checks/latency_rtl --threads 3

power-check: place
	python3 scripts/power.py --odb $(FLOW_BUILD)/place/vts.odb --out build/checks/power_place --threads 3

# Registers of one domain that read a register cleared by the other domain's reset, on the elaborated RTL
.PHONY: reset-crossing-check
reset-crossing-check:
	python3 scripts/reset_crossing.py --out build/checks/reset_crossing

# The same check on the routed netlist
.PHONY: reset-crossing-final
reset-crossing-final: final
	python3 scripts/reset_crossing.py --odb $(FLOW_BUILD)/final/vts.odb --out build/checks/reset_crossing_final

# The register file under a core reset that reaches the configuration registers before the handshake
.PHONY: reset-skew-check reset-skew-axi
reset-skew-check:
	python3 scripts/reset_skew.py --part core --out build/checks/reset_skew

# The same bench under a register interface reset that reaches the port's state register first
reset-skew-axi:
	python3 scripts/reset_skew.py --part axi --out build/checks/reset_skew_axi

# Each reset's assertion spread over its registers on the routed block, at both corners
.PHONY: reset-spread
reset-spread: final
	for corner in slow fast; do \
	  SPREAD_CORNER=$$corner SPREAD_DB=$(FLOW_BUILD)/final/vts.odb SPREAD_SPEF=$(FLOW_BUILD)/final/vts.spef \
	    SPREAD_SDC="flow/constraints/func.sdc flow/constraints/func_case.sdc flow/constraints/interface.sdc" \
	    openroad -no_init -exit scripts/reset_spread.tcl || exit 1; \
	done

# Register handshake crossings under assertions, on the RTL
.PHONY: crossing-check
crossing-check:
	python3 scripts/crossing_assertions.py --out build/checks/crossing --threads 3

# Listed one-line RTL faults, each of which must fail a testbench run
.PHONY: fault-replay
fault-replay:
	python3 scripts/fault_replay.py --out build/checks/fault_replay --threads 3

# Continuous integration
ci: model-test function flow-ci gating-check reset-check reset-crossing-check reset-skew-check reset-skew-axi latency-check scan-check crossing-check fault-replay

# Checks on the routed block
.PHONY: signoff final-checks scan-final latency-final power-final floorplan-final antenna-final
scan-final: final
	python3 scripts/scan_shift.py --odb $(FLOW_BUILD)/final/vts.odb --out build/checks/scan_final --threads $(CHECK_THREADS)

latency-final: final
	python3 scripts/latency.py --netlist $(FLOW_BUILD)/final/vts.v --out build/checks/latency_final --threads $(CHECK_THREADS)

power-final: final
	python3 scripts/power.py --odb $(FLOW_BUILD)/final/vts.odb --spef $(FLOW_BUILD)/final/vts.spef \
	  --out build/checks/power_final --threads $(CHECK_THREADS)

# Clock network power by level and by register group, from the power figures' build folder
.PHONY: clock-power-final power-cts clock-power-cts
clock-power-final: power-final
	python3 scripts/clock_power.py --power-dir build/checks/power_final --odb $(FLOW_BUILD)/final/vts.odb \
	  --spef $(FLOW_BUILD)/final/vts.spef --out build/checks/clock_power_final

# The same figures on the clock tree stage, for trial trees before routing
power-cts: cts
	python3 scripts/power.py --odb $(FLOW_BUILD)/cts/vts.odb --propagated --out build/checks/power_cts --threads 3

clock-power-cts: power-cts
	python3 scripts/clock_power.py --power-dir build/checks/power_cts --odb $(FLOW_BUILD)/cts/vts.odb \
	  --out build/checks/clock_power_cts

floorplan-final: final
	openroad -python -no_init -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_BUILD)/floorplan/vts.odb --placed $(FLOW_BUILD)/final/vts.odb

# The kit's antenna rules with a diode counted only where it joins the net, on the final GDS
antenna-final: final
	openroad -python -no_init -exit scripts/antenna_strict.py --gds $(FLOW_BUILD)/final/vts.gds \
	  --odb $(FLOW_BUILD)/final/vts.odb --out build/checks/antenna_final --threads $(CHECK_THREADS)

# Timing exceptions by endpoint group
.PHONY: exception-table exception-check
exception-table: final
	python3 scripts/exception_table.py --odb $(FLOW_BUILD)/final/vts.odb --out doc/exception_table.rst

# The committed table must match the routed block
exception-check: final
	python3 scripts/exception_table.py --odb $(FLOW_BUILD)/final/vts.odb \
	  --out build/checks/exception_table/exception_table.rst --work build/checks/exception_table
	diff -u doc/exception_table.rst build/checks/exception_table/exception_table.rst

final-checks: scan-final latency-final power-final clock-power-final floorplan-final antenna-final clock-report test-control-window gating-check reset-check reset-crossing-check reset-crossing-final reset-skew-check reset-skew-axi reset-spread views exception-check

# Sign-off
# The block is rebuilt to GDS, then the sign-off command and the project's checks run on it side by side. The checks' log is printed when both have ended. Every check runs even when one fails, and the target fails if any did.
signoff: final
	mkdir -p build/checks
	status=0; \
	$(MAKE) --keep-going final-checks > build/checks/final_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -j $(FLOW_THREADS) --record || status=1; \
	wait $$checks || status=1; \
	cat build/checks/final_checks.log; \
	exit $$status
