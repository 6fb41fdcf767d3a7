# STRICT ANTENNA CHECK
# The final GDS against the kit's antenna deck, made stricter so that a diode or driver counts
# only from the metal that joins it (checks/antenna_check.py). It reads the SRAMs' own metal
# and gates, which OpenROAD's check_antennas does not, and takes half an hour or more.
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_GDS ?= build/flow/$(OUTLINE)/final/cirque_cep.gds
ANTENNA_OUT ?= build/check_antenna/$(OUTLINE)
ANTENNA_THREADS ?= 4
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_CHECK := $(PYTHON) checks/antenna_check.py
ANTENNA_CASES := build/check_antenna/cases

.PHONY: check-antenna check-antenna-cases

check-antenna:
	$(ANTENNA_CHECK) run --kit-deck $(ANTENNA_KIT_DECK) --gds $(ANTENNA_GDS) --top cirque_cep \
	  --out $(ANTENNA_OUT) --threads $(ANTENNA_THREADS)

# BAD CASES
# tests/cases/antenna_case.py draws three gates on one long Metal3 wire: with no diode, with a
# diode joined on Metal1, and with one joined only through Metal4. The check must fail on the
# first and the third alone; and it must fail when the GDS is missing.
check-antenna-cases:
	@mkdir -p $(ANTENNA_CASES)
	$(KLAYOUT_PYTHON) tests/cases/antenna_case.py $(ANTENNA_CASES)/antenna_case.gds
	@if $(ANTENNA_CHECK) run --kit-deck $(ANTENNA_KIT_DECK) --gds $(ANTENNA_CASES)/antenna_case.gds --top antenna_case \
	    --out $(ANTENNA_CASES)/three_gates --threads 2 > $(ANTENNA_CASES)/three_gates.log 2>&1; then \
	  echo "three_gates: passed, but must fail"; exit 1; \
	elif grep -q "^gates over the antenna limit: 2$$" $(ANTENNA_CASES)/three_gates.log \
	    && grep -q "ratio 401.3 at (0.75, 0.25) um" $(ANTENNA_CASES)/three_gates.log \
	    && grep -q "ratio 401.3 at (0.75, 40.25) um" $(ANTENNA_CASES)/three_gates.log; then \
	  echo "three_gates: fails as expected (the gate without a diode and the one joined through Metal4)"; \
	else \
	  echo "three_gates: fails for another reason, see $(ANTENNA_CASES)/three_gates.log"; exit 1; \
	fi
	@if $(ANTENNA_CHECK) run --kit-deck $(ANTENNA_KIT_DECK) --gds $(ANTENNA_CASES)/absent.gds --top antenna_case \
	    --out $(ANTENNA_CASES)/absent > $(ANTENNA_CASES)/absent.log 2>&1; then \
	  echo "absent: passed, but must fail"; exit 1; \
	elif grep -q "GDS not found" $(ANTENNA_CASES)/absent.log; then \
	  echo "absent: fails as expected (GDS not found)"; \
	else \
	  echo "absent: fails for another reason, see $(ANTENNA_CASES)/absent.log"; exit 1; \
	fi
