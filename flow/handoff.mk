# HAND-OFF
# Views of both levels for the SoC, built from the final databases into
# build/handoff and read back once by the tool that consumes each. Every
# tool run takes one thread.
BUILD_ROOT ?= build
PART ?= sde_part
TOP ?= sde
PART_BUILD ?= $(BUILD_ROOT)/$(PART)
TOP_BUILD ?= $(BUILD_ROOT)/$(TOP)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
COMMON_TCL ?= flow/common/kit.tcl flow/common/rules.tcl

HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -threads 1 -no_init -no_splash -exit
HANDOFF_STA := sta -no_init -exit
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TIMED = /usr/bin/time -f '$(@F) %e s %M kB' -a -o $(HANDOFF)/runtimes.txt
HANDOFF_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The level's SPEF for a corner, or its one SPEF when the flow extracts once.
handoff_spef = $(or $(wildcard $(1)/final_$(2).spef),$(1)/final.spef)

# Each view leaves a manifest entry: its source and the command that wrote it.
define handoff_entry
	@mkdir -p $(HANDOFF)/manifest
	@printf '%s\n  source: %s\n  written by: %s\n' '$(@F)' '$(1)' '$(2)' > $(HANDOFF)/manifest/$(@F)
endef

HANDOFF_PART_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(PART)_$(corner).lib)
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_TOP_SPEFS := $(HANDOFF)/$(TOP)_SS.spef $(HANDOFF)/$(TOP)_FF.spef
HANDOFF_PART_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(PART).$(mode).sdc)
HANDOFF_TOP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP).$(mode).sdc)
HANDOFF_RULES := $(HANDOFF)/rules/checks/rule_report.tcl $(HANDOFF)/rules/common/kit.tcl $(HANDOFF)/rules/common/rules.tcl
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(PART).lef $(HANDOFF_PART_LIBS) $(HANDOFF)/$(TOP).lef \
	$(HANDOFF_TOP_LIBS) $(HANDOFF)/$(PART).v $(HANDOFF)/$(TOP).v $(HANDOFF)/$(PART).spef $(HANDOFF_TOP_SPEFS) \
	$(HANDOFF_PART_SDCS) $(HANDOFF_TOP_SDCS) $(HANDOFF_RULES)

# GDS
# The top's stream already holds the partition's cells.
$(HANDOFF)/$(TOP).gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_entry,$<,cp $< $@ (streamed by make final-$(TOP)))

# PARTITION ABSTRACT
# The partition's own script, run on the routed database: it takes the LEF
# from a database named place.odb, so a link of that name points to the
# final one.
$(HANDOFF)/$(PART).lef: $(PART_BUILD)/final.odb flow/$(PART)/abstract.tcl $(COMMON_TCL)
	@mkdir -p $(HANDOFF)/work/$(PART)_lef $(HANDOFF_LOGS)
	ln -sf $(abspath $<) $(HANDOFF)/work/$(PART)_lef/place.odb
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF)/work/$(PART)_lef VIEW=lef \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(PART)_lef.log flow/$(PART)/abstract.tcl
	mv $(HANDOFF)/work/$(PART)_lef/$(PART).lef $@
	$(call handoff_entry,$<,flow/$(PART)/abstract.tcl VIEW=lef on a link place.odb to the source)

$(HANDOFF_PART_LIBS): $(HANDOFF)/$(PART)_%.lib: $(PART_BUILD)/final.odb $(PART_BUILD)/final.spef flow/$(PART)/abstract.tcl $(COMMON_TCL)
	@mkdir -p $(HANDOFF)/work/$(PART)_$* $(HANDOFF_LOGS)
	ln -sf $(abspath $(PART_BUILD)/final.odb) $(HANDOFF)/work/$(PART)_$*/final.odb
	ln -sf $(abspath $(PART_BUILD)/final.spef) $(HANDOFF)/work/$(PART)_$*/final.spef
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF)/work/$(PART)_$* VIEW=lib CORNER=$* \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(PART)_$*_lib.log flow/$(PART)/abstract.tcl
	mv $(HANDOFF)/work/$(PART)_$*/$(PART)_$*.lib $@
	$(call handoff_entry,$< and $(PART_BUILD)/final.spef,flow/$(PART)/abstract.tcl VIEW=lib CORNER=$* (write_timing_model))

