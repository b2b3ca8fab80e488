# Continuous integration

# Stages that CI builds at full size, as far as each level goes: the tile, release 2.0's top to its final layout
# and the veto ECO on it
CI_FLOW ?= tile-eco tile-views top-veto-final top-veto-synth

.PHONY: ci ci-flow

ci:
	$(ROOT)/scripts/ci.sh

ci-flow: $(CI_FLOW)
