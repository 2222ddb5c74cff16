# Timing and electrical repair on the routed database, included by flow/backend.mk

.PHONY: eco

eco: $(BUILD)/5_3_eco.odb

$(BUILD)/keys/eco.key: $(BUILD)/5_2_route.odb FORCE
	$(call key,$@,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(SETUP) flow/eco.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/keys/eco.key
	$(call stage,eco)
	@grep -E '^(before repair|after repair|after route|SLVT|drc violations)' $(BUILD)/logs/eco.log
