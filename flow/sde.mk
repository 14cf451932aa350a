TOP_TCL := flow/sde/geometry.tcl $(COMMON_TCL)
PART_LEF := $(PART_BUILD)/$(PART).lef
PART_LIB := $(PART_BUILD)/$(PART)_SS.lib

# SCAN
# The partition abstract must be read before the top links, so the top's
# scan stage waits for it.
$(TOP_BUILD)/scan.stamp: $(TOP_BUILD)/synth.v $(PART_LEF) FORCE
	$(call refresh_stamp,$(TOP_BUILD)/synth.v $(PART_LEF) flow/common/scan.tcl $(COMMON_TCL))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.stamp
	$(TIMED) env BUILD=$(@D) TOP=$(TOP) PART_LEF=$(PART_LEF) $(OPENROAD) -log $(@D)/scan.log flow/common/scan.tcl

# FLOORPLAN
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/scan.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/scan.stamp flow/sde/floorplan.tcl $(TOP_TCL))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TIMED) env BUILD=$(@D) $(OPENROAD) -log $(@D)/floorplan.log flow/sde/floorplan.tcl

# POWER GRID
$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/floorplan.stamp flow/sde/pdn.tcl $(TOP_TCL))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	$(TIMED) env BUILD=$(@D) $(OPENROAD) -log $(@D)/pdn.log flow/sde/pdn.tcl

# The check writes its report only when every rule holds.
$(TOP_BUILD)/floorplan_check.txt: $(TOP_BUILD)/pdn.odb flow/sde/check_floorplan.tcl $(TOP_TCL)
	env BUILD=$(@D) DATABASE=$< $(OPENROAD) flow/sde/check_floorplan.tcl > $@.new
	mv $@.new $@

# PLACEMENT
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/pdn.odb $(PART_LIB) FORCE
	$(call refresh_stamp,$(TOP_BUILD)/pdn.stamp $(PART_LIB) flow/sde/place.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	$(TIMED) env BUILD=$(@D) PART_LIB=$(PART_LIB) $(OPENROAD) -log $(@D)/place.log flow/sde/place.tcl

# The picture shows the routed top once it exists, else the placed one.
PICTURE_STAGE = $(if $(wildcard $(TOP_BUILD)/final.odb),final,place)

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/sde/picture.tcl flow/sde/picture.py
	env BUILD=$(@D) STAGE=$* $(OPENROAD) -log $(@D)/picture.log flow/sde/picture.tcl
	klayout -zz -rd shapes=$(@D)/$*_shapes.txt -rd png_file=$@ -r flow/sde/picture.py

.PHONY: floorplan-$(TOP) place-$(TOP) picture-$(TOP)
floorplan-$(TOP): $(TOP_BUILD)/floorplan_check.txt
place-$(TOP): $(TOP_BUILD)/place.odb

picture-$(TOP): $(TOP_BUILD)/$(PICTURE_STAGE).png
	cp $< runs/$(TOP)_$(PICTURE_STAGE).png

# IR FEED POINTS
# Bump sites on M9 for the IR check, as signoff [power] sources.
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/pdn.odb flow/sde/bumps.tcl $(TOP_TCL)
	env BUILD=$(@D) $(OPENROAD) -log $(@D)/bumps.log flow/sde/bumps.tcl

# SCAN STITCH
# The top's own chains are scan_in[9:8]. The lower ports pass through the
# partition copies.
TOP_FIRST_CHAIN := 8
TOP_SCAN_ORDER := branches

$(TOP_BUILD)/stitch.stamp: $(TOP_BUILD)/place.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/place.stamp flow/common/stitch.tcl flow/common/first_stages.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc,$(TOP_FIRST_CHAIN) $(TOP_SCAN_ORDER))

$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/stitch.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) SDC=flow/sdc/$(TOP).func.sdc FIRST_CHAIN=$(TOP_FIRST_CHAIN) SCAN_ORDER=$(TOP_SCAN_ORDER) \
	  $(OPENROAD) -log $(@D)/stitch.log flow/common/stitch.tcl