# TOP ABSTRACT
$(HANDOFF)/$(TOP).lef: $(TOP_BUILD)/final.odb flow/handoff/top_abstract.tcl $(COMMON_TCL) flow/$(TOP)/geometry.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF) VIEW=lef DATABASE=$< OUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(TOP)_lef.log flow/handoff/top_abstract.tcl
	$(call handoff_entry,$<,flow/handoff/top_abstract.tcl VIEW=lef)

$(HANDOFF_TOP_LIBS): $(HANDOFF)/$(TOP)_%.lib: $(TOP_BUILD)/final.odb $(HANDOFF)/$(PART)_%.lib flow/handoff/top_abstract.tcl \
	  flow/handoff/sde.model.sdc $(COMMON_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF) VIEW=lib CORNER=$* DATABASE=$< SPEF=$(call handoff_spef,$(TOP_BUILD),$*) \
	  PART_LIB=$(HANDOFF)/$(PART)_$*.lib OUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(TOP)_$*_lib.log flow/handoff/top_abstract.tcl
	$(call handoff_entry,$< with $(call handoff_spef,$(TOP_BUILD),$*) and $(PART)_$*.lib,flow/handoff/top_abstract.tcl VIEW=lib CORNER=$* (write_timing_model with flow/handoff/sde.model.sdc))

# NETLISTS
# Both levels as routed, scan chains and every repair included.
$(HANDOFF)/$(PART).v: $(PART_BUILD)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF) DATABASE=$< OUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(PART)_netlist.log flow/handoff/netlist.tcl
	$(call handoff_entry,$<,flow/handoff/netlist.tcl (write_verilog without fill and tap cells))

$(HANDOFF)/$(TOP).v: $(TOP_BUILD)/final.odb flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF) DATABASE=$< OUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(TOP)_netlist.log flow/handoff/netlist.tcl
	$(call handoff_entry,$<,flow/handoff/netlist.tcl (write_verilog without fill and tap cells))

# PARASITICS
# ASAP7 has one set of extraction rules: the top's flow writes it under each
# corner's name, the partition's once.
$(HANDOFF)/$(PART).spef: $(PART_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_entry,$<,cp $< $@ (extracted by make final-$(PART)))

$(HANDOFF_TOP_SPEFS): $(HANDOFF)/$(TOP)_%.spef: $(TOP_BUILD)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_entry,$<,cp $< $@ (extracted by make final-$(TOP)))

# CONSTRAINTS
# The flow's SDC with the port budgets' references written out, so that it
# needs no procedure of the sign-off tool.
$(HANDOFF_PART_SDCS): $(HANDOFF)/$(PART).%.sdc: flow/sdc/$(PART).%.sdc $(PART_BUILD)/final.odb $(PART_BUILD)/final.spef \
	  flow/handoff/sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF) SDC=$< OUT=$@ DATABASE=$(PART_BUILD)/final.odb \
	  SPEF_SS=$(call handoff_spef,$(PART_BUILD),SS) SPEF_FF=$(call handoff_spef,$(PART_BUILD),FF) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(PART)_$*_sdc.log flow/handoff/sdc.tcl
	$(call handoff_entry,$< on $(PART_BUILD)/final.odb,flow/handoff/sdc.tcl)

