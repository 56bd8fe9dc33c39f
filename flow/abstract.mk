ABSTRACT_DIR := build/top/abstract
PARTITION_ABSTRACT_DB ?= $(PARTITION_DIR)/final.odb

# ABSTRACT OF THE PARTITION
# One OpenROAD session for the LEF, and two for each corner's timing view: the first measures the input checks, the
# second writes the view with them. A routed database brings its extracted parasitics, the SPEF of the same name beside it.
ABSTRACT_CORNERS := SS TT FF
ABSTRACT_VIEWS := $(ABSTRACT_DIR)/fgmx_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/fgmx_partition_$(corner).lib)
ABSTRACT_ENV := PARTITION_DB=$(PARTITION_ABSTRACT_DB) ABSTRACT_DIR=$(ABSTRACT_DIR) LIB_DIR=$(PARTITION_DIR)/lib THREADS=$(THREADS)

$(ABSTRACT_DIR)/abstract.stamp: $(PARTITION_ABSTRACT_DB) FORCE
	$(call content_stamp,$< $(wildcard $(basename $(PARTITION_ABSTRACT_DB)).spef) flow/abstract.tcl flow/platform.tcl flow/partition/config.tcl $(PARTITION_SDC) /opt/signoff/sdc.tcl $(KIT_LIBS) $(KIT_CORNER_LIBS) $(KIT_SCRIPTS),$(TOOL_VERSIONS) threads $(THREADS))

$(ABSTRACT_DIR)/fgmx_partition.lef: $(ABSTRACT_DIR)/abstract.stamp | $(PARTITION_LIBS)
	$(ABSTRACT_ENV) VIEW=lef openroad -no_init -exit -log $(ABSTRACT_DIR)/lef.log flow/abstract.tcl

$(ABSTRACT_DIR)/fgmx_partition_%.lib: $(ABSTRACT_DIR)/abstract.stamp | $(PARTITION_LIBS)
	$(ABSTRACT_ENV) VIEW=$* ABSTRACT_STEP=checks openroad -no_init -exit -log $(ABSTRACT_DIR)/$*_checks.log flow/abstract.tcl
	$(ABSTRACT_ENV) VIEW=$* openroad -no_init -exit -log $(ABSTRACT_DIR)/$*.log flow/abstract.tcl