# PARTITION INSERTION DELAY
# The partition's registers clock later than its clk_core pin by the delay of
# its own tree. The figure is measured on the routed partition with its
# extracted wires (flow/sde/part_insertion.tcl). The top's clock balancing
# brings each copy's pin that much ahead of the top's registers. The
# partition's views carry their own clock tree path arcs (earliest and
# latest register) and are copied unchanged; a view written with ideal
# clocks is shifted by the figure (flow/sde/partition_model.py).
# PART_INSERTION_PS (ps at SS) on make's command line
# overrides the measurement.
PART_INSERTION_PS ?=

$(TOP_BUILD)/part_insertion.stamp: $(if $(PART_INSERTION_PS),,$(PART_BUILD)/final.odb) FORCE
	$(call refresh_stamp,$(if $(PART_INSERTION_PS),,$(PART_BUILD)/final.stamp) flow/sde/part_insertion.tcl flow/sdc/$(PART).func.sdc,$(PART_INSERTION_PS))

$(TOP_BUILD)/part_insertion.txt: $(TOP_BUILD)/part_insertion.stamp
	if [ -n "$(PART_INSERTION_PS)" ]; then \
	  printf 'SS %s\nFF %s\n' $(PART_INSERTION_PS) $$(python3 -c 'print(round(0.6 * $(PART_INSERTION_PS), 1))') > $@; \
	else \
	  env BUILD=$(PART_BUILD) OUT=$@ $(OPENROAD) -log $(TOP_BUILD)/part_insertion.log flow/sde/part_insertion.tcl; \
	fi
	cat $@

$(TOP_BUILD)/$(PART)_%.lib: $(PART_BUILD)/$(PART)_%.lib $(TOP_BUILD)/part_insertion.txt flow/sde/partition_model.py
	python3 flow/sde/partition_model.py $< $@ $$(awk '$$1 == "$*" {print $$2}' $(TOP_BUILD)/part_insertion.txt)

TOP_PART_LIBS := $(TOP_BUILD)/$(PART)_SS.lib $(TOP_BUILD)/$(PART)_FF.lib
TOP_PART_ENV = PART_LIB_SS=$(TOP_BUILD)/$(PART)_SS.lib PART_LIB_FF=$(TOP_BUILD)/$(PART)_FF.lib

# CLOCK TREE
$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/stitch.odb $(TOP_PART_LIBS) $(TOP_BUILD)/part_insertion.txt FORCE
	$(call refresh_stamp,$(TOP_BUILD)/stitch.stamp $(TOP_PART_LIBS) $(TOP_BUILD)/part_insertion.txt flow/sde/cts.tcl flow/sde/clock_balance.tcl flow/common/clock.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) $(TOP_PART_ENV) $(OPENROAD) -log $(@D)/cts.log flow/sde/cts.tcl

# GLOBAL ROUTE
# The stage stops when overflow remains or setup at SS is worse than -100 ps.
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/cts.stamp flow/sde/global_route.tcl flow/sde/timing.tcl flow/common/trunks.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) $(TOP_PART_ENV) $(OPENROAD) -log $(@D)/grt.log flow/sde/global_route.tcl

# DETAILED ROUTE
$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/grt.stamp flow/sde/route.tcl flow/sde/edges.tcl $(COMMON_TCL))

# The detailed route runs on twelve threads with no partition run beside it,
# leaving three cores for checks; two detailed routes at once do not fit in
# the machine's memory.
TOP_ROUTE_THREADS := 12
# A route that ends with violations left is saved as route_failed.odb by
# the script, which then stops. Its database goes on to fill, views, GDS
# and sign-off all the same, so that the rest of sign-off runs on the
# routed top and its drc and routing checks judge the violations; the
# script's count is kept in route_violations.txt. A route that stops for
# any other reason stops make.
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	rm -f $(@D)/route_failed.odb $(@D)/route_violations.txt
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/route.log flow/sde/route.tcl || \
	  { test -f $(@D)/route_failed.odb && grep -a '^route: [0-9]* violations left' $(@D)/route.log > $(@D)/route_violations.txt; }
	test -f $@ || cp $(@D)/route_failed.odb $@