$(HANDOFF_TOP_SDCS): $(HANDOFF)/$(TOP).%.sdc: flow/sdc/$(TOP).%.sdc $(TOP_BUILD)/final.odb $(HANDOFF)/$(PART)_SS.lib \
	  $(HANDOFF)/$(PART)_FF.lib flow/handoff/sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TIMED) env BUILD=$(HANDOFF) SDC=$< OUT=$@ DATABASE=$(TOP_BUILD)/final.odb \
	  SPEF_SS=$(call handoff_spef,$(TOP_BUILD),SS) SPEF_FF=$(call handoff_spef,$(TOP_BUILD),FF) \
	  PART_LIB_SS=$(HANDOFF)/$(PART)_SS.lib PART_LIB_FF=$(HANDOFF)/$(PART)_FF.lib \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/$(TOP)_$*_sdc.log flow/handoff/sdc.tcl
	$(call handoff_entry,$< on $(TOP_BUILD)/final.odb,flow/handoff/sdc.tcl)

# RULE SCRIPTS
# The rule report with the two files it sources, in the same layout.
$(HANDOFF)/rules/checks/%.tcl: flow/checks/%.tcl
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_entry,$<,cp; run as env BUILD=DIR DATABASE=DB CLOCK_LAYERS=M6-M7 SDCS="$(TOP).func.sdc $(TOP).shift.sdc" BLOCK_LIBS=$(PART)_SS.lib BLOCK_MASTERS=$(PART) openroad -exit rules/checks/rule_report.tcl)

$(HANDOFF)/rules/common/%.tcl: flow/common/%.tcl
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_entry,$<,cp (sourced by rule_report.tcl))

# READ-BACK
# Each view is read once by the tool that consumes it. Every check keeps its
# report with its exit status, so that the manifest lists a failing view
# beside the passing ones; make handoff then fails on it.
HANDOFF_CHECKS := $(HANDOFF)/checks
handoff_check = { $(1); echo "exit status $$?"; } > $@.new 2>&1; mv $@.new $@; grep -a ': \(PASS\|FAIL\)$$\|: FAIL, \|exit status' $@ | tail -25

$(HANDOFF_CHECKS)/layout_$(TOP).txt: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds flow/handoff/check_layout.py
	@mkdir -p $(@D)
	$(call handoff_check,$(HANDOFF_TIMED) $(PYTHON_EXE) flow/handoff/check_layout.py --lef $< --gds $(HANDOFF)/$(TOP).gds \
	  --cell $(TOP) --layer-map $(HANDOFF_LAYER_MAP) --top --reserved)

$(HANDOFF_CHECKS)/layout_$(PART).txt: $(HANDOFF)/$(PART).lef $(HANDOFF)/$(TOP).gds flow/handoff/check_layout.py
	@mkdir -p $(@D)
	$(call handoff_check,$(HANDOFF_TIMED) $(PYTHON_EXE) flow/handoff/check_layout.py --lef $< --gds $(HANDOFF)/$(TOP).gds \
	  --cell $(PART) --layer-map $(HANDOFF_LAYER_MAP) --reserved --blocked 'M1 M2 M3 M4 M5 M6')

HANDOFF_LIBERTY_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty_$(PART)_$(corner).txt $(HANDOFF_CHECKS)/liberty_$(TOP)_$(corner).txt)

$(HANDOFF_CHECKS)/liberty_$(PART)_%.txt: $(HANDOFF)/$(PART)_%.lib $(HANDOFF)/$(PART).v $(HANDOFF)/$(TOP).v flow/handoff/check_liberty.tcl
	@mkdir -p $(@D)
	$(call handoff_check,env BUILD=$(HANDOFF) CELL=$(PART) CORNER=$* LIB=$< NETLIST=$(HANDOFF)/$(PART).v \
	  USER_NETLIST=$(HANDOFF)/$(TOP).v USER_TOP=$(TOP) $(HANDOFF_TIMED) $(HANDOFF_STA) flow/handoff/check_liberty.tcl)

$(HANDOFF_CHECKS)/liberty_$(TOP)_%.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP).v flow/handoff/check_liberty.tcl
	@mkdir -p $(@D)
	$(call handoff_check,env BUILD=$(HANDOFF) CELL=$(TOP) CORNER=$* LIB=$< NETLIST=$(HANDOFF)/$(TOP).v \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) flow/handoff/check_liberty.tcl)

