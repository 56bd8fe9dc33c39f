XCHECK_DIR := build/xcheck
CHECKS_DIR := build/checks

.PHONY: reset-xcheck checks rule-audit rule-audit-partition rule-audit-top utilization utilization-partition \
  utilization-top channels slvt-share slvt-share-partition slvt-share-top clock-report clock-report-partition \
  clock-report-top flat-timing flat-timing-placed

# RESET UNKNOWN CHECK
# The check passes on the RTL and must fail on a copy whose west-edge line calendar counter has no reset.
reset-xcheck:
	scripts/reset_xcheck.sh
	! scripts/reset_xcheck.sh --damaged
	grep -q "^XCHECK FAIL .* line_tx_start = x" $(XCHECK_DIR)/damaged/reset_xcheck.log

# DATABASES
# Every check reads the final database of its level unless told otherwise, for example
# make rule-audit-partition CHECK_PARTITION_ODB=build/partition/cts.odb CHECK_STAGE=placed
# Without a SPEF the clock report estimates parasitics from placement; a % in a SPEF name stands for the corner.
CHECK_PARTITION_ODB ?= $(PARTITION_DIR)/final.odb
CHECK_TOP_ODB ?= $(TOP_DIR)/final.odb
CHECK_STAGE ?= routed
CHECK_LIB_DIR ?= $(PARTITION_DIR)/lib
CHECK_ABSTRACT_DIR ?= $(ABSTRACT_DIR)
CHECK_PARTITION_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

checks: rule-audit utilization channels slvt-share clock-report flat-timing

# YIELD RULE AUDIT
# Each level must pass, and a copy with one padding, one reserved-track and one clock-layer violation must fail with each.
rule-audit: rule-audit-partition rule-audit-top

rule-audit-partition:
	@mkdir -p $(CHECKS_DIR)
	AUDIT_LEVEL=partition AUDIT_ODB=$(CHECK_PARTITION_ODB) AUDIT_STAGE=$(CHECK_STAGE) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/rule_audit_partition.log scripts/rule_audit.tcl
	! AUDIT_LEVEL=partition AUDIT_ODB=$(CHECK_PARTITION_ODB) AUDIT_STAGE=$(CHECK_STAGE) AUDIT_DAMAGE=tests/cases/rule_breaks.tcl \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/rule_audit_partition_bad.log scripts/rule_audit.tcl
	grep -q "^VIOLATION padding" $(CHECKS_DIR)/rule_audit_partition_bad.log
	grep -q "^VIOLATION reserved_tracks: rule_audit_intruder" $(CHECKS_DIR)/rule_audit_partition_bad.log
	grep -q "^VIOLATION clock_layers: core_clk segment on M3" $(CHECKS_DIR)/rule_audit_partition_bad.log

rule-audit-top:
	@mkdir -p $(CHECKS_DIR)
	AUDIT_LEVEL=top AUDIT_ODB=$(CHECK_TOP_ODB) AUDIT_STAGE=$(CHECK_STAGE) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/rule_audit_top.log scripts/rule_audit.tcl
	! AUDIT_LEVEL=top AUDIT_ODB=$(CHECK_TOP_ODB) AUDIT_STAGE=$(CHECK_STAGE) AUDIT_DAMAGE=tests/cases/rule_breaks.tcl \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/rule_audit_top_bad.log scripts/rule_audit.tcl
	grep -q "^VIOLATION padding" $(CHECKS_DIR)/rule_audit_top_bad.log
	grep -q "^VIOLATION reserved_tracks: rule_audit_intruder" $(CHECKS_DIR)/rule_audit_top_bad.log
	grep -q "^VIOLATION clock_layers: core_clk segment on M3" $(CHECKS_DIR)/rule_audit_top_bad.log

# UTILIZATION
# The partition must reach the specification's 56% and a copy without its scan registers must fall short. The top has no target.
utilization: utilization-partition utilization-top

