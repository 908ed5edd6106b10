# ============================================================================
# crossings.mk - self-test of the routed clock-crossing check
# ============================================================================

CROSSINGS := $(BUILD)/crossings

CHECKS += crossings-selftest

.PHONY: crossings-selftest

# ----------------------------------------------------------------------------
# Crossing check on small SDF cases and broken copies
# ----------------------------------------------------------------------------
crossings-selftest:
	@mkdir -p $(CROSSINGS)
	$(PYTHON) tests/unit/crossings/test_check_crossings.py --work $(CROSSINGS)/selftest
