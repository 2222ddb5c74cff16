# hiz_unit implementation: synthesis by ORFS, then the project's own OpenROAD stages

BUILD_DIR ?= build/hiz_unit
BUILD     := $(abspath $(BUILD_DIR))
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
NUM_CORES := 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# build/ may be a link to a folder that a fresh machine lacks
_ := $(shell mkdir -p "$$(readlink -m $(BUILD_DIR))")

# Yosys keeps each source's path in src attributes and in the names of some nets, so the sources
# are named relative to the checkout, which keeps the netlist the same wherever it is built.
DESIGN_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(DESIGN_FILES)

# ORFS, run from here so that the SDC finds constraints/common.tcl, with its work folders in
# the build folder
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)/orfs \
	VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(CURDIR)/constraints/func.sdc \
	NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(shell command -v $(OPENROAD)) YOSYS_EXE=$(shell command -v yosys)
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/hiz_unit/base
ORFS_LOGS    = $(BUILD)/orfs/logs/asap7/hiz_unit/base

# The platform's don't-use list, tightened. It goes on make's command line because the platform
# overwrites DONT_USE_CELLS. DFFHQx4 has no scan twin, and synthesis maps on LVT alone.
PLATFORM_DONT_USE := $(shell $(ORFS) print-DONT_USE_CELLS 2>/dev/null | sed -n 's/^DONT_USE_CELLS: //p')
DONT_USE_CELLS    := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL

# The kit's files and lists as ORFS resolves them, for flow/setup.tcl
KIT_VARIABLES = PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES \
	ADDITIONAL_LIBS DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT HOLD_BUF_CELL \
	FILL_CELLS TAP_CELL_NAME PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER MAKE_TRACKS SET_RC_TCL RCX_RULES PLATFORM_TCL

# Stage keys
# A stage runs again only when the content of its inputs changes. Its key file holds a hash
# of those inputs and is rewritten only when the hash differs, so dates never matter. Paths
# are hashed relative to the checkout and the build folder, so that either can move.
SETUP = flow/setup.tcl flow/rc_table.txt flow/checks/sdc.tcl constraints/func.sdc constraints/common.tcl $(BUILD)/kit.tcl

define key
	@mkdir -p $(dir $(1))
	@(echo '$(3)'; sha256sum $(2) | sed 's| $(BUILD)/| BUILD/|; s| $(CURDIR)/| |') | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key $(notdir $(1)) changed"; fi
endef

