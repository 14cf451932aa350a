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

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/sde/picture.tcl flow/sde/picture.py
	env BUILD=$(@D) STAGE=place $(OPENROAD) -log $(@D)/picture.log flow/sde/picture.tcl
	klayout -zz -rd shapes=$(@D)/place_shapes.txt -rd png_file=$@ -r flow/sde/picture.py

.PHONY: floorplan-$(TOP) place-$(TOP) picture-$(TOP)
floorplan-$(TOP): $(TOP_BUILD)/floorplan_check.txt
place-$(TOP): $(TOP_BUILD)/place.odb

picture-$(TOP): $(TOP_BUILD)/place.png
	cp $< runs/$(TOP)_place.png

# IR FEED POINTS
# Bump sites on M9 for the IR check, as signoff [power] sources.
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/pdn.odb flow/sde/bumps.tcl $(TOP_TCL)
	env BUILD=$(@D) $(OPENROAD) -log $(@D)/bumps.log flow/sde/bumps.tcl
