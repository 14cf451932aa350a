CHECK_BUILD := $(BUILD_ROOT)/checks
PLANTED := $(CHECK_BUILD)/planted
STA := sta -no_init -exit
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
SKEW_LIMIT_PS := 100

CLOCK_LAYERS_$(PART) := M5-M6
CLOCK_LAYERS_$(TOP) := M6-M7
RULE_SDCS_$(PART) := flow/sdc/$(PART).func.sdc flow/sdc/$(PART).shift.sdc
RULE_SDCS_$(TOP) := flow/sdc/$(TOP).func.sdc flow/sdc/$(TOP).shift.sdc
RULE_ENV_$(PART) :=
RULE_ENV_$(TOP) := BLOCK_LIBS=$(PART_LIB) BLOCK_MASTERS=$(PART)

# PARASITICS
# The level's own SPEF when its flow writes one, else an extraction here.
level_spef = $(or $(wildcard $(BUILD_ROOT)/$(1)/final_$(2).spef),$(wildcard $(BUILD_ROOT)/$(1)/final.spef),$(CHECK_BUILD)/$(1)_final.spef)

$(CHECK_BUILD)/%_final.spef: $(BUILD_ROOT)/%/final.odb flow/checks/extract.tcl
	@mkdir -p $(@D)
	env BUILD=$(CHECK_BUILD) DATABASE=$< SPEF=$@ $(OPENROAD) -log $(CHECK_BUILD)/$*_extract.log flow/checks/extract.tcl

# RULE REPORT
# Zero clock-layer, padding and reserved-track violations on each routed
# database.
rule_report = env BUILD=$(CHECK_BUILD) DATABASE=$(2) CLOCK_LAYERS=$(CLOCK_LAYERS_$(1)) \
	SDCS="$(RULE_SDCS_$(1))" $(RULE_ENV_$(1)) $(OPENROAD) flow/checks/rule_report.tcl

.PHONY: rules-$(PART) rules-$(TOP)
rules-$(PART) rules-$(TOP): rules-%: $(BUILD_ROOT)/%/final.odb
	@mkdir -p $(CHECK_BUILD)
	$(call rule_report,$*,$<) | tee $(CHECK_BUILD)/rules_$*.txt | grep '^rule_report:'

# CLOCK SKEW AND FLAT TIMING
# Both netlists linked flat, each level's parasitics, the top's SDC.
FLAT_INPUTS = $(PART_BUILD)/final.v $(TOP_BUILD)/final.v \
	$(sort $(foreach corner,$(CHECK_CORNERS),$(call level_spef,$(PART),$(corner)) $(call level_spef,$(TOP),$(corner))))
flat_env = BUILD=$(CHECK_BUILD) CORNER=$(1) PART_NETLIST=$(PART_BUILD)/final.v TOP_NETLIST=$(TOP_BUILD)/final.v \
	PART_SPEF=$(call level_spef,$(PART),$(1)) TOP_SPEF=$(call level_spef,$(TOP),$(1))

.PHONY: skew $(addprefix skew-,$(CHECK_CORNERS))
skew: $(addprefix skew-,$(CHECK_CORNERS))
$(addprefix skew-,$(CHECK_CORNERS)): skew-%: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_BUILD)
	env $(call flat_env,$*) SDC=flow/sdc/$(TOP).func.sdc SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) REPORT=$(CHECK_BUILD)/skew_$*.txt \
	  $(STA) flow/checks/clock_skew.tcl 2>&1 | tee $(CHECK_BUILD)/skew_$*.log | grep '^clock_skew:'

FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-timing-$(mode)-$(corner)))
.PHONY: flat-timing $(FLAT_RUNS)
flat-timing: $(FLAT_RUNS)
$(FLAT_RUNS): flat-timing-%: $(FLAT_INPUTS)
	@mkdir -p $(CHECK_BUILD)
	env $(call flat_env,$(lastword $(subst -, ,$*))) MODE=$(firstword $(subst -, ,$*)) \
	  SDC=flow/sdc/$(TOP).$(firstword $(subst -, ,$*)).sdc REPORT=$(CHECK_BUILD)/flat_$*.rpt \
	  $(STA) flow/checks/flat_timing.tcl 2>&1 | tee $(CHECK_BUILD)/flat_$*.log | grep '^flat_timing:'

# ROUTED TARGETS
# Threshold-voltage share at both levels, the partition's padded
# utilization and the plain channels between the copies at the top.
TARGET_ARGS_$(PART) := --level partition --targets flow/$(PART)/targets.json
TARGET_ARGS_$(TOP) := --level top --block $(PART)
routed_targets = openroad -python -exit -no_splash flow/checks/routed_targets.py -- \
	--database $(2) --netlist $(3) $(TARGET_ARGS_$(1))

