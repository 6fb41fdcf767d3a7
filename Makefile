# Cirque-CEP build: bench, reference model, flow and sign-off.

PYTHON ?= python3
OUTLINE ?= base
SIGNOFF ?= signoff
CONFIG := signoff/cirque_cep.toml

.PHONY: all test test-function ci-flow bench vectors model-test place route final early check image signoff signoff-outline power-sources own-checks own-check-cases final-check clock-check clock-check-case clean views signoff-run

all: place

# VERIFICATION
vectors:
	$(PYTHON) model/cep_model.py vectors tb/vectors

model-test:
	$(PYTHON) -m pytest -q model/test_cep_model.py

bench:
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --only lock,design,bench --out build/signoff/bench

# CI: sources, bench, coverage and mutants, the bad cases of the own checks that need no
# layout, and beside them the flow through global placement with its database, floorplan and
# early checks and the build comparison, each also shown to fail on a bad case. Both halves run
# to the end, and the target fails if either did.
test:
	status=0; \
	$(MAKE) test-function & function=$$!; \
	$(MAKE) ci-flow || status=1; \
	wait $$function || status=1; \
	exit $$status

test-function: model-test
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) check-four-state-cases check-gated-flops-cases check-idle-power-cases check-antenna-cases

ci-flow: FLOW_CHECK_DB = $(flow_work)/6_legal.odb
ci-flow: flow-legal
	$(MAKE) flow-database-check flow-database-check-cases flow-check flow-check-cases compare-builds-case \
	  FLOW_CHECK_DB=$(FLOW_CHECK_DB) COMPARE_CASE_STAGE=6_legal
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) --early $(FLOW_CHECK_DB) --out build/signoff/early

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include checks/checks_sim.mk
include checks/checks_power.mk
include checks/checks_antenna.mk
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

# SIGN-OFF
# From a clean checkout: synthesis once, then each outline on its own line of steps, the two side
# by side: the flow to GDS with its ECO rounds and the supply feed points (log
# build/flow_OUTLINE.log), the full sign-off run (build/signoff_OUTLINE.log), the own checks
# (build/own_checks_OUTLINE.log) and the views (build/views_OUTLINE.log); then the pin comparison.
# The narrow outline's fourth ECO round ends about an hour before the base's (run release-5), so
# its sign-off, own checks and views run while the base's round does. The two sign-off runs never
# overlap (a lock file): in run release-4 the two sign-offs and the own checks side by side ran
# the 47 GB machine out of memory and the base sign-off was killed before its layout checks.
# Every step after an outline's flow runs even when an earlier one fails, and the target fails if
# any did.
RELEASE_THREADS ?= 7
SIGNOFF_JOBS ?= 8

signoff: flow-synth
	status=0; \
	jobs=""; \
	for outline in base narrow; do \
	  { $(MAKE) final power-sources OUTLINE=$$outline THREADS=$(RELEASE_THREADS) > build/flow_$$outline.log 2>&1 || exit 1; \
	    step=0; \
	    flock build/signoff.lock $(MAKE) signoff-run OUTLINE=$$outline > build/signoff_$$outline.log 2>&1 || step=1; \
	    $(MAKE) own-checks OUTLINE=$$outline > build/own_checks_$$outline.log 2>&1 || step=1; \
	    $(MAKE) views OUTLINE=$$outline > build/views_$$outline.log 2>&1 || step=1; \
	    exit $$step; } & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for outline in base narrow; do \
	  grep -h "SIGNOFF\|^make.*Error" build/flow_$$outline.log build/signoff_$$outline.log build/own_checks_$$outline.log \
	    build/views_$$outline.log; \
	done; \
	$(MAKE) views-compare-pins || status=1; \
	exit $$status

# The full sign-off run of one outline, on its final database, recorded in runs/signoff.csv.
signoff-run: final power-sources
	$(SIGNOFF) run $(CONFIG) -D outline=$(OUTLINE) -j $(SIGNOFF_JOBS) --record --out build/signoff/$(OUTLINE)

signoff-outline: final power-sources
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# OWN CHECKS
# What sign-off does not measure, on the final database and netlist: four-state outputs after
# reset, the scan shift through every chain, idle power and gated flops, the final floorplan
# (utilization, pin sides and windows, macros, chains) and the clock report (skew, insertion
# delay, port registers, SRAM lead).
# Idle power reads sign-off's extraction at its power corner (typical), so the full sign-off
# run comes first, as in the signoff target.
POWER_SPEF = build/signoff/$(OUTLINE)/parasitics/typ_1p20V_25C.spef
SCAN_CHAINS = $(flow_work)/scan_chains.tsv
NETLIST = $(flow_work)/final/cirque_cep.v
POWER_NETLIST = $(NETLIST)

own-checks: final
	$(MAKE) -k check-four-state check-scan-shift check-idle-power check-gated-flops final-check clock-check check-antenna

final-check: final
	$(MAKE) flow-check FLOW_CHECK_DB=$(flow_work)/final/cirque_cep.odb FLOW_CHECK_STAGE=final

clock-check: final
	$(MAKE) backend-clock-report CLOCK_REPORT_STAGE=10_final

# The clock report's bad case: a leaf clock net of the final database given ten loads.
clock-check-case: final
	mkdir -p build/cases/clock
	CHECK_DB=$(flow_work)/10_final.odb BAD_DB=build/cases/clock/10_final.odb \
	  $(OPENROAD) -no_init -exit tests/cases/crowd_clock_net.tcl > build/cases/clock/crowd.log 2>&1
	! BUILD_DIR=$(CURDIR)/build/cases/clock CLOCK_REPORT_STAGE=10_final \
	  $(OPENROAD) -no_init -exit flow/clock_report.tcl > build/cases/clock/clock.log 2>&1
	grep -q "clock nets over the fanout limit" build/cases/clock/clock.log

# The bad cases of the own checks, each of which must fail for its stated reason.
own-check-cases:
	$(MAKE) -k check-four-state-cases check-scan-shift-cases check-idle-power-cases check-gated-flops-cases check-antenna-cases

# The chip's TopMetal2 crossings with the routed TopMetal1 straps; a generated, committed file.
power-sources: final
	PROJECT_ROOT=$(CURDIR) OUTLINE=$(OUTLINE) SOURCES_DATABASE=$(flow_work)/final/cirque_cep.odb \
	  $(OPENROAD) -no_init -exit flow/power_sources.tcl

clean:
	rm -rf build/*
