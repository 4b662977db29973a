# CLOCK GATE PROOF
# Both run outside CI. The bounded runs take hours, the bad inputs minutes.
.PHONY: gate-proof gate-proof-cases
gate-proof:
	BUILD_DIR=$(BUILD_DIR) tests/clock_gate_proof/run.sh

gate-proof-cases:
	BUILD_DIR=$(BUILD_DIR) tests/cases/clock_gate_proof/run_cases.sh