.PHONY: targets-$(PART) targets-$(TOP)
targets-$(PART) targets-$(TOP): targets-%: $(BUILD_ROOT)/%/final.odb $(BUILD_ROOT)/%/final.v
	$(call routed_targets,$*,$<,$(word 2,$^)) 2>&1 | grep '^routed_targets:'

# PLANTED FAULTS
# Each check must fail on a copy of the routed result with a fault planted
# by tests/cases. A target here passes only when the check fails for the
# planted reason.
RULE_BASE_$(PART) ?= $(PART_BUILD)/final.odb
RULE_BASE_$(TOP) ?= $(TOP_BUILD)/final.odb
plant = env KIND=$(1) DATABASE=$(2) OUT=$(3) CLOCK_LAYERS=$(4) NETLIST_OUT=$(basename $(3)).v \
	$(OPENROAD) -log $(basename $(3)).log tests/cases/plant_layout.tcl

$(PLANTED)/rules_$(PART).odb: tests/cases/plant_layout.tcl $(RULE_BASE_$(PART))
	@mkdir -p $(@D)
	$(call plant,rules,$(RULE_BASE_$(PART)),$@,$(CLOCK_LAYERS_$(PART)))

$(PLANTED)/rules_$(TOP).odb: tests/cases/plant_layout.tcl $(RULE_BASE_$(TOP))
	@mkdir -p $(@D)
	$(call plant,rules,$(RULE_BASE_$(TOP)),$@,$(CLOCK_LAYERS_$(TOP)))

# The clock jogs' check of router markers (flow/sde/clock_jogs_check.tcl)
# must fail on the jogs' result with a short planted on M7.
$(PLANTED)/jogs_$(TOP).odb: tests/cases/plant_layout.tcl $(TOP_BUILD)/clock_jogs.odb
	@mkdir -p $(@D)
	$(call plant,jogs,$(TOP_BUILD)/clock_jogs.odb,$@,$(CLOCK_LAYERS_$(TOP)))

.PHONY: clock-jogs-planted
clock-jogs-planted: $(PLANTED)/jogs_$(TOP).odb
	env BUILD=$(PLANTED) THREADS=$(THREADS) DATABASE=$< REPORT=$(PLANTED)/jogs_$(TOP)_drc.rpt \
	  REFERENCE=$(TOP_BUILD)/clock_jogs_before_drc.rpt $(OPENROAD) -log $(PLANTED)/jogs_$(TOP)_check.log \
	  flow/sde/clock_jogs_check.tcl > /dev/null 2>&1; test $$? -ne 0
	grep 'clock jogs check: added' $(PLANTED)/jogs_$(TOP)_check.log | head -3

.PHONY: rules-planted-$(PART) rules-planted-$(TOP)
# Each count must rise above the clean database's.
rules-planted-$(PART) rules-planted-$(TOP): rules-planted-%: $(PLANTED)/rules_%.odb
	-$(call rule_report,$*,$(RULE_BASE_$*)) > $(PLANTED)/rules_$*_base.txt
	$(call rule_report,$*,$<) > $(PLANTED)/rules_$*.txt; test $$? -eq 1
	grep '^rule_report:' $(PLANTED)/rules_$*.txt
	for kind in clock-layer padding reserved-track; do \
	  base=$$(sed -n "s/^rule_report: $$kind violations \([0-9]*\).*/\1/p" $(PLANTED)/rules_$*_base.txt); \
	  planted=$$(sed -n "s/^rule_report: $$kind violations \([0-9]*\).*/\1/p" $(PLANTED)/rules_$*.txt); \
	  echo "$$kind violations: clean $$base, planted $$planted"; \
	  test -n "$$base" && test -n "$$planted" && test $$planted -gt $$base || exit 1; \
	done

$(PLANTED)/$(PART)_slvt.odb $(PLANTED)/$(PART)_utilization.odb: $(PLANTED)/$(PART)_%.odb: tests/cases/plant_layout.tcl $(RULE_BASE_$(PART))
	@mkdir -p $(@D)
	$(call plant,$*,$(RULE_BASE_$(PART)),$@)

$(PLANTED)/$(TOP)_channel.odb: tests/cases/plant_layout.tcl $(RULE_BASE_$(TOP))
	@mkdir -p $(@D)
	$(call plant,channel,$(RULE_BASE_$(TOP)),$@)

planted_targets = $(call routed_targets,$(1),$(PLANTED)/$(2).odb,$(PLANTED)/$(2).v) > $(PLANTED)/$(2).txt 2>&1; test $$? -eq 1