utilization-partition:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=partition CHECK_ODB=$(CHECK_PARTITION_ODB) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/utilization_partition.log scripts/utilization.tcl
	! CHECK_LEVEL=partition CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_DAMAGE=tests/cases/utilization_sparse.tcl \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/utilization_partition_bad.log scripts/utilization.tcl
	grep -q "^UTILIZATION FAIL: .* is under the target" $(CHECKS_DIR)/utilization_partition_bad.log

utilization-top:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=top CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) -log $(CHECKS_DIR)/utilization_top.log scripts/utilization.tcl

# CHANNELS
# The top must pass, and a copy with a widened channel and a cell in another must fail with both.
channels:
	@mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) -log $(CHECKS_DIR)/channels.log scripts/channels.tcl
	! CHECK_ODB=$(CHECK_TOP_ODB) CHECK_DAMAGE=tests/cases/channel_wide.tcl \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/channels_bad.log scripts/channels.tcl
	grep -q "^FAIL channel u_partition_1 to u_partition_2 is .* wider than 10.0 um" $(CHECKS_DIR)/channels_bad.log
	grep -q "^cell channel_intruder .* in channel u_partition_5 to u_partition_6" $(CHECKS_DIR)/channels_bad.log

# SLVT SHARE
# Both levels must stay within 25% of SLVT cells, and a partition with every third cell swapped to SLVT must fail.
slvt-share: slvt-share-partition slvt-share-top

slvt-share-partition:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=partition CHECK_ODB=$(CHECK_PARTITION_ODB) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/slvt_share_partition.log scripts/slvt_share.tcl
	! CHECK_LEVEL=partition CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_DAMAGE=tests/cases/slvt_heavy.tcl \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/slvt_share_partition_bad.log scripts/slvt_share.tcl
	grep -q "^SLVT SHARE FAIL: .* is over the limit" $(CHECKS_DIR)/slvt_share_partition_bad.log

slvt-share-top:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=top CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) -log $(CHECKS_DIR)/slvt_share_top.log scripts/slvt_share.tcl

# CLOCK INSERTION AND SKEW
# One session for each corner and mode. Every register must have an arrival, and a partition with three clock pins
# taken off the tree must fail.
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift

clock-report: clock-report-partition clock-report-top

clock-report-partition: | $(PARTITION_LIBS)
	@mkdir -p $(CHECKS_DIR)
	set -e; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CHECK_LEVEL=partition CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_SPEF=$(subst %,$$corner,$(CHECK_PARTITION_SPEF)) CHECK_LIB_DIR=$(CHECK_LIB_DIR) \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/clock_report_partition_$${corner}_$$mode.log scripts/clock_report.tcl; done; done
	! CHECK_LEVEL=partition CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_SPEF=$(subst %,FF,$(CHECK_PARTITION_SPEF)) CHECK_LIB_DIR=$(CHECK_LIB_DIR) \
	  CHECK_CORNER=FF CHECK_MODE=shift CHECK_DAMAGE=tests/cases/clock_unclocked.tcl \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/clock_report_partition_bad.log scripts/clock_report.tcl
	grep -q "^CLOCK REPORT FAIL: .* is reached by none of core_clk" $(CHECKS_DIR)/clock_report_partition_bad.log

