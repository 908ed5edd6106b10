# ============================================================================
# run_checks_targets.mk - stand-in check targets for the check runner
# ============================================================================

# ----------------------------------------------------------------------------
# Listed target, its stated failure and other failures
# ----------------------------------------------------------------------------
stated:
	@echo "case_a: deadline margin 36 cycles in steady traffic"
	@echo "FAIL case_a: words 209 to 212 miss their deadline"
	@echo "FAIL case_a"
	@exit 1

other-way:
	@echo "FAIL case_a: words 209 to 212 miss their deadline"
	@echo "FAIL case_a lane 2: 3 words differ, first [(220, 5)]"
	@echo "FAIL case_a"
	@exit 1

part-stated:
	@echo "FAIL case_a: player failed, see case_a/run.log"
	@echo "FAIL case_a"
	@exit 1

assertion:
	@echo "FAIL case_a: words 209 to 212 miss their deadline"
	@echo "FAIL case_a"
	@echo "%Error: tb_core_player.sv:88: Assertion failed in TOP.tb_core_player"
	@exit 1

crash:
	@echo "FAIL case_a: words 209 to 212 miss their deadline"
	@echo "FAIL case_a"
	@sh -c 'kill -SEGV $$$$'

silent:
	@exit 2

hang:
	@echo "FAIL case_a: words 209 to 212 miss their deadline"
	@echo "FAIL case_a"
	@sleep 60

passes:
	@echo "PASS case_a"

# ----------------------------------------------------------------------------
# Targets not listed
# ----------------------------------------------------------------------------
plain-pass:
	@echo "PASS case_b"

plain-fail:
	@echo "FAIL case_b"
	@exit 1
