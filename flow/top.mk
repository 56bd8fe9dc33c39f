THREADS ?= 4
TOP_DIR := build/top

# SOURCES
TOP_JSON := designs/fgmx_top.json
ifneq ($(wildcard $(TOP_JSON)),)
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
else
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
endif
TOP_SDC := constraints/fgmx_top_func.sdc constraints/fgmx_top_shift.sdc

# TOP STAGES
TOP_ENV := LEVEL=top BUILD_DIR=$(TOP_DIR) LIB_DIR=$(PARTITION_DIR)/lib THREADS=$(THREADS)
TOP_OPENROAD_RUN = /usr/bin/time -f '$* %e s' -o $(TOP_DIR)/$*.time openroad -no_init -exit -log $(TOP_DIR)/$*.log
TOP_VIEWS := flow/views.tcl flow/platform.tcl flow/top/config.tcl $(ABSTRACT_VIEWS) $(KIT_LIBS)

# SYNTHESIS
$(TOP_DIR)/synth.stamp: FORCE
	$(call content_stamp,flow/top/synth.tcl flow/platform.tcl flow/top/config.tcl $(TOP_RTL) $(KIT_LIBS) $(KIT_SCRIPTS),$(TOOL_VERSIONS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp | $(PARTITION_LIBS)
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" /usr/bin/time -f 'synth %e s' -o $(TOP_DIR)/synth.time \
	  yosys -q -l $(TOP_DIR)/synth.log -c flow/top/synth.tcl
	@cat $(TOP_DIR)/synth.time

# FLOORPLAN
$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(ABSTRACT_VIEWS) FORCE
	$(call content_stamp,$< flow/floorplan.tcl flow/top/floorplan.tcl flow/top/pins.tcl $(TOP_SDC) $(TOP_VIEWS) $(KIT_LEFS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# POWER GRID AND BUMP SOURCES
$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call content_stamp,$< flow/pdn.tcl flow/top/pdn.tcl $(TOP_VIEWS),$(TOOL_VERSIONS) threads $(THREADS))

$(TOP_DIR)/bump_sources.txt: $(TOP_DIR)/pdn.odb flow/top/bump_sources.tcl
	$(TOP_ENV) openroad -no_init -exit -log $(TOP_DIR)/bump_sources.log flow/top/bump_sources.tcl

# GLOBAL PLACEMENT
$(TOP_DIR)/global_place.stamp: $(TOP_DIR)/pdn.odb FORCE
	$(call content_stamp,$< flow/top/global_place.tcl flow/global_place.tcl flow/padding.tcl flow/top/pins.tcl $(TOP_SDC) $(TOP_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/global_place.stamp | $(PARTITION_LIBS)
	$(TOP_ENV) /usr/bin/time -f 'global_place %e s' -o $(TOP_DIR)/global_place.time \
	  openroad -no_init -exit -log $(TOP_DIR)/global_place.log flow/top/global_place.tcl
	@cat $(TOP_DIR)/global_place.time

# PLACEMENT
$(TOP_DIR)/place.stamp: $(TOP_DIR)/global_place.odb FORCE
	$(call content_stamp,$< flow/place.tcl flow/padding.tcl flow/report.tcl $(TOP_SDC) $(TOP_VIEWS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

# OPENROAD STAGES
$(TOP_DIR)/%.odb: $(TOP_DIR)/%.stamp | $(PARTITION_LIBS)
	$(TOP_ENV) $(TOP_OPENROAD_RUN) flow/$*.tcl
	@cat $(TOP_DIR)/$*.time

# PICTURE
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb
	IMAGE_ODB=$< IMAGE_PNG=$(abspath $@) xvfb-run -a -s "-screen 0 1600x1200x24" openroad -gui flow/top/image.tcl > $(TOP_DIR)/image.log 2>&1

.PHONY: abstract-top synth-top floorplan-top pdn-top place-top image-top

abstract-top: $(ABSTRACT_VIEWS)

synth-top: $(TOP_DIR)/synth.v

floorplan-top: $(TOP_DIR)/floorplan.odb

pdn-top: $(TOP_DIR)/pdn.odb $(TOP_DIR)/bump_sources.txt

place-top: $(TOP_DIR)/place.odb

image-top: $(TOP_DIR)/place.png
