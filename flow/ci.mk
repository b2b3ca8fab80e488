# Continuous integration

# Stages that CI builds at full size, as far as each level goes
CI_FLOW_TILE ?= tile-eco tile-views
CI_FLOW_TOP ?= top-eco
CI_FLOW ?= $(CI_FLOW_TILE) $(CI_FLOW_TOP)

.PHONY: ci ci-flow ci-flow-tile ci-flow-top

ci:
	$(ROOT)/scripts/ci.sh

ci-flow: $(CI_FLOW)

# The tile's part and the top's, so that the tile's checks can run while the top is built
ci-flow-tile: $(CI_FLOW_TILE)
ci-flow-top: $(CI_FLOW_TOP)
