SHELL := /bin/bash

.PHONY: test ci bank-early top-early lint cases model rate-depth2 rate-depth3

test: ci

# the function checks of both levels run in the background while the flow steps run
ci:
	scripts/ci_steps.sh bank-place bank-check bank-early top-synth top-early

bank-early: bank-place
	scripts/early.sh signoff/rob_bank.toml build/rob_bank/place/3_place.odb

top-early: top-synth
	scripts/early.sh signoff/rob_top.toml build/rob_top/synth/1_synth.v

lint:
	scripts/lint.sh designs/rob_bank.json
	scripts/lint.sh designs/rob_top.json

# expected results of the directed bench cases
cases:
	python3 model/rob_ref.py --write tests/cases

model:
	$(MAKE) -f model/model.mk model

# the bench cannot set parameters, so each staging depth is its own build
rate-depth2:
	scripts/bench_depth.sh 2

rate-depth3:
	scripts/bench_depth.sh 3

-include flow/flow.mk
-include flow/top.mk
