# CLOCK GATES
.PHONY: clock-gates clock-gates-cases
clock-gates:
	BUILD_DIR=$(BUILD_DIR) tests/clock_gates/run.sh

clock-gates-cases:
	BUILD_DIR=$(BUILD_DIR) tests/clock_gates/run_cases.sh
