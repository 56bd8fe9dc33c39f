XCHECK_DIR := build/xcheck

.PHONY: reset-xcheck

# RESET UNKNOWN CHECK
# The check passes on the RTL and must fail on a copy whose west-edge line calendar counter has no reset.
reset-xcheck:
	scripts/reset_xcheck.sh
	! scripts/reset_xcheck.sh --damaged
	grep -q "^XCHECK FAIL .* line_tx_start = x" $(XCHECK_DIR)/damaged/reset_xcheck.log
