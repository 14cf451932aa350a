# RELEASE BUILD
# make signoff builds both levels to GDS, the hand-off views, both sign-off
# runs and the own checks of routed results, then lists the verdicts and the
# stage times. It runs make with three jobs. The partition's sign-off and its
# own checks then run beside the top's stages up to global route (four
# threads each), and the top's detailed route waits for them, because it
# takes twelve of the fifteen cores and most of the memory.
SIGNOFF_BUILD := $(BUILD_ROOT)/signoff
RELEASE := $(BUILD_ROOT)/release
SIGNOFF_JOBS_$(PART) := 4
SIGNOFF_JOBS_$(TOP) := 12
SIGNOFF_RECORD ?=

# Each result is kept as a status file with the command's exit code, so that
# one failing check does not stop the others. The summary fails instead.
define release_status
	@mkdir -p $(RELEASE)
	@start=$$(date +%s); { $(2); } > $(RELEASE)/$(1).log 2>&1; code=$$?; \
	  echo "$(1) exit $$code $$(( $$(date +%s) - start )) s" > $(RELEASE)/$(1).status; \
	  tail -3 $(RELEASE)/$(1).log
endef

# SIGN-OFF
$(RELEASE)/signoff-%.status: $(BUILD_ROOT)/%/final.gds
	$(call release_status,signoff-$*,signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) --out $(SIGNOFF_BUILD)/$* $(SIGNOFF_RECORD))

$(RELEASE)/signoff-$(TOP).status: $(PART_LEF) $(TOP_PART_LIBS)

# OWN CHECKS
PART_CHECKS := rules-$(PART) targets-$(PART) scan-shift-$(PART)
TOP_CHECKS := rules-$(TOP) targets-$(TOP) scan-shift-$(TOP) skew-SS skew-FF $(FLAT_RUNS)
RTL_CHECKS := xcheck

$(addprefix $(RELEASE)/,$(addsuffix .status,$(PART_CHECKS))): $(PART_BUILD)/final.gds
$(addprefix $(RELEASE)/,$(addsuffix .status,$(TOP_CHECKS))): $(PART_BUILD)/final.gds $(TOP_BUILD)/final.gds

# The checks run in make of their own, which takes the final databases as
# they are. Otherwise checks side by side would refresh the same stage
# stamps at once.
CHECK_MAKE := $(MAKE) --no-print-directory $(foreach level,$(PART_BUILD) $(TOP_BUILD),-o $(level)/final.odb -o $(level)/final.gds)

$(addprefix $(RELEASE)/,$(addsuffix .status,$(PART_CHECKS) $(TOP_CHECKS) $(RTL_CHECKS))): $(RELEASE)/%.status:
	$(call release_status,$*,$(CHECK_MAKE) $*)

$(RELEASE)/handoff.status: $(PART_BUILD)/final.gds $(TOP_BUILD)/final.gds
	$(call release_status,handoff,$(CHECK_MAKE) handoff)

RELEASE_STATUS := $(addprefix $(RELEASE)/,$(addsuffix .status,signoff-$(PART) signoff-$(TOP) \
	$(PART_CHECKS) $(TOP_CHECKS) $(RTL_CHECKS) handoff))

# ORDER
# Only inside make signoff: the top's detailed route starts once the
# partition's sign-off and checks are done.
ifdef RELEASE_ORDER
$(TOP_BUILD)/route.odb: | $(RELEASE)/signoff-$(PART).status $(addprefix $(RELEASE)/,$(addsuffix .status,$(PART_CHECKS) $(RTL_CHECKS)))
endif

# SUMMARY
# Sign-off passes only on SIGNOFF PASS; every other result on exit 0.
.PHONY: signoff release-summary
signoff:
	@mkdir -p $(RELEASE)
	@date -u '+started %F %T UTC' > $(RELEASE)/started.txt
	-$(MAKE) --no-print-directory -k -j 3 RELEASE_ORDER=1 $(RELEASE_STATUS)
	$(MAKE) --no-print-directory release-summary

release-summary:
	@date -u '+ended %F %T UTC' > $(RELEASE)/ended.txt
	python3 flow/checks/release_summary.py --release $(RELEASE) --runtimes $(BUILD_ROOT)/runtimes.txt \
	  --levels $(PART) $(TOP) | tee $(RELEASE)/summary.txt
