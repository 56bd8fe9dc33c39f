SIGNOFF_PARTITION_DIR := build/signoff_partition
SIGNOFF_TOP_DIR := build/signoff_top

.PHONY: signoff signoff-partition signoff-top signoff-scripts

SIGNOFF_PARTITION_JOBS ?= 12
SIGNOFF_TOP_JOBS ?= 12

# SIGN-OFF FROM A CLEAN CHECKOUT
# The partition is built to GDS first, its abstract from the routed database, then the top on that abstract, each at
# its pinned thread count (THREADS, 8, and the top's TOP_THREADS, 12, unless given). The partition's sign-off run
# comes next and the top's after it: the top's power, IR and levels checks read the partition run's report, which
# that run removes when it starts and writes when it ends. Side by side, the release run of d8141c1 found no report there, and those three checks of
# the top stopped with an error. The project's scripts follow, since they read the parasitics that the runs
# extract. Each step goes on past a failure, so that one pass lists every miss, and the target still fails if any
# of them did.
signoff:
	$(MAKE) final-partition
	$(MAKE) abstract-top PARTITION_ABSTRACT_DB=$(PARTITION_DIR)/final.odb
	$(MAKE) final-top PARTITION_ABSTRACT_DB=$(PARTITION_DIR)/final.odb
	$(MAKE) signoff-partition; partition=$$?; $(MAKE) signoff-top; top=$$?; \
	  $(MAKE) -k signoff-scripts && test $$partition -eq 0 && test $$top -eq 0

signoff-partition: $(SRAM_VIEWS)
	signoff run signoff/fgmx_partition.toml -j $(SIGNOFF_PARTITION_JOBS) --out $(SIGNOFF_PARTITION_DIR)

signoff-top:
	signoff run signoff/fgmx_top.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_TOP_DIR)

# PROJECT SCRIPTS
# They read the final databases, and the netlists and parasitics that the sign-off runs extracted from them.
signoff-scripts: CHECK_PARTITION_SPEF = $(SIGNOFF_PARTITION_DIR)/parasitics/%.spef
signoff-scripts: CHECK_TOP_SPEF = $(SIGNOFF_TOP_DIR)/parasitics/%.spef
signoff-scripts: checks scan-sim-partition scan-sim-top
