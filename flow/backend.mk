# Clock tree, routing and the final database, included by the Makefile

.PHONY: cts route final final-picture

# Clock tree
cts: $(BUILD)/4_cts.odb

$(BUILD)/keys/cts.key: $(BUILD)/3_3_repair.odb FORCE
	$(call key,$@,$(BUILD)/3_3_repair.odb $(SETUP) flow/cts.tcl flow/clock_tree.tcl)

$(BUILD)/4_cts.odb: $(BUILD)/keys/cts.key
	$(call stage,cts)

# Routing
# Detailed routing takes most of the run, so it starts only from a global route whose setup
# slack at SS is above ROUTE_SLACK_FLOOR (ps). Global route itself stops on overflow. The
# global-route estimate read 82 ps below the extracted slack in run r5, so the floor only
# turns away runs that are far from closure.
ROUTE_SLACK_FLOOR ?= -200

route: $(BUILD)/5_2_route.odb

$(BUILD)/keys/grt.key: $(BUILD)/4_cts.odb FORCE
	$(call key,$@,$(BUILD)/4_cts.odb $(SETUP) flow/grt.tcl)

$(BUILD)/5_1_grt.odb: $(BUILD)/keys/grt.key
	$(call stage,grt)

$(BUILD)/keys/drt.key: $(BUILD)/5_1_grt.odb FORCE
	$(call key,$@,$(BUILD)/5_1_grt.odb $(SETUP) flow/drt.tcl)

$(BUILD)/5_2_route.odb: $(BUILD)/keys/drt.key
	@awk '/^worst slack max/ { found = 1; slack = $$4 } END { exit !(found && slack >= $(ROUTE_SLACK_FLOOR)) }' \
		$(BUILD)/logs/grt.log || { echo "grt: setup slack at SS below $(ROUTE_SLACK_FLOOR) ps, not routed"; exit 1; }
	$(call stage,drt)
	@grep -E '^drc violations' $(BUILD)/logs/drt.log

# Fill, parasitics, reports and GDS
final: $(BUILD)/6_final.gds

# Timing and electrical repair on the routed database (flow/eco.tcl), between detailed routing
# and the final stage
include flow/eco.mk

$(BUILD)/keys/final.key: $(BUILD)/5_4_eco.odb FORCE
	$(call key,$@,$(BUILD)/5_4_eco.odb $(SETUP) flow/final.tcl)

$(BUILD)/6_final.gds: $(BUILD)/keys/final.key
	$(call stage,final)

# Picture of the routed database for runs/, drawn from its DEF (KLayout's Python module)
KIT_LEFS = $(shell sed -n 's/^set kit(\(SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$$/\2/p' $(BUILD)/kit.tcl)

final-picture: $(BUILD)/6_final.gds
	$(or $(PYTHON_EXE),python3) flow/picture.py $(BUILD)/6_final.def $(BUILD)/6_final.png $(KIT_LEFS)