HANDOFF_CLOCKS_$(PART) := clk_core
HANDOFF_CLOCKS_$(TOP) := clk_core clk_stream clk_reg

$(HANDOFF_CHECKS)/corners_%.txt: $(HANDOFF)/%_SS.lib $(HANDOFF)/%_TT.lib $(HANDOFF)/%_FF.lib flow/handoff/check_liberty_corners.py
	@mkdir -p $(@D)
	$(call handoff_check,python3 flow/handoff/check_liberty_corners.py --cell $* --clocks '$(HANDOFF_CLOCKS_$*)' \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$*_$(corner).lib))

$(HANDOFF_CHECKS)/spef_$(PART).txt: $(HANDOFF)/$(PART).spef $(HANDOFF)/$(PART).v flow/handoff/check_spef.tcl
	@mkdir -p $(@D)
	$(call handoff_check,env BUILD=$(HANDOFF) TOP=$(PART) NETLIST=$(HANDOFF)/$(PART).v BLOCK_LIBS= SPEF=$< \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) flow/handoff/check_spef.tcl)

$(HANDOFF_CHECKS)/spef_$(TOP)_%.txt: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(PART)_SS.lib flow/handoff/check_spef.tcl
	@mkdir -p $(@D)
	$(call handoff_check,env BUILD=$(HANDOFF) TOP=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v BLOCK_LIBS=$(HANDOFF)/$(PART)_SS.lib SPEF=$< \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) flow/handoff/check_spef.tcl)

$(HANDOFF_CHECKS)/sdc_$(PART).%.txt: $(HANDOFF)/$(PART).%.sdc $(HANDOFF)/$(PART).v flow/handoff/check_sdc.tcl
	@mkdir -p $(@D)
	$(call handoff_check,env BUILD=$(HANDOFF) TOP=$(PART) NETLIST=$(HANDOFF)/$(PART).v BLOCK_LIBS= SDC=$< \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) flow/handoff/check_sdc.tcl)

$(HANDOFF_CHECKS)/sdc_$(TOP).%.txt: $(HANDOFF)/$(TOP).%.sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(PART)_SS.lib flow/handoff/check_sdc.tcl
	@mkdir -p $(@D)
	$(call handoff_check,env BUILD=$(HANDOFF) TOP=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v BLOCK_LIBS=$(HANDOFF)/$(PART)_SS.lib SDC=$< \
	  $(HANDOFF_TIMED) $(HANDOFF_STA) flow/handoff/check_sdc.tcl)

HANDOFF_READBACK := $(HANDOFF_CHECKS)/layout_$(TOP).txt $(HANDOFF_CHECKS)/layout_$(PART).txt $(HANDOFF_LIBERTY_CHECKS) \
	$(HANDOFF_CHECKS)/corners_$(PART).txt $(HANDOFF_CHECKS)/corners_$(TOP).txt $(HANDOFF_CHECKS)/spef_$(PART).txt \
	$(HANDOFF_CHECKS)/spef_$(TOP)_SS.txt $(HANDOFF_CHECKS)/spef_$(TOP)_FF.txt \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc_$(PART).$(mode).txt $(HANDOFF_CHECKS)/sdc_$(TOP).$(mode).txt)

# MANIFEST
# A check passes only with its PASS line and a zero exit status. One that
# stopped without a verdict is listed as failing.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	{ echo "Hand-off of $(TOP) with $(PART), written $$(date -u +%Y-%m-%dT%H:%MZ) by make handoff"; echo; \
	  for path in $(HANDOFF_VIEWS); do cat $(HANDOFF)/manifest/$$(basename $$path) || exit 1; \
	    echo "  sha256: $$(sha256sum $$path | cut -d' ' -f1)"; done; \
	  echo; echo "Read back"; \
	  for report in $(HANDOFF_READBACK); do \
	    if grep -aq ': PASS$$' $$report && grep -aq '^exit status 0$$' $$report; then grep -a ': PASS$$' $$report; \
	    else grep -a ': FAIL$$' $$report || echo "$$(basename $$report .txt): FAIL, no verdict"; \
	      echo "  last lines of checks/$$(basename $$report):"; grep -a '^handoff_' $$report | grep -av ': FAIL$$' | tail -5 | sed 's/^/  /'; fi; \
	  done | sed 's/^/  /'; } > $@.new
	mv $@.new $@

