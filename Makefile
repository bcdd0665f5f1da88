SHELL := /bin/bash

.PHONY: test ci lint cases model rate-depth2 rate-depth3

test: ci

ci:
	scripts/ci_steps.sh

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
