# Cirque-CEP build: bench, reference model, flow and sign-off.

PYTHON ?= python3
OUTLINE ?= base
SIGNOFF ?= signoff
CONFIG := signoff/cirque_cep.toml

.PHONY: all test ci-flow bench vectors model-test place route final early check image signoff clean

all: place

# VERIFICATION
vectors:
	$(PYTHON) model/cep_model.py vectors tb/vectors

model-test:
	$(PYTHON) -m pytest -q model/test_cep_model.py

bench:
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --only lock,design,bench --out build/signoff/bench

# CI: sources, bench, coverage and mutants, then the flow through global placement with
# its database, floorplan and early checks, each also shown to fail on a bad case
test: model-test
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) ci-flow

ci-flow: FLOW_CHECK_DB = $(flow_work)/6_legal.odb
ci-flow: flow-legal
	$(MAKE) flow-database-check flow-database-check-cases flow-check flow-check-cases FLOW_CHECK_DB=$(FLOW_CHECK_DB)
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --early $(FLOW_CHECK_DB) --out build/signoff/early

include flow/flow.mk
include flow/backend.mk
-include model/model.mk

# The model checker comes from Debian's rumur package.
.PHONY: model-tools
model: model-tools
model-tools:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

place: flow-place

check: flow-check

route: backend-route

final: backend-finish

image: flow-image

early: flow-place
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --early $(flow_work)/7_place.odb --out build/signoff/early

signoff:
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --out build/signoff/full

clean:
	rm -rf build/*
