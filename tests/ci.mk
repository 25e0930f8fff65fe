# what every landing runs: the reference model's tests, the function checks of sign-off (lock, design,
# bench, coverage and mutants) at both grades on the release and on the patched copy of interface
# revision 1.4, the latency harness, the flow through detailed placement with its own checks and the
# equivalence proof, and the early sign-off run on the placed layout

CI_DIR ?= build/ci
CI_THREADS ?= 8

.PHONY: ci ci-function ci-grade-function ci-eco-model ci-eco-function ci-eco-grade-function

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/function

ci-grade-function:
	signoff run signoff/$(DESIGN)_125.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/grade125-function

ci-eco-model: eco-copy
	$(MAKE) model-test MODEL_TB=$(abspath $(ECO_SRC))/tb MODEL_BUILD=$(abspath $(CI_DIR))/eco-model

ci-eco-function: eco-copy
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/eco-function

ci-eco-grade-function: eco-copy
	signoff run signoff/$(DESIGN)_eco_125.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/eco-grade125-function

ci: model-test ci-function ci-grade-function ci-eco-model ci-eco-function ci-eco-grade-function latency ci-flow signoff-early
