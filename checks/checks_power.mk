# IDLE POWER AND CLOCK GATING
PYTHON ?= python3
POWER_NETLIST ?= build/flow/$(OUTLINE)/final/cirque_cep.v
POWER_SPEF ?= build/signoff/$(OUTLINE)/parasitics/typ_1p20V_25C.spef
POWER_WINDOW_NS ?= 20000
POWER_THREADS ?= 4
POWER_OUT ?= build/check_power/$(OUTLINE)
POWER_CASES := $(POWER_OUT)/cases
POWER_CHECK := $(PYTHON) checks/idle_power.py

.PHONY: check-idle-power check-gated-flops check-idle-power-cases check-gated-flops-cases

check-idle-power:
	$(POWER_CHECK) power --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --window-ns $(POWER_WINDOW_NS) --threads $(POWER_THREADS) --out $(POWER_OUT)

check-gated-flops:
	$(POWER_CHECK) gated --netlist $(POWER_NETLIST) --out $(POWER_OUT)

# BAD CASES
# Each case must fail, and for the reason named after it.
define power_case
	@mkdir -p $(POWER_CASES)
	@if $(1) > $(POWER_CASES)/$(2).log 2>&1; then \
	  echo "$(2): passed, but must fail"; exit 1; \
	elif grep -q -- "$(3)" $(POWER_CASES)/$(2).log; then \
	  echo "$(2): fails as expected ($(3))"; \
	else \
	  echo "$(2): fails for another reason, see $(POWER_CASES)/$(2).log"; exit 1; \
	fi
endef

check-idle-power-cases:
	$(call power_case,$(POWER_CHECK) summary --idle tests/cases/idle_power_missing_total.rpt \
	  --load tests/cases/idle_power_load.rpt --result $(POWER_CASES)/missing_total.txt,missing_total,no 'Total' line)
	$(call power_case,$(POWER_CHECK) summary --idle tests/cases/idle_power_unannotated.rpt \
	  --load tests/cases/idle_power_load.rpt --result $(POWER_CASES)/unannotated.txt,unannotated,of pins annotated)
	$(call power_case,$(POWER_CHECK) summary --idle tests/cases/idle_power_load.rpt \
	  --load tests/cases/idle_power_load.rpt --result $(POWER_CASES)/busy_idle.txt,busy_idle,above 15%)
	$(call power_case,$(POWER_CHECK) power --netlist tests/cases/idle_power_absent.v --spef $(POWER_SPEF) \
	  --out $(POWER_CASES)/absent,absent,netlist not found)

check-gated-flops-cases:
	$(call power_case,$(POWER_CHECK) gated --netlist tests/cases/gated_flops_ungated.v \
	  --out $(POWER_CASES)/ungated,ungated,below 85%)
	$(call power_case,$(POWER_CHECK) gated --netlist tests/cases/gated_flops_open_clock.v \
	  --out $(POWER_CASES)/open_clock,open_clock,take no clock from a port)