clock-report-top: | $(PARTITION_LIBS)
	@mkdir -p $(CHECKS_DIR)
	set -e; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CHECK_LEVEL=top CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SPEF=$(subst %,$$corner,$(CHECK_TOP_SPEF)) CHECK_LIB_DIR=$(CHECK_LIB_DIR) \
	  CHECK_ABSTRACT_DIR=$(CHECK_ABSTRACT_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/clock_report_top_$${corner}_$$mode.log scripts/clock_report.tcl; done; done

# FLAT TIMING
# The block with its eight partition copies, in one session a corner and mode, annotated from a flat SPEF that
# scripts/flat_spef.py joins from the top's SPEF and the partition's SPEF in the checks folder. It must fail when a
# SPEF is missing, when one copy has none and when the top has lost its half of a net into a partition pin, and every
# corner and mode runs before the verdict. The defaults are the final netlists of both levels, which the sign-off
# folders need not keep, and the parasitics of their sign-off runs; a % in a SPEF name stands for the corner.
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_PARTITION_NETLIST ?= $(PARTITION_DIR)/final.v
FLAT_TOP_SPEF ?= build/signoff_top/parasitics/%.spef
FLAT_PARTITION_SPEF ?= build/signoff_partition/parasitics/%.spef
FLAT_STA = sta -threads $(THREADS) -no_init -no_splash -exit
FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_LIB_DIR=$(CHECK_LIB_DIR) \
  FLAT_WORK_DIR=$(CHECKS_DIR)

flat-timing: | $(PARTITION_LIBS)
	@mkdir -p $(CHECKS_DIR)
	! $(FLAT_ENV) FLAT_TOP_SPEF=$(CHECKS_DIR)/missing.spef FLAT_PARTITION_SPEF=$(subst %,SS,$(FLAT_PARTITION_SPEF)) \
	  FLAT_CORNER=SS FLAT_MODE=func $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_missing.log 2>&1
	grep -q "^FLAT TIMING FAIL: no file $(CHECKS_DIR)/missing.spef" $(CHECKS_DIR)/flat_timing_missing.log
	! $(FLAT_ENV) FLAT_TOP_SPEF=$(subst %,SS,$(FLAT_TOP_SPEF)) FLAT_PARTITION_SPEF=$(subst %,SS,$(FLAT_PARTITION_SPEF)) \
	  FLAT_CORNER=SS FLAT_MODE=func FLAT_DAMAGE=tests/cases/flat_copy_unannotated.tcl \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_bad.log 2>&1
	grep -q "^FLAT TIMING FAIL: .* drivers without parasitics and .* loads missing, in u_partition_5$$" $(CHECKS_DIR)/flat_timing_bad.log
	! $(FLAT_ENV) FLAT_TOP_SPEF=$(subst %,SS,$(FLAT_TOP_SPEF)) FLAT_PARTITION_SPEF=$(subst %,SS,$(FLAT_PARTITION_SPEF)) \
	  FLAT_CORNER=SS FLAT_MODE=func FLAT_DAMAGE=tests/cases/flat_join_cut.tcl \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_cut.log 2>&1
	grep -q "^FLAT TIMING FAIL: 1 drivers and 0 loads on nets cut at a partition pin$$" $(CHECKS_DIR)/flat_timing_cut.log
	failures=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  $(FLAT_ENV) FLAT_TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) FLAT_PARTITION_SPEF=$(subst %,$$corner,$(FLAT_PARTITION_SPEF)) \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$${corner}_$$mode.log 2>&1 \
	  || failures=$$((failures + 1)); grep "^worst\|^FLAT TIMING" $(CHECKS_DIR)/flat_timing_$${corner}_$$mode.log; done; done; \
	  test $$failures -eq 0

# FLAT TIMING BEFORE ROUTING
# A trial on placed databases: netlists and estimated SPEF are written from them into the checks folder, and the
# flat timing runs on those, the same SPEF at both corners.
FLAT_PLACED_DIR := $(CHECKS_DIR)/placed_views

flat-timing-placed: | $(PARTITION_LIBS)
	@mkdir -p $(FLAT_PLACED_DIR)
	LEVEL=partition VIEW_ODB=$(CHECK_PARTITION_ODB) VIEW_DIR=$(FLAT_PLACED_DIR) LIB_DIR=$(CHECK_LIB_DIR) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -log $(FLAT_PLACED_DIR)/partition.log scripts/placed_views.tcl
	LEVEL=top VIEW_ODB=$(CHECK_TOP_ODB) VIEW_DIR=$(FLAT_PLACED_DIR) LIB_DIR=$(CHECK_LIB_DIR) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -log $(FLAT_PLACED_DIR)/top.log scripts/placed_views.tcl
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(FLAT_PLACED_DIR)/top.v FLAT_PARTITION_NETLIST=$(FLAT_PLACED_DIR)/partition.v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED_DIR)/top.spef FLAT_PARTITION_SPEF=$(FLAT_PLACED_DIR)/partition.spef
