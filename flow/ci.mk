# Continuous integration

# Stages that CI builds at full size, as far as each level goes
CI_FLOW ?= tile-route tile-views top-final

.PHONY: ci ci-flow

ci:
	$(ROOT)/scripts/ci.sh

ci-flow: $(CI_FLOW)