.PHONY: targets-planted
targets-planted: $(PLANTED)/$(PART)_slvt.odb $(PLANTED)/$(PART)_utilization.odb $(PLANTED)/$(TOP)_channel.odb
	$(call planted_targets,$(PART),$(PART)_slvt)
	grep -q 'SLVT share .* over' $(PLANTED)/$(PART)_slvt.txt
	$(call planted_targets,$(PART),$(PART)_utilization)
	grep -q 'utilization .* is outside' $(PLANTED)/$(PART)_utilization.txt
	$(call planted_targets,$(TOP),$(TOP)_channel)
	grep -q 'channel .* limit' $(PLANTED)/$(TOP)_channel.txt
	grep -h 'FAIL\|over\|outside\|limit 12' $(PLANTED)/$(PART)_slvt.txt $(PLANTED)/$(PART)_utilization.txt $(PLANTED)/$(TOP)_channel.txt

# A delay chain of 12 buffers ahead of one bank's clock pin, and one of 30
# buffers on a command input of u_part0.
$(PLANTED)/$(TOP)_late_bank.v: $(TOP_BUILD)/final.v tests/cases/plant_netlist.py
	@mkdir -p $(@D)
	python3 tests/cases/plant_netlist.py $< $@ --cell fakeram_256x128 --pin clk --stages 12

$(PLANTED)/$(TOP)_slow_input.v: $(TOP_BUILD)/final.v tests/cases/plant_netlist.py
	@mkdir -p $(@D)
	python3 tests/cases/plant_netlist.py $< $@ --cell $(PART) --pin cmd_valid --stages 30

.PHONY: skew-planted flat-timing-planted
skew-planted: $(PLANTED)/$(TOP)_late_bank.v $(FLAT_INPUTS)
	env $(call flat_env,SS) TOP_NETLIST=$< SDC=flow/sdc/$(TOP).func.sdc SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  REPORT=$(PLANTED)/skew_SS.txt $(STA) flow/checks/clock_skew.tcl > $(PLANTED)/skew_SS.log 2>&1; test $$? -eq 1
	grep '^clock_skew:' $(PLANTED)/skew_SS.log
	grep -q 'clock_skew: FAIL at SS' $(PLANTED)/skew_SS.log

flat-timing-planted: $(PLANTED)/$(TOP)_slow_input.v $(FLAT_INPUTS)
	env $(call flat_env,SS) TOP_NETLIST=$< MODE=func SDC=flow/sdc/$(TOP).func.sdc \
	  REPORT=$(PLANTED)/flat_func_SS.rpt $(STA) flow/checks/flat_timing.tcl > $(PLANTED)/flat_func_SS.log 2>&1; test $$? -eq 1
	grep '^flat_timing:' $(PLANTED)/flat_func_SS.log
	grep -q 'flat_timing: FAIL at func SS' $(PLANTED)/flat_func_SS.log

# Every check fails, and says why, when an input is missing.
ABSENT := $(CHECK_BUILD)/absent
.PHONY: checks-missing
checks-missing:
	@mkdir -p $(CHECK_BUILD)
	$(call rule_report,$(PART),$(ABSENT).odb) > $(CHECK_BUILD)/missing_rules.txt; test $$? -eq 1
	grep -q 'absent.odb is missing' $(CHECK_BUILD)/missing_rules.txt
	env $(call flat_env,SS) PART_SPEF=$(ABSENT).spef SDC=flow/sdc/$(TOP).func.sdc SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  REPORT=$(ABSENT).txt $(STA) flow/checks/clock_skew.tcl > $(CHECK_BUILD)/missing_skew.txt 2>&1; test $$? -eq 1
	grep -q 'FAIL, .* is missing' $(CHECK_BUILD)/missing_skew.txt
	env $(call flat_env,SS) TOP_NETLIST=$(ABSENT).v MODE=func SDC=flow/sdc/$(TOP).func.sdc \
	  REPORT=$(ABSENT).txt $(STA) flow/checks/flat_timing.tcl > $(CHECK_BUILD)/missing_flat.txt 2>&1; test $$? -eq 1
	grep -q 'FAIL, .* is missing' $(CHECK_BUILD)/missing_flat.txt
	$(call routed_targets,$(PART),$(ABSENT).odb,$(ABSENT).v) > $(CHECK_BUILD)/missing_targets.txt 2>&1; test $$? -eq 1
	grep -q 'cannot check' $(CHECK_BUILD)/missing_targets.txt
	cat $(CHECK_BUILD)/missing_rules.txt $(CHECK_BUILD)/missing_skew.txt $(CHECK_BUILD)/missing_flat.txt $(CHECK_BUILD)/missing_targets.txt | grep FAIL

# The netlists come with each level's final database.
$(PART_BUILD)/final.v $(TOP_BUILD)/final.v: %/final.v: %/final.odb ;
