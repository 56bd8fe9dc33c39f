CI_DIR := build/ci
FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-flow ci-early ci-floorplan

ci: ci-function ci-flow ci-early ci-floorplan reset-xcheck

# FUNCTION
ci-function:
	signoff run signoff/fgmx_partition.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/partition_function
	signoff run signoff/fgmx_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/top_function

# FLOW
# Placement of the partition fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(PARTITION_DIR)/place.odb $(TOP_DIR)/synth.v

# CONSTRAINTS BEFORE ROUTING
ci-early: ci-flow
	signoff run signoff/fgmx_partition.toml --early $(PARTITION_DIR)/place.odb -j $(SIGNOFF_JOBS) --out $(CI_DIR)/partition_early
	signoff run signoff/fgmx_top.toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_JOBS) --out $(CI_DIR)/top_early

# FLOORPLAN AND SCAN TARGETS
# The check passes on the placed partition and must fail on a copy with a broken floorplan.
ci-floorplan: ci-flow
	openroad -no_init -exit -log $(CI_DIR)/floorplan_check.log scripts/check_floorplan.tcl
	CHECK_DAMAGE=tests/cases/bad_floorplan.tcl openroad -no_init -exit -log $(CI_DIR)/floorplan_check_bad.log scripts/check_floorplan.tcl || true
	grep -q "FAIL receive calendar .* is not unmirrored in the south-east corner" $(CI_DIR)/floorplan_check_bad.log
	grep -q "FLOORPLAN CHECK FAIL" $(CI_DIR)/floorplan_check_bad.log
