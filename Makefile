SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# One thread count everywhere, so that runs repeat.
THREADS := 4
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys -q
TIMED = /usr/bin/time -f '$@ %e s %M kB' -a -o $(BUILD_ROOT)/runtimes.txt

BUILD_ROOT := build
PART := sde_part
PART_BUILD := $(BUILD_ROOT)/$(PART)
TOP := sde
TOP_BUILD := $(BUILD_ROOT)/$(TOP)

.PHONY: all FORCE
all: place-$(PART)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage reruns on a change of content and never
# on a touched date alone.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# The modules that the last elaboration read name the RTL files to hash.
rtl_files = $(sort rtl/sde_pkg.sv $(wildcard $(if $(wildcard $(1)/modules.txt),$(shell sed -n 's/^  \([A-Za-z0-9_]*\).*/rtl\/\1.sv/p' $(1)/modules.txt),rtl/*.sv)))

# SYNTHESIS SETTINGS
SEQ_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
GZ_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,asap7sc7p5t_$(group).lib))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x28.lib
CLOCK_PS := 909

$(PART_BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

SYNTH_SETTINGS = $(CLOCK_PS) $(SEQ_LIBS) $(GZ_LIBS) $(MACRO_LIBS)
SYNTH_ENV = OUT=$(@D) CLOCK_PS=$(CLOCK_PS) SEQ_LIBS="$(SEQ_LIBS)" \
	SYNTH_LIBS="$(SEQ_LIBS) $(addprefix $(PART_BUILD)/lib/,$(GZ_LIBS))" MACRO_LIBS="$(MACRO_LIBS)"

# PARTITION
$(PART_BUILD)/synth.stamp: FORCE
	$(call refresh_stamp,$(call rtl_files,$(PART_BUILD)) flow/common/synth.tcl,$(SYNTH_SETTINGS) sde_lane)

$(PART_BUILD)/synth.v: KEEP_MODULES := sde_lane$$*
$(PART_BUILD)/synth.v: STUBS :=
$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp $(addprefix $(PART_BUILD)/lib/,$(GZ_LIBS))
	$(TIMED) env $(SYNTH_ENV) TOP=$(PART) RTL_FILES="rtl/sde_pkg.sv rtl/$(PART).sv" KEEP_MODULES='$(KEEP_MODULES)' STUBS='$(STUBS)' \
	  $(YOSYS) -c flow/common/synth.tcl -l $(@D)/synth.log

$(PART_BUILD)/scan.stamp: $(PART_BUILD)/synth.v FORCE
	$(call refresh_stamp,$(PART_BUILD)/synth.v flow/common/scan.tcl flow/common/kit.tcl)

$(PART_BUILD)/scan.odb: $(PART_BUILD)/scan.stamp
	$(TIMED) env BUILD=$(@D) TOP=$(PART) $(OPENROAD) -log $(@D)/scan.log flow/common/scan.tcl

COMMON_TCL := flow/common/kit.tcl flow/common/rules.tcl

$(PART_BUILD)/floorplan.stamp: $(PART_BUILD)/scan.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/scan.v flow/$(PART)/floorplan.tcl $(COMMON_TCL) flow/sdc/$(PART).func.sdc)

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/floorplan.stamp
	$(TIMED) env BUILD=$(@D) $(OPENROAD) -log $(@D)/floorplan.log flow/$(PART)/floorplan.tcl

$(PART_BUILD)/pdn.stamp: $(PART_BUILD)/floorplan.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/floorplan.stamp flow/$(PART)/pdn.tcl $(COMMON_TCL))

$(PART_BUILD)/pdn.odb: $(PART_BUILD)/pdn.stamp
	$(TIMED) env BUILD=$(@D) $(OPENROAD) -log $(@D)/pdn.log flow/$(PART)/pdn.tcl

$(PART_BUILD)/place.stamp: $(PART_BUILD)/pdn.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/pdn.stamp flow/$(PART)/place.tcl $(COMMON_TCL) flow/sdc/$(PART).func.sdc)

$(PART_BUILD)/place.odb: $(PART_BUILD)/place.stamp
	$(TIMED) env BUILD=$(@D) $(OPENROAD) -log $(@D)/place.log flow/$(PART)/place.tcl

$(PART_BUILD)/abstract_lef.stamp: $(PART_BUILD)/place.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/place.stamp flow/$(PART)/abstract.tcl $(COMMON_TCL))

# The timing views come from the routed partition with its extracted
# parasitics, so that they carry the partition's own clock tree.
$(PART_BUILD)/abstract.stamp: $(PART_BUILD)/final.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/final.stamp flow/$(PART)/abstract.tcl $(COMMON_TCL))

ABSTRACT_CORNERS := SS FF TT

$(PART_BUILD)/$(PART).lef: $(PART_BUILD)/abstract_lef.stamp
	$(TIMED) env BUILD=$(@D) VIEW=lef $(OPENROAD) -log $(@D)/abstract_lef.log flow/$(PART)/abstract.tcl

# One session a corner, so that each view keeps its own clock to output.
$(PART_BUILD)/$(PART)_%.lib: $(PART_BUILD)/abstract.stamp
	$(TIMED) env BUILD=$(@D) VIEW=lib CORNER=$* $(OPENROAD) -log $(@D)/abstract_$*.log flow/$(PART)/abstract.tcl

# BACK END
# The stages after placement run on eight threads, and always on eight, so
# that their results repeat.
BACK_THREADS := 8
BACK_OPENROAD := openroad -threads $(BACK_THREADS) -no_init -no_splash -exit

PART_SCAN_ORDER := branches

$(PART_BUILD)/stitch.stamp: $(PART_BUILD)/place.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/place.stamp flow/common/stitch.tcl flow/common/first_stages.tcl $(COMMON_TCL) flow/sdc/$(PART).func.sdc,$(PART_SCAN_ORDER))

$(PART_BUILD)/stitch.odb: $(PART_BUILD)/stitch.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(BACK_THREADS) SDC=flow/sdc/$(PART).func.sdc SCAN_ORDER=$(PART_SCAN_ORDER) \
	  $(BACK_OPENROAD) -log $(@D)/stitch.log flow/common/stitch.tcl

$(PART_BUILD)/cts.stamp: $(PART_BUILD)/stitch.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/stitch.stamp flow/$(PART)/cts.tcl flow/common/clock.tcl flow/common/hold.tcl $(COMMON_TCL) flow/sdc/$(PART).func.sdc)

$(PART_BUILD)/cts.odb: $(PART_BUILD)/cts.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(BACK_THREADS) $(BACK_OPENROAD) -log $(@D)/cts.log flow/$(PART)/cts.tcl

$(PART_BUILD)/groute.stamp: $(PART_BUILD)/cts.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/cts.stamp flow/$(PART)/groute.tcl flow/common/trunks.tcl flow/common/hold.tcl $(COMMON_TCL) flow/sdc/$(PART).func.sdc)

$(PART_BUILD)/groute.odb: $(PART_BUILD)/groute.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(BACK_THREADS) $(BACK_OPENROAD) -log $(@D)/groute.log flow/$(PART)/groute.tcl

$(PART_BUILD)/grepair.stamp: $(PART_BUILD)/groute.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/groute.stamp flow/$(PART)/grepair.tcl flow/common/trunks.tcl flow/common/hold.tcl $(COMMON_TCL) flow/sdc/$(PART).func.sdc)

$(PART_BUILD)/grepair.odb: $(PART_BUILD)/grepair.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(BACK_THREADS) $(BACK_OPENROAD) -log $(@D)/grepair.log flow/$(PART)/grepair.tcl

$(PART_BUILD)/route.stamp: $(PART_BUILD)/grepair.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/grepair.stamp flow/$(PART)/route.tcl $(COMMON_TCL))

$(PART_BUILD)/route.odb: $(PART_BUILD)/route.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(BACK_THREADS) $(BACK_OPENROAD) -log $(@D)/route.log flow/$(PART)/route.tcl

# Slow data nets and hold left after routing are repaired on the routed
# database in two rounds. Each round reads a SPEF
# written by extract.tcl in a session of its own, since a detailed route
# after extraction in the same session sees the routed wires broken.
# Each round routes every signal net again from its guides (about 20
# minutes and 22 GB in run P14), so it does not fit beside the top's
# detailed route (28 GB) on this machine. It runs alone on fourteen threads, always
# fourteen, so that its results repeat.
ECO_TCL := flow/$(PART)/eco.tcl flow/$(PART)/extract.tcl flow/common/eco.tcl flow/common/trunks.tcl flow/common/hold.tcl
ECO_THREADS := 14
ECO_OPENROAD := openroad -threads $(ECO_THREADS) -no_init -no_splash -exit

$(PART_BUILD)/eco.stamp: $(PART_BUILD)/route.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/route.stamp $(ECO_TCL) $(COMMON_TCL) flow/sdc/$(PART).func.sdc)

$(PART_BUILD)/eco.odb: $(PART_BUILD)/eco.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(ECO_THREADS) STAGE=route $(ECO_OPENROAD) -log $(@D)/extract_route.log flow/$(PART)/extract.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(ECO_THREADS) ROUND=1 $(ECO_OPENROAD) -log $(@D)/eco_1.log flow/$(PART)/eco.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(ECO_THREADS) STAGE=eco_1 $(ECO_OPENROAD) -log $(@D)/extract_eco_1.log flow/$(PART)/extract.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(ECO_THREADS) ROUND=2 $(ECO_OPENROAD) -log $(@D)/eco_2.log flow/$(PART)/eco.tcl

# Fill follows the ECO's second round.
$(PART_BUILD)/final.stamp: $(PART_BUILD)/eco.odb FORCE
	$(call refresh_stamp,$(PART_BUILD)/eco.stamp flow/$(PART)/final.tcl $(COMMON_TCL))

$(PART_BUILD)/final.odb: $(PART_BUILD)/final.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(BACK_THREADS) $(BACK_OPENROAD) -log $(@D)/final.log flow/$(PART)/final.tcl

# GDS
# The layer map and the cells' GDS are the platform's. The technology file
# names the LEFs relative to the DEF's folder, so it is written there.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

$(PART_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(@D)

# The SRAMs have no layout in the kit, so their cells stay empty.
$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb $(PART_BUILD)/klayout.lyt
	$(TIMED) env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(PART) -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1

.PHONY: stitch-$(PART) cts-$(PART) groute-$(PART) route-$(PART) eco-$(PART) final-$(PART)
stitch-$(PART): $(PART_BUILD)/stitch.odb
cts-$(PART): $(PART_BUILD)/cts.odb
groute-$(PART): $(PART_BUILD)/groute.odb
route-$(PART): $(PART_BUILD)/route.odb
eco-$(PART): $(PART_BUILD)/eco.odb
final-$(PART): $(PART_BUILD)/final.gds

.PHONY: synth-$(PART) floorplan-$(PART) pdn-$(PART) place-$(PART) abstract-$(PART) check-$(PART) early-$(PART) picture-$(PART)
synth-$(PART): $(PART_BUILD)/scan.odb
floorplan-$(PART): $(PART_BUILD)/floorplan.odb
pdn-$(PART): $(PART_BUILD)/pdn.odb
place-$(PART): $(PART_BUILD)/place.odb
abstract-$(PART): $(PART_BUILD)/$(PART).lef $(foreach corner,$(ABSTRACT_CORNERS),$(PART_BUILD)/$(PART)_$(corner).lib)

# CHECKS
check-$(PART): $(PART_BUILD)/place.odb
	for mode in func shift; do \
	  env BUILD=$(PART_BUILD) STAGE=place MODE=$$mode SDC=flow/sdc/$(PART).$$mode.sdc $(OPENROAD) flow/checks/gate.tcl | grep '^gate:' || exit 1; \
	done
	python3 flow/checks/vt_share.py $(PART_BUILD)/scan.v
	openroad -python -exit -no_splash flow/checks/floorplan_check.py -- $(PART_BUILD)/place.odb flow/$(PART)/targets.json

early-$(PART): $(PART_BUILD)/place.odb
	signoff run signoff/$(PART).toml --early $(PART_BUILD)/place.odb

picture-$(PART): $(PART_BUILD)/place.odb
	env BUILD=$(PART_BUILD) STAGE=place $(OPENROAD) -log $(PART_BUILD)/picture.log flow/common/picture.tcl
	klayout -b -r flow/common/picture.py -rd def_file=$(PART_BUILD)/place.def -rd png_file=$(PART_BUILD)/place.png
	cp $(PART_BUILD)/place.png runs/$(PART)_place.png

# The routed partition is drawn from the DEF that the final stage writes.
.PHONY: picture-final-$(PART)
picture-final-$(PART): $(PART_BUILD)/final.odb
	klayout -b -r flow/common/picture.py -rd def_file=$(PART_BUILD)/final.def -rd png_file=$(PART_BUILD)/final.png
	cp $(PART_BUILD)/final.png runs/$(PART)_final.png

# TOP SYNTHESIS
# The partition is a black box here. It is hardened once and placed four times.
$(TOP_BUILD)/synth.stamp: FORCE
	$(call refresh_stamp,$(call rtl_files,$(TOP_BUILD)) flow/common/synth.tcl $(PART_BUILD)/$(PART).stub.v,$(SYNTH_SETTINGS))

$(TOP_BUILD)/synth.v: KEEP_MODULES :=
$(TOP_BUILD)/synth.v: STUBS := $(PART_BUILD)/$(PART).stub.v
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp $(PART_BUILD)/synth.v $(addprefix $(PART_BUILD)/lib/,$(GZ_LIBS))
	$(TIMED) env $(SYNTH_ENV) TOP=$(TOP) RTL_FILES="$(filter-out rtl/$(PART).sv,$(wildcard rtl/*.sv))" KEEP_MODULES='$(KEEP_MODULES)' STUBS='$(STUBS)' \
	  $(YOSYS) -c flow/common/synth.tcl -l $(@D)/synth.log

.PHONY: synth-$(TOP)
synth-$(TOP): $(TOP_BUILD)/synth.v

# The top's physical stages live beside the partition's.
-include flow/sde.mk

.PHONY: clean-$(PART)
clean-$(PART):
	rm -rf $(PART_BUILD)

# The four-state reset check
include flow/checks/xcheck.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	python3 flow/ci.py

# OWN CHECKS
# Scan shift simulation and the checks that sign-off does not make.
include flow/checks.mk
-include flow/checks_signoff.mk

# HAND-OFF VIEWS
include flow/handoff.mk

# RELEASE BUILD
include flow/release.mk