# ECO
# Shift-mode hold is repaired first, in a session with the shift-mode
# constraints (flow/sde/eco_shift.tcl); then slew, hold and setup in the
# functional mode on a SPEF extracted in a session of its own, and every
# signal net is routed again with the clock's wires kept (flow/sde/eco.tcl).
# Twelve threads, alone, as the route.
TOP_ECO_TCL := flow/sde/eco.tcl flow/sde/eco_shift.tcl flow/sde/shift_libs.tcl flow/sde/edges.tcl flow/sde/extract.tcl flow/sde/timing.tcl flow/common/eco.tcl flow/common/trunks.tcl flow/common/hold.tcl
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/route.stamp $(TOP_PART_LIBS) $(TOP_ECO_TCL) $(COMMON_TCL) flow/sdc/$(TOP).func.sdc flow/sdc/$(TOP).shift.sdc)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) STAGE=route openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/extract_route.log flow/sde/extract.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) $(TOP_PART_ENV) openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/eco_shift.log flow/sde/eco_shift.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) $(TOP_PART_ENV) openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/eco.log flow/sde/eco.tcl

# REPAIR OF THE ECO ROUTE'S LAST MARKERS
# The signal nets named in the ECO route's final marker report are routed
# again among the other nets' wires (flow/sde/eco_fix.tcl); with no marker
# the database passes through. Twelve threads, as the route.
$(TOP_BUILD)/eco_fix.stamp: $(TOP_BUILD)/eco.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/eco.stamp flow/sde/eco_fix.tcl flow/sde/edges.tcl flow/common/eco.tcl flow/common/trunks.tcl $(COMMON_TCL))

$(TOP_BUILD)/eco_fix.odb: $(TOP_BUILD)/eco_fix.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/eco_fix.log flow/sde/eco_fix.tcl

# SCAN ORDER AND SHIFT-MODE HOLD AFTER THE ECO'S ROUTE (OUTSIDE THE BUILD)
# Not part of make final-sde: make eco-hold-sde runs it on the marker
# repair's result and nothing reads its database. A synchronizer's first
# stage ahead of a lockup latch changes places with the flop before it,
# shift-mode hold is repaired on the extracted wires with the clock gates
# timed as in sign-off (flow/sde/eco_hold.tcl, eight threads), and the
# changed nets alone are routed again among the others' wires
# (flow/sde/eco_hold_route.tcl, twelve threads). On T17 (commit 54d9dd7)
# the route held 90 markers through 40 iterations and a round of marker
# repair, so the stage is kept out of the build until its route is clean
# (runs/top_route_14.rst).
TOP_HOLD_THREADS := 8
$(TOP_BUILD)/eco_hold.stamp: $(TOP_BUILD)/eco_fix.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/eco_fix.stamp $(TOP_PART_LIBS) flow/sde/eco_hold.tcl flow/sde/extract.tcl flow/sde/timing.tcl flow/common/eco.tcl flow/common/hold.tcl $(COMMON_TCL) flow/sdc/$(TOP).shift.sdc)

$(TOP_BUILD)/eco_hold_placed.odb: $(TOP_BUILD)/eco_hold.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) STAGE=eco_fix $(OPENROAD) -log $(@D)/extract_eco_fix.log flow/sde/extract.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_HOLD_THREADS) $(TOP_PART_ENV) openroad -threads $(TOP_HOLD_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/eco_hold.log flow/sde/eco_hold.tcl

$(TOP_BUILD)/eco_hold_route.stamp: $(TOP_BUILD)/eco_hold_placed.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/eco_hold.stamp flow/sde/eco_hold_route.tcl flow/sde/eco_route.tcl flow/sde/edges.tcl flow/common/eco.tcl flow/common/trunks.tcl $(COMMON_TCL))

$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/eco_hold_route.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit \
	  -log $(@D)/eco_hold_route.log flow/sde/eco_hold_route.tcl

# FLAVOUR SWAPS
# The repaired ECO's result is extracted in a session of its own, and
# cells on the worst setup paths go from RVT to LVT on those wires, with
# no new placement or routing (flow/sde/eco_vt.tcl). Cells on shift-mode
# hold paths below 8 ps then go from LVT to RVT where the functional mode
# loses nothing (flow/sde/eco_shift_vt.tcl: a shift session picks, a
# functional one keeps).
$(TOP_BUILD)/eco_vt.stamp: $(TOP_BUILD)/eco_fix.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/eco_fix.stamp $(TOP_PART_LIBS) flow/sde/eco_vt.tcl flow/sde/eco_shift_vt.tcl flow/sde/shift_libs.tcl flow/common/pins.tcl flow/sde/extract.tcl flow/sde/timing.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc flow/sdc/$(TOP).shift.sdc)

