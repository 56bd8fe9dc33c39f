PARTITION_DIR := build/partition
THREADS ?= 8
PARTITION_OUTLINE ?=
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

.DELETE_ON_ERROR:

# SOURCES
PARTITION_JSON := designs/fgmx_partition.json
ifneq ($(wildcard $(PARTITION_JSON)),)
PARTITION_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARTITION_JSON))
else
PARTITION_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
endif
PARTITION_SDC := constraints/fgmx_partition_func.sdc constraints/fgmx_partition_shift.sdc

# LIBERTY COPIES
# Yosys and ABC read Liberty uncompressed, so the compressed kit files are unpacked once into the build folder.
PARTITION_LIB_NAMES := $(foreach vt,LVT SLVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120)
PARTITION_LIBS := $(foreach name,$(PARTITION_LIB_NAMES),$(PARTITION_DIR)/lib/$(name).lib)
KIT_LIBS := $(foreach name,$(PARTITION_LIB_NAMES),$(KIT_LIB_DIR)/$(name).lib.gz) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/fakeram7_256x34.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_CORNER_LIBS := $(foreach corner,TT FF,$(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
KIT_SCRIPTS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/openRoad/tapcell.tcl \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/liberty_suppressions.tcl $(FLOW_HOME)/scripts/abc_area.script

$(PARTITION_DIR)/lib/%.lib: | $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@

# SRAM VIEWS FOR SIGN-OFF
# The sign-off command adds the specification's SRAM power (macro_mw) to the power that an SRAM's view gives, and the
# kit's fakeram views carry placeholder power of their own. The partition's sign-off configuration therefore reads a
# copy of each view without its power groups, so that macro_mw alone counts. The flow reads the kit's views.
SRAM_VIEW_DIR := build/sram_views
SRAM_VIEWS := $(SRAM_VIEW_DIR)/fakeram7_256x34.lib $(SRAM_VIEW_DIR)/fakeram_256x64.lib

$(SRAM_VIEW_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/sram_liberty_without_power.py
	@mkdir -p $(@D)
	python3 scripts/sram_liberty_without_power.py $< $@

# CONTENT STAMPS
# A stage depends on its stamp, which holds the settings and the sha256 of every input and is rewritten only when one of them changes, so new file dates alone redo nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

PARTITION_ENV := LEVEL=partition BUILD_DIR=$(PARTITION_DIR) LIB_DIR=$(PARTITION_DIR)/lib THREADS=$(THREADS) OUTLINE="$(PARTITION_OUTLINE)"
OPENROAD_RUN = /usr/bin/time -f '$* %e s' -o $(PARTITION_DIR)/$*.time openroad -no_init -exit -log $(PARTITION_DIR)/$*.log
OPENROAD_VIEWS := flow/views.tcl flow/platform.tcl flow/partition/config.tcl $(KIT_LIBS)
CORNER_VIEWS := flow/corners.tcl flow/platform.tcl flow/partition/config.tcl flow/partition/stage_report.tcl flow/report.tcl $(KIT_LIBS) $(KIT_CORNER_LIBS)
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

# SYNTHESIS
$(PARTITION_DIR)/synth.stamp: FORCE
	$(call content_stamp,flow/synth.tcl flow/platform.tcl flow/partition/config.tcl $(PARTITION_RTL) $(KIT_LIBS) $(KIT_SCRIPTS),$(TOOL_VERSIONS))

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.stamp | $(PARTITION_LIBS)
	$(PARTITION_ENV) RTL_FILES="$(PARTITION_RTL)" /usr/bin/time -f 'synth %e s' -o $(PARTITION_DIR)/synth.time \
	  yosys -q -l $(PARTITION_DIR)/synth.log -c flow/synth.tcl
	@grep -E "cells$$|Chip area" $(PARTITION_DIR)/synth_stat.txt
	@cat $(PARTITION_DIR)/synth.time

# FLOORPLAN
$(PARTITION_DIR)/floorplan.stamp: $(PARTITION_DIR)/synth.v FORCE
	$(call content_stamp,$< flow/floorplan.tcl flow/partition/floorplan.tcl flow/partition/pins.tcl $(PARTITION_SDC) $(OPENROAD_VIEWS) $(KIT_LEFS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS) outline $(PARTITION_OUTLINE))

# POWER GRID
$(PARTITION_DIR)/pdn.stamp: $(PARTITION_DIR)/floorplan.odb FORCE
	$(call content_stamp,$< flow/pdn.tcl flow/partition/pdn.tcl $(OPENROAD_VIEWS),$(TOOL_VERSIONS) threads $(THREADS))

# GLOBAL PLACEMENT
$(PARTITION_DIR)/global_place.stamp: $(PARTITION_DIR)/pdn.odb FORCE
	$(call content_stamp,$< flow/global_place.tcl flow/partition/global_place.tcl flow/padding.tcl flow/partition/pins.tcl $(PARTITION_SDC) $(OPENROAD_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# PLACEMENT
$(PARTITION_DIR)/place.stamp: $(PARTITION_DIR)/global_place.odb FORCE
	$(call content_stamp,$< flow/place.tcl flow/padding.tcl flow/report.tcl $(PARTITION_SDC) $(OPENROAD_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# SCAN
$(PARTITION_DIR)/scan.stamp: $(PARTITION_DIR)/place.odb FORCE
	$(call content_stamp,$< flow/scan.tcl flow/partition/scan.tcl flow/padding.tcl $(PARTITION_SDC) $(CORNER_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# CLOCK TREE
$(PARTITION_DIR)/cts.stamp: $(PARTITION_DIR)/scan.odb FORCE
	$(call content_stamp,$< flow/cts.tcl flow/partition/cts.tcl flow/padding.tcl $(PARTITION_SDC) $(CORNER_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# GLOBAL ROUTE
$(PARTITION_DIR)/global_route.stamp: $(PARTITION_DIR)/cts.odb FORCE
	$(call content_stamp,$< flow/global_route.tcl flow/clock_trunk_rule.tcl flow/gated_branches.tcl flow/padding.tcl $(PARTITION_SDC) $(CORNER_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# The first session routes the tree's database and moves late clock gates to earlier branches; the second routes
# that database again and repairs it.
$(PARTITION_DIR)/global_route.odb: $(PARTITION_DIR)/%.odb: $(PARTITION_DIR)/%.stamp | $(PARTITION_LIBS)
	$(PARTITION_ENV) GR_STEP=gates openroad -no_init -exit -log $(PARTITION_DIR)/global_route_gates.log flow/global_route.tcl
	$(PARTITION_ENV) $(OPENROAD_RUN) flow/global_route.tcl
	@cat $(PARTITION_DIR)/global_route.time

# DETAILED ROUTE
$(PARTITION_DIR)/route.stamp: $(PARTITION_DIR)/global_route.odb FORCE
	$(call content_stamp,$< flow/route.tcl flow/pin_tracks.tcl flow/padding.tcl $(PARTITION_SDC) $(CORNER_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# ECO
# Two rounds of timing repair on the routed database, with extracted parasitics, for the last misses that sign-off
# finds. The second round repairs what routing and extraction of the first round's changes left (P20: setup -1.1 ps
# at SS from a register that the first round delayed to bring it nearer the mean clock arrival), and passes the
# database on unchanged when nothing fails. The final database comes from the second; PARTITION_FINAL_SOURCE names
# another stage (route or eco) instead.
PARTITION_FINAL_SOURCE ?= eco2
PARTITION_ECO_INPUT_eco := route
PARTITION_ECO_INPUT_eco2 := eco
PARTITION_ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/padding.tcl $(PARTITION_SDC) $(CORNER_VIEWS) $(KIT_SCRIPTS)
$(PARTITION_DIR)/eco.stamp: $(PARTITION_DIR)/route.odb FORCE
	$(call content_stamp,$< $(PARTITION_ECO_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

$(PARTITION_DIR)/eco2.stamp: $(PARTITION_DIR)/eco.odb FORCE
	$(call content_stamp,$< $(PARTITION_ECO_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# Extraction rewrites the wires it reads, so the input database is extracted in a session of its own first.
$(PARTITION_DIR)/eco.odb $(PARTITION_DIR)/eco2.odb: $(PARTITION_DIR)/%.odb: $(PARTITION_DIR)/%.stamp | $(PARTITION_LIBS)
	$(PARTITION_ENV) ECO_INPUT=$(PARTITION_ECO_INPUT_$*) ECO_OUTPUT=$* ECO_STEP=extract openroad -no_init -exit -log $(PARTITION_DIR)/$*_extract.log flow/eco.tcl
	$(PARTITION_ENV) ECO_INPUT=$(PARTITION_ECO_INPUT_$*) ECO_OUTPUT=$* $(OPENROAD_RUN) flow/eco.tcl
	@cat $(PARTITION_DIR)/$*.time

# FINAL DATABASE
$(PARTITION_DIR)/final.stamp: $(PARTITION_DIR)/$(PARTITION_FINAL_SOURCE).odb FORCE
	$(call content_stamp,$< flow/finish.tcl $(PARTITION_SDC) $(CORNER_VIEWS),$(TOOL_VERSIONS) threads $(THREADS) from $(PARTITION_FINAL_SOURCE))

$(PARTITION_DIR)/final.odb: $(PARTITION_DIR)/final.stamp | $(PARTITION_LIBS)
	$(PARTITION_ENV) FINAL_SOURCE=$(PARTITION_FINAL_SOURCE) /usr/bin/time -f 'finish %e s' -o $(PARTITION_DIR)/finish.time openroad -no_init -exit -log $(PARTITION_DIR)/finish.log flow/finish.tcl
	@cat $(PARTITION_DIR)/finish.time

# GDS
# KLayout streams the final DEF through the platform's technology file, whose LEF paths count from the DEF's folder. The fakeram macros have no layout in the kit and stay empty cells.
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(PARTITION_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(KIT_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(KIT_LEFS) --reference-dir $(PARTITION_DIR)

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/final.odb $(PARTITION_DIR)/klayout.lyt $(KIT_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f 'gds %e s' -o $(PARTITION_DIR)/gds.time klayout -zz -rd design_name=fgmx_partition \
	  -rd in_def=$(PARTITION_DIR)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(PARTITION_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PARTITION_DIR)/gds.log 2>&1
	@cat $(PARTITION_DIR)/gds.time

# SCAN SHIFT SIMULATION
# The clock tree stage stitches the chains again in leaf order, so its netlist is the one simulated. It must pass and a copy with two chain links swapped must fail.
$(PARTITION_DIR)/scan_sim/scan_shift.log: $(PARTITION_DIR)/cts.odb scripts/scan_shift_sim.sh tests/scan_shift_tb.sv tests/cases/scan_swap.tcl
	SCAN_DIR=$(PARTITION_DIR) SCAN_STAGE=cts scripts/scan_shift_sim.sh
	SCAN_DIR=$(PARTITION_DIR) SCAN_STAGE=cts SCAN_DAMAGE=tests/cases/scan_swap.tcl scripts/scan_shift_sim.sh || true
	grep -q "^SCAN FAIL" $(PARTITION_DIR)/scan_sim_damaged/scan_shift.log

# OPENROAD STAGES
$(PARTITION_DIR)/%.odb: $(PARTITION_DIR)/%.stamp | $(PARTITION_LIBS)
	$(PARTITION_ENV) $(OPENROAD_RUN) flow/$*.tcl
	@cat $(PARTITION_DIR)/$*.time

# PICTURE
$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/place.odb
	IMAGE_ODB=$< IMAGE_PNG=$(abspath $@) xvfb-run -a -s "-screen 0 1600x1200x24" openroad -gui flow/image.tcl > $(PARTITION_DIR)/image.log 2>&1

$(PARTITION_DIR)/final.png: $(PARTITION_DIR)/final.odb
	IMAGE_ODB=$< IMAGE_PNG=$(abspath $@) xvfb-run -a -s "-screen 0 1600x1200x24" openroad -gui flow/image.tcl > $(PARTITION_DIR)/final_image.log 2>&1

.PHONY: FORCE
FORCE:
