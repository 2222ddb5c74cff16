# Hand-off views of the final database, included by the Makefile

.PHONY: handoff

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hiz_unit_$(corner).spef)
HANDOFF_MODELS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),hiz_unit_$(mode)_$(corner)))
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/,hiz_unit.gds hiz_unit.lef hiz_unit.v hiz_unit_physical.v \
	$(HANDOFF_MODES:%=hiz_unit_%.sdc) $(HANDOFF_MODELS:%=%.lib)) $(HANDOFF_SPEF)
HANDOFF_PASSES  := $(addprefix $(HANDOFF)/check/,gds.pass lef.pass $(HANDOFF_MODES:%=timing_%.pass) $(HANDOFF_MODELS:%=%.pass))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_PASSES)
	@cat $(HANDOFF_PASSES)

# One session for each view or check. A session that stops, or ends without its verdict, fails.
define handoff_session
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/check
	BUILD_DIR=$(BUILD) $(2) > $(HANDOFF)/logs/$(1).log 2>&1 || \
		{ grep -E '^(FAIL|\[ERROR|Error)' $(HANDOFF)/logs/$(1).log | tail -5; exit 1; }
endef

define handoff_verdict
	@grep -E '^pass: ' $(HANDOFF)/logs/$(1).log > $@ || { echo "$(1): no verdict"; exit 1; }
endef

# Typical Liberty, which the flow itself never reads
$(HANDOFF)/kit_typical.tcl: $(BUILD)/kit.tcl
	mkdir -p $(HANDOFF)
	$(ORFS) print-TC_NLDM_LIB_FILES | sed -n 's/^\([A-Z_]*\): \(.*\)$$/set kit(\1) {\2}/p' > $@

# GDS, as the final stage streamed it
$(HANDOFF)/hiz_unit.gds: $(BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

# SPEF
# The kit has one set of extraction rules, so every corner takes the final stage's extraction.
$(HANDOFF_SPEF): $(BUILD)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.spef $@

# Abstract, netlists, constraints by mode and timing models by mode and corner
HANDOFF_INPUTS := $(BUILD)/6_final.gds $(HANDOFF)/kit_typical.tcl flow/handoff.tcl

$(HANDOFF)/hiz_unit.lef: $(HANDOFF_INPUTS)
	$(call handoff_session,lef,HANDOFF_VIEW=lef $(OPENROAD) -no_init -exit flow/handoff.tcl)

$(HANDOFF)/hiz_unit.v $(HANDOFF)/hiz_unit_physical.v $(HANDOFF)/check/ports.txt $(HANDOFF)/check/wrapper.v &: $(HANDOFF_INPUTS)
	$(call handoff_session,netlist,HANDOFF_VIEW=netlist $(OPENROAD) -no_init -exit flow/handoff.tcl)

$(HANDOFF)/hiz_unit_%.sdc: constraints/%.sdc constraints/common.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hiz_unit_%_$(corner).lib) \
		$(HANDOFF_SPEF) $(HANDOFF_INPUTS)
	$(call handoff_session,sdc_$*,HANDOFF_VIEW=sdc-$* $(OPENROAD) -no_init -exit flow/handoff.tcl)

$(HANDOFF_MODELS:%=$(HANDOFF)/%.lib): $(HANDOFF)/hiz_unit_%.lib: $(HANDOFF_SPEF) $(HANDOFF_INPUTS) constraints/func.sdc constraints/shift.sdc
	$(call handoff_session,model_$*,HANDOFF_VIEW=model-$(subst _,-,$*) $(OPENROAD) -no_init -exit flow/handoff.tcl)

# Read-back
# Each view is read once by the tool that consumes it: the GDS by KLayout, the abstract into a
# new database, and netlist, SPEF, constraints and models by sta.
$(HANDOFF)/check/gds.pass: $(HANDOFF)/hiz_unit.gds $(HANDOFF)/hiz_unit.lef flow/handoff_gds.py
	$(call handoff_session,check_gds,$(or $(PYTHON_EXE),python3) flow/handoff_gds.py $(HANDOFF)/hiz_unit.gds $(HANDOFF)/hiz_unit.lef $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt)
	$(call handoff_verdict,check_gds)

$(HANDOFF)/check/lef.pass: $(HANDOFF)/hiz_unit.lef $(HANDOFF)/check/ports.txt flow/handoff_check.tcl
	$(call handoff_session,check_lef,HANDOFF_CHECK=lef $(OPENROAD) -no_init -exit flow/handoff_check.tcl)
	$(call handoff_verdict,check_lef)

$(HANDOFF)/check/timing_%.pass: $(HANDOFF)/hiz_unit_%.sdc $(HANDOFF)/hiz_unit.v $(HANDOFF_SPEF) flow/handoff_check.tcl
	$(call handoff_session,check_timing_$*,HANDOFF_CHECK=timing-$* sta -no_init -exit flow/handoff_check.tcl)
	$(call handoff_verdict,check_timing_$*)

$(HANDOFF)/check/hiz_unit_%.pass: $(HANDOFF)/hiz_unit_%.lib $(HANDOFF)/check/wrapper.v flow/handoff_check.tcl
	$(call handoff_session,check_model_$*,HANDOFF_CHECK=model-$(subst _,-,$*) sta -no_init -exit flow/handoff_check.tcl)
	$(call handoff_verdict,check_model_$*)