$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/eco_vt.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) STAGE=eco_fix $(OPENROAD) -log $(@D)/extract_eco_fix.log flow/sde/extract.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) $(TOP_PART_ENV) $(OPENROAD) -log $(@D)/eco_vt.log flow/sde/eco_vt.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) PHASE=shift $(TOP_PART_ENV) $(OPENROAD) -log $(@D)/eco_shift_vt.log flow/sde/eco_shift_vt.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) PHASE=func $(TOP_PART_ENV) $(OPENROAD) -log $(@D)/eco_shift_vt_func.log flow/sde/eco_shift_vt.tcl

# CLOCK TRUNK JOGS ON M7
# The trunks' M5 jogs and the M5 pieces above their pins' access windows
# move to M7 (flow/sde/clock_jogs.py), and the detailed router's checker
# fails the stage on any marker that the edit adds
# (flow/sde/clock_jogs_check.tcl). The result is extracted in a session of
# its own for the flat hold step, and the stage fails if an edited net's
# parasitics fall into parts (flow/sde/clock_jogs_rc.py).
$(TOP_BUILD)/clock_jogs.stamp: $(TOP_BUILD)/eco_vt.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/eco_vt.stamp flow/sde/clock_jogs.py flow/sde/clock_jogs_check.tcl flow/sde/clock_jogs_rc.py \
	  flow/sde/extract.tcl $(COMMON_TCL))

$(TOP_BUILD)/clock_jogs.odb: $(TOP_BUILD)/clock_jogs.stamp
	$(TIMED) openroad -python -exit -no_splash flow/sde/clock_jogs.py -- $(@D)/eco_vt.odb $(@D)/clock_jogs_edit.odb \
	  $(@D)/clock_jogs.txt > $(@D)/clock_jogs.log 2>&1 || { tail -5 $(@D)/clock_jogs.log; exit 1; }
	grep '^clock jogs:' $(@D)/clock_jogs.log
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) DATABASE=$(@D)/eco_vt.odb REPORT=$(@D)/clock_jogs_before_drc.rpt \
	  $(OPENROAD) -log $(@D)/clock_jogs_before.log flow/sde/clock_jogs_check.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) DATABASE=$(@D)/clock_jogs_edit.odb REPORT=$(@D)/clock_jogs_drc.rpt \
	  REFERENCE=$(@D)/clock_jogs_before_drc.rpt $(OPENROAD) -log $(@D)/clock_jogs_check.log flow/sde/clock_jogs_check.tcl
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) STAGE=clock_jogs_edit $(OPENROAD) -log $(@D)/extract_clock_jogs.log flow/sde/extract.tcl
	python3 flow/sde/clock_jogs_rc.py $(@D)/clock_jogs_edit.spef $(@D)/clock_jogs.txt
	mv $(@D)/clock_jogs_edit.spef $(@D)/clock_jogs.spef
	cp $(@D)/clock_jogs_edit.odb $@

# HOLD ACROSS THE COPIES' BOUNDARY
# The paths across the copies' boundary are timed flat, on the copies'
# netlist and wires and the clock jogs' extraction, in both modes at SS and
# FF (flow/sde/flat_hold.tcl), and every top pin below the margin gets a
# buffer in front of it (flow/sde/eco_flat_hold.tcl).
FLAT_HOLD_MARGIN_PS := 5
FLAT_HOLD_LISTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_BUILD)/flat_hold_$(mode)_$(corner).txt))

$(TOP_BUILD)/flat_hold.stamp: $(TOP_BUILD)/clock_jogs.odb $(PART_BUILD)/final.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/clock_jogs.stamp $(PART_BUILD)/final.stamp flow/sde/flat_hold.tcl flow/checks/flat_link.tcl \
	  flow/sde/shift_libs.tcl flow/handoff/netlist.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc flow/sdc/$(TOP).shift.sdc,$(FLAT_HOLD_MARGIN_PS))

$(TOP_BUILD)/clock_jogs.v: $(TOP_BUILD)/flat_hold.stamp
	env BUILD=$(@D) DATABASE=$(@D)/clock_jogs.odb OUT=$@ $(OPENROAD) -log $(@D)/clock_jogs_netlist.log flow/handoff/netlist.tcl

