SHELL := /bin/bash

.PHONY: ci test model signoff

test: ci

ci:
	scripts/ci_steps.sh

model:
	$(MAKE) -f model/model.mk model
