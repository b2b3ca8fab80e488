# Continuous integration

# Stages that CI builds at full size, as far as each level goes
CI_FLOW ?= tile-eco tile-views top-eco

.PHONY: ci ci-flow

ci:
	$(ROOT)/scripts/ci.sh

ci-flow: $(CI_FLOW)
