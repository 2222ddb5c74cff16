# Timing and electrical repair on the routed database, included by flow/backend.mk
# The second round repairs what the first round's estimate of its own new nets missed.

.PHONY: eco

eco: $(BUILD)/5_4_eco.odb

$(BUILD)/keys/eco.key: $(BUILD)/5_2_route.odb FORCE
	$(call key,$@,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(SETUP) flow/eco.tcl)

$(BUILD)/5_3_eco.odb: $(BUILD)/keys/eco.key
	$(call stage,eco)
	@grep -E '^(before repair|after repair|after route|SLVT|drc violations)' $(BUILD)/logs/eco.log

$(BUILD)/keys/eco2.key: $(BUILD)/5_3_eco.odb FORCE
	$(call key,$@,$(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(SETUP) flow/eco.tcl flow/eco2.tcl)

$(BUILD)/5_4_eco.odb: $(BUILD)/keys/eco2.key
	$(call stage,eco2)
	@grep -E '^(before repair|after repair|after route|SLVT|drc violations)' $(BUILD)/logs/eco2.log