define stage
	mkdir -p $(BUILD)/logs
	start=$$(date +%s); \
	BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || \
		{ grep -E 'ERROR|Error' $(BUILD)/logs/$(1).log | tail -5; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	@grep -E '^(worst slack|tns|Design area|chain [0-9]|macros:)' $(BUILD)/logs/$(1).log || true
endef

.PHONY: all synth floorplan place model signoff function xprop lanes8 ci ci-flow flow-targets early picture \
	scan-flush scan-capture margins correlation final-targets hold-classes reset-skew FORCE
all: place

$(BUILD)/keys/kit.key: FORCE
	$(call key,$@,flow/config.mk,$(FLOW_HOME))

$(BUILD)/kit.tcl: $(BUILD)/keys/kit.key
	$(ORFS) $(addprefix print-,$(KIT_VARIABLES)) | sed -n 's/^\([A-Z_]*\): \(.*\)$$/set kit(\1) {\2}/p' > $@

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/keys/synth.key: FORCE
	$(call key,$@,$(VERILOG_FILES) flow/config.mk,$(DONT_USE_CELLS))

$(BUILD)/1_synth.v: $(BUILD)/keys/synth.key
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(BUILD)/orfs/reports $(BUILD)/orfs/objects
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: scan flops, outline, macros, pins, then taps and the power grid
floorplan: $(BUILD)/2_2_pdn.odb

$(BUILD)/keys/floorplan.key: $(BUILD)/1_synth.v $(BUILD)/kit.tcl FORCE
	$(call key,$@,$(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl flow/checks/macros.tcl)

$(BUILD)/2_1_floorplan.odb: $(BUILD)/keys/floorplan.key
	$(call stage,floorplan)

$(BUILD)/keys/pdn.key: $(BUILD)/2_1_floorplan.odb FORCE
	$(call key,$@,$(BUILD)/2_1_floorplan.odb $(SETUP) flow/pdn.tcl flow/checks/supply.tcl)

$(BUILD)/2_2_pdn.odb: $(BUILD)/keys/pdn.key
	$(call stage,pdn)

# Placement: global placement, scan chains by location, repair and legal rows.
# 3_3_repair.odb is the placed database.
place: $(BUILD)/3_3_repair.odb

$(BUILD)/keys/place.key: $(BUILD)/2_2_pdn.odb FORCE
	$(call key,$@,$(BUILD)/2_2_pdn.odb $(SETUP) flow/place.tcl)

$(BUILD)/3_1_place.odb: $(BUILD)/keys/place.key
	$(call stage,place)

$(BUILD)/keys/scan.key: $(BUILD)/3_1_place.odb FORCE
	$(call key,$@,$(BUILD)/3_1_place.odb $(SETUP) flow/scan.tcl flow/checks/endpoints.tcl)

$(BUILD)/3_2_scan.odb: $(BUILD)/keys/scan.key
	$(call stage,scan)

$(BUILD)/keys/repair.key: $(BUILD)/3_2_scan.odb FORCE
	$(call key,$@,$(BUILD)/3_2_scan.odb $(SETUP) flow/repair.tcl flow/checks/endpoints.tcl flow/checks/supply.tcl)

$(BUILD)/3_3_repair.odb: $(BUILD)/keys/repair.key
	$(call stage,repair)

# Checks of the flow's own targets on the placed database, and the early sign-off run
flow-targets: $(BUILD)/3_3_repair.odb
	BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit flow/checks/targets.tcl 2>&1 | tee $(BUILD)/logs/targets.log | grep -E '^(target|FAIL|\[ERROR)'

early: $(BUILD)/3_3_repair.odb
	signoff run signoff/hiz_unit.toml --early $(BUILD)/3_3_repair.odb --out $(BUILD)/early -j $(NUM_CORES)

ci-flow: flow-targets early

# A picture of the placed database (KLayout's Python module)
PYTHON_EXE ?= python3
PICTURE    ?= $(BUILD)/3_3_repair.png
picture: $(BUILD)/3_3_repair.odb
	BUILD_DIR=$(BUILD) PYTHON_EXE=$(PYTHON_EXE) PICTURE=$(abspath $(PICTURE)) $(OPENROAD) -no_init -exit flow/picture.tcl

# Outside CI
model:
	bash model/run.sh

# Own checks on the final layout
# Each covers a target that the sign-off command does not measure.
OWN_CHECKS = scan-flush scan-capture margins correlation final-targets xprop lanes8 reset-skew

scan-flush: $(BUILD)/6_final.gds
	BUILD_DIR=$(BUILD) bash tests/scan/run.sh $(BUILD)/6_final.odb 2>&1 | tee $(BUILD)/logs/scan_flush.log

# Reuses the netlist and chains of scan-flush when they are newer than the database
scan-capture: $(BUILD)/6_final.gds
	BUILD_DIR=$(BUILD) bash tests/scan/capture.sh $(BUILD)/6_final.odb 2>&1 | tee $(BUILD)/logs/scan_capture.log

margins correlation final-targets: $(BUILD)/6_final.gds
	BUILD_DIR=$(BUILD) $(OPENROAD) -no_init -exit flow/checks/$(subst -,_,$@).tcl 2>&1 | tee $(BUILD)/logs/$@.log | grep -E '^(target|FAIL|\[ERROR)'

# Hold buffers by class after the tree, global route, each ECO round and the final stage
HOLD_STAGES = 4_cts 5_1_grt 5_3_eco 5_4_eco 6_final
hold-classes: $(BUILD)/6_final.gds
	mkdir -p $(BUILD)/reports
	{ status=0; \
	for stage in $(HOLD_STAGES); do \
		BUILD_DIR=$(BUILD) HOLD_STAGE=$$stage $(OPENROAD) -no_init -exit flow/hold_classes.tcl \
			> $(BUILD)/logs/hold_classes_$$stage.log 2>&1 || status=1; \
		sed -n '/^hold buffers by class/,$$p' $(BUILD)/logs/hold_classes_$$stage.log; \
		grep -E '^\[ERROR' $(BUILD)/logs/hold_classes_$$stage.log; \
	done; exit $$status; } | tee $(BUILD)/reports/hold_classes.txt

# The whole flow to GDS from a clean build, the hand-off views, the own checks, then the full sign-off. Every part
# runs even when an earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv, which later runs are compared with.
signoff: final
	status=0; \
	for check in handoff $(OWN_CHECKS) hold-classes; do \
		$(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	signoff run signoff/hiz_unit.toml --out $(BUILD)/signoff -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# The test command: function checks on the sources, then the flow through placement
# with the project's checks and the early sign-off run
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/hiz_unit.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/function -j $(NUM_CORES)

# Four-state reset check of the RTL in Icarus
xprop:
	BUILD_DIR=$(BUILD) bash tests/xprop/run.sh

# Port reset synchronizers released a cycle apart from the core's, on the RTL in Verilator
reset-skew:
	BUILD_DIR=$(BUILD) bash tests/reset_skew/run.sh

# The testbench's runs on a copy of the RTL with LANES = 8
lanes8:
	BUILD_DIR=$(BUILD) bash tests/lanes8/run.sh

ci: function xprop lanes8 ci-flow

# Clock tree, routing, the final database and the hand-off views
-include flow/backend.mk
-include flow/handoff.mk