.PHONY: handoff handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF_READBACK)
handoff: $(HANDOFF)/MANIFEST.txt
	@if grep -q ': FAIL' $<; then grep ': FAIL' $<; echo "handoff: FAIL, read-back checks fail, see $<"; exit 1; fi
	@echo "handoff: PASS, every view read back"

# PLANTED VIEWS
# Each read-back check must fail on a bad view made from a good one, and on
# a missing one, for the reason planted.
HANDOFF_PLANTED := $(HANDOFF)/planted
PLANT := python3 tests/cases/handoff/plant_views.py
expect_failure = $(1) > $(HANDOFF_PLANTED)/$(2).txt 2>&1; test $$? -eq 1 || { echo "$(2): the check did not fail"; exit 1; }; \
	grep -a '$(3)' $(HANDOFF_PLANTED)/$(2).txt | head -1 || { echo "$(2): failed for another reason"; cat $(HANDOFF_PLANTED)/$(2).txt | tail -5; exit 1; }

.PHONY: handoff-planted
handoff-planted: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(PART).lef $(HANDOFF)/$(TOP)_SS.lib \
	  $(HANDOFF)/$(TOP)_TT.lib $(HANDOFF)/$(PART).spef $(HANDOFF)/$(PART).v $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).func.sdc \
	  $(HANDOFF)/$(PART).func.sdc $(HANDOFF)/$(PART)_SS.lib
	@mkdir -p $(HANDOFF_PLANTED)
	for kind in lef-size lef-edge lef-track lef-notch lef-open; do $(PLANT) $$kind $(HANDOFF)/$(TOP).lef $(HANDOFF_PLANTED)/$$kind.lef || exit 1; done
	$(PLANT) lib-pin $(HANDOFF)/$(TOP)_SS.lib $(HANDOFF_PLANTED)/$(TOP)_SS.lib
	$(PLANT) lib-corner $(HANDOFF)/$(TOP)_SS.lib $(HANDOFF_PLANTED)/$(TOP)_FF.lib
	$(PLANT) spef-net $(HANDOFF)/$(PART).spef $(HANDOFF_PLANTED)/$(PART).spef
	$(PLANT) sdc-port $(HANDOFF)/$(TOP).func.sdc $(HANDOFF_PLANTED)/$(TOP).func.sdc
	$(PLANT) sdc-source $(HANDOFF)/$(PART).func.sdc $(HANDOFF_PLANTED)/$(PART).func.sdc
	$(call expect_failure,$(PYTHON_EXE) flow/handoff/check_layout.py --lef $(HANDOFF_PLANTED)/lef-size.lef \
	  --gds $(HANDOFF)/$(TOP).gds --cell $(TOP) --layer-map $(HANDOFF_LAYER_MAP) --top --reserved,lef-size,GDS outline .* against LEF SIZE)
	$(call expect_failure,$(PYTHON_EXE) flow/handoff/check_layout.py --lef $(HANDOFF_PLANTED)/lef-edge.lef \
	  --gds $(HANDOFF)/$(TOP).gds --cell $(TOP) --layer-map $(HANDOFF_LAYER_MAP) --top --reserved,lef-edge,pin clk_reg .* is not on the south or west edge)
	$(call expect_failure,$(PYTHON_EXE) flow/handoff/check_layout.py --lef $(HANDOFF_PLANTED)/lef-track.lef \
	  --gds $(HANDOFF)/$(TOP).gds --cell $(TOP) --layer-map $(HANDOFF_LAYER_MAP) --top --reserved,lef-track,M6 shapes lie on reserved tracks)
	$(call expect_failure,$(PYTHON_EXE) flow/handoff/check_layout.py --lef $(HANDOFF_PLANTED)/lef-notch.lef \
	  --gds $(HANDOFF)/$(TOP).gds --cell $(TOP) --layer-map $(HANDOFF_LAYER_MAP) --top --reserved,lef-notch,obstruction M7 .* reaches into the notch)
	$(call expect_failure,$(PYTHON_EXE) flow/handoff/check_layout.py --lef $(HANDOFF_PLANTED)/lef-open.lef \
	  --gds $(HANDOFF)/$(TOP).gds --cell $(TOP) --layer-map $(HANDOFF_LAYER_MAP) --top --reserved,lef-open,M3 areas are open)
	$(call expect_failure,$(PYTHON_EXE) flow/handoff/check_layout.py --lef $(HANDOFF)/$(PART).lef \
	  --gds $(HANDOFF_PLANTED)/absent.gds --cell $(PART) --layer-map $(HANDOFF_LAYER_MAP),layout-missing,cannot check: .*absent.gds is missing)
	$(call expect_failure,env BUILD=$(HANDOFF) CELL=$(TOP) CORNER=SS LIB=$(HANDOFF_PLANTED)/$(TOP)_SS.lib \
	  NETLIST=$(HANDOFF)/$(TOP).v $(HANDOFF_STA) flow/handoff/check_liberty.tcl,lib-pin,port done not found)
	$(call expect_failure,env BUILD=$(HANDOFF) CELL=$(TOP) CORNER=SS LIB=$(HANDOFF_PLANTED)/absent.lib \
	  NETLIST=$(HANDOFF)/$(TOP).v $(HANDOFF_STA) flow/handoff/check_liberty.tcl,lib-missing,cannot check: .*absent.lib is missing)
	$(call expect_failure,python3 flow/handoff/check_liberty_corners.py --cell $(TOP) --clocks clk_core \
	  SS=$(HANDOFF)/$(TOP)_SS.lib TT=$(HANDOFF)/$(TOP)_TT.lib FF=$(HANDOFF_PLANTED)/$(TOP)_FF.lib,lib-corner,FF clock to output .* is not below TT)
	$(call expect_failure,env BUILD=$(HANDOFF) TOP=$(PART) NETLIST=$(HANDOFF)/$(PART).v BLOCK_LIBS= \
	  SPEF=$(HANDOFF_PLANTED)/$(PART).spef $(HANDOFF_STA) flow/handoff/check_spef.tcl,spef-net,unannotated driver .* loads)
	$(call expect_failure,env BUILD=$(HANDOFF) TOP=$(PART) NETLIST=$(HANDOFF)/$(PART).v BLOCK_LIBS= \
	  SPEF=$(HANDOFF_PLANTED)/absent.spef $(HANDOFF_STA) flow/handoff/check_spef.tcl,spef-missing,cannot check: .*absent.spef is missing)
	$(call expect_failure,env BUILD=$(HANDOFF) TOP=$(TOP) NETLIST=$(HANDOFF)/$(TOP).v BLOCK_LIBS=$(HANDOFF)/$(PART)_SS.lib \
	  SDC=$(HANDOFF_PLANTED)/$(TOP).func.sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl,sdc-port,port .no_such_port. not found)
	$(call expect_failure,env BUILD=$(HANDOFF) TOP=$(PART) NETLIST=$(HANDOFF)/$(PART).v BLOCK_LIBS= \
	  SDC=$(HANDOFF_PLANTED)/$(PART).func.sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl,sdc-source,the SDC calls source)
	$(call expect_failure,env BUILD=$(HANDOFF) TOP=$(PART) NETLIST=$(HANDOFF)/$(PART).v BLOCK_LIBS= \
	  SDC=$(HANDOFF_PLANTED)/absent.sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl,sdc-missing,cannot check: .*absent.sdc is missing)
	@echo "handoff-planted: PASS, every check failed on its planted view"