$(FLAT_HOLD_LISTS): $(TOP_BUILD)/flat_hold_%.txt: $(TOP_BUILD)/clock_jogs.v
	env BUILD=$(@D) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  PART_NETLIST=$(PART_BUILD)/final.v TOP_NETLIST=$< PART_SPEF=$(PART_BUILD)/final.spef TOP_SPEF=$(@D)/clock_jogs.spef \
	  SDC=flow/sdc/$(TOP).$(firstword $(subst _, ,$*)).sdc MARGIN_PS=$(FLAT_HOLD_MARGIN_PS) OUT=$@.new \
	  $(STA) flow/sde/flat_hold.tcl > $(@D)/flat_hold_$*.log 2>&1 || { tail -5 $(@D)/flat_hold_$*.log; exit 1; }
	grep '^flat_hold:' $(@D)/flat_hold_$*.log | tail -1
	mv $@.new $@

$(TOP_BUILD)/eco_flat_hold.stamp: $(FLAT_HOLD_LISTS) FORCE
	$(call refresh_stamp,$(FLAT_HOLD_LISTS) flow/sde/eco_flat_hold.tcl flow/sde/eco_route.tcl flow/common/eco.tcl \
	  flow/common/trunks.tcl flow/sde/edges.tcl $(COMMON_TCL))

$(TOP_BUILD)/flat_hold.odb: $(TOP_BUILD)/eco_flat_hold.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(TOP_ROUTE_THREADS) FLAT_LISTS="$(FLAT_HOLD_LISTS)" MARGIN_PS=$(FLAT_HOLD_MARGIN_PS) openroad -threads $(TOP_ROUTE_THREADS) \
	  -no_init -no_splash -exit -log $(@D)/eco_flat_hold.log flow/sde/eco_flat_hold.tcl

# FILL, VIEWS AND PARASITICS
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/flat_hold.odb FORCE
	$(call refresh_stamp,$(TOP_BUILD)/eco_flat_hold.stamp flow/sde/final.tcl flow/sde/timing.tcl $(COMMON_TCL) flow/sdc/$(TOP).func.sdc)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(TIMED) env BUILD=$(@D) THREADS=$(THREADS) $(TOP_PART_ENV) $(OPENROAD) -log $(@D)/final.log flow/sde/final.tcl

# GDS
# Streamed by the platform's layer map with ORFS's merge script, the cells
# kept as instances. The KLayout technology finds its LEFs relative to the
# DEF's folder. The SRAMs have no layout.
PART_GDS := $(PART_BUILD)/final.gds
GDS_EMPTY := fakeram.*
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PART_LEF)
TOP_GDS_IN := $(foreach flavour,L R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(PART_GDS)

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.odb $(PART_GDS) FORCE
	$(call refresh_stamp,$(TOP_BUILD)/final.stamp $(PART_GDS) $(PART_LEF),$(GDS_EMPTY))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	$(TIMED) env GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log
	! grep -q ERROR $(@D)/gds.log

.PHONY: cts-$(TOP) grt-$(TOP) route-$(TOP) eco-$(TOP) eco-fix-$(TOP) eco-hold-$(TOP) eco-vt-$(TOP) flat-hold-$(TOP) clock-jogs-$(TOP) final-$(TOP)
cts-$(TOP): $(TOP_BUILD)/cts.odb
grt-$(TOP): $(TOP_BUILD)/grt.odb
route-$(TOP): $(TOP_BUILD)/route.odb
eco-$(TOP): $(TOP_BUILD)/eco.odb
eco-fix-$(TOP): $(TOP_BUILD)/eco_fix.odb
eco-hold-$(TOP): $(TOP_BUILD)/eco_hold.odb
eco-vt-$(TOP): $(TOP_BUILD)/eco_vt.odb
flat-hold-$(TOP): $(TOP_BUILD)/flat_hold.odb
clock-jogs-$(TOP): $(TOP_BUILD)/clock_jogs.odb
final-$(TOP): $(TOP_BUILD)/final.gds

# The feed points replace the sources lines of signoff/sde.toml.
.PHONY: power-sources-$(TOP)
power-sources-$(TOP): $(TOP_BUILD)/power_sources.toml
	awk -v points=$< '/^sources\./ {next} {print} /^# Feed points/ {while ((getline line < points) > 0) print line}' \
	  signoff/$(TOP).toml > $(TOP_BUILD)/$(TOP).toml.new
	mv $(TOP_BUILD)/$(TOP).toml.new signoff/$(TOP).toml
