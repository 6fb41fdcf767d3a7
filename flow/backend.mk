# BACK END
# Clock tree, routing, final views and ECO, from the placed database onward. As in the
# implementation flow, a stage runs again only when the content of one of its inputs changes.

THREADS ?= 8
OUTLINE ?= base
FLOW_BUILD ?= build/flow
BUILD_DIR ?= $(abspath $(FLOW_BUILD)/$(OUTLINE))
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FINISH_STAGE ?= 9_eco8
ECO_STAGE ?= 9_route
CLOCK_REPORT_STAGE ?= 8_cts
SHIFT_STAGE ?= 8_cts

backend_common := flow/load.tcl flow/layer_rc.tcl flow/parasitics.tcl flow/settings.tcl constraints/func.sdc
# Targets name the stage folder relative to the root, as the implementation flow does, so that
# 7_place.odb is the same target in both files.
backend_work := $(patsubst $(CURDIR)/%,%,$(abspath $(BUILD_DIR)))

export PROJECT_ROOT := $(CURDIR)
export BUILD_DIR OUTLINE THREADS PYTHON_EXE FINISH_STAGE ECO_STAGE CLOCK_REPORT_STAGE SHIFT_STAGE

.PHONY: backend-cts backend-global-route backend-route backend-finish backend-eco backend-clock-report backend-shift-hold \
  backend-layer-rc backend-correlate backend-correlate-case backend-force
.DELETE_ON_ERROR:
backend-force:

# Writes the hashes of files $(1) and the words $(2) to the stamp, if they changed.
define backend_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new.$$$$$$$$ && \
	if cmp -s $@.new.$$$$$$$$ $@; then rm $@.new.$$$$$$$$; else mv $@.new.$$$$$$$$ $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs script $(1) into log $(2), showing the end of the log when it fails.
define backend_run
	FLOW_SCAN_FREE=1 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/$(1).tcl > $(backend_work)/$(2).log 2>&1 || { tail -20 $(backend_work)/$(2).log; exit 1; }
endef

# An ECO round into log $(1), with the environment settings $(2) and the script $(3) (flow/eco.tcl
# if not given), as backend_run; but a crash of OpenROAD after the round wrote its outputs and
# its marker (see flow/eco.tcl) is reported and accepted. Any other failure stops the flow.
define backend_run_eco
	rm -f $(backend_work)/$(1).complete
	$(2) FLOW_SCAN_FREE=1 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/$(or $(3),eco).tcl > $(backend_work)/$(1).log 2>&1 || \
	  if [ -f $(backend_work)/$(1).complete ] && grep -q '^Signal 11 received' $(backend_work)/$(1).log; then \
	    echo "$(1): OpenROAD crashed on exit after writing the round (signal 11); outputs kept"; \
	  else tail -20 $(backend_work)/$(1).log; exit 1; fi
endef

# STAGES
# A stage's database depends on its stamp alone. Arguments: database, script, inputs beyond the
# common ones.
define backend_stage
$(backend_work)/$(1).stamp: backend-force $(3)
	$$(call backend_stamp,flow/$(2).tcl $(backend_common) $(3),OUTLINE=$(OUTLINE))

$(backend_work)/$(1).odb: $(backend_work)/$(1).stamp
	$$(call backend_run,$(2),$(1))
endef

$(eval $(call backend_stage,8_cts,cts,$(backend_work)/7_place.odb flow/clock_balance.tcl flow/sram_lead.tcl))
$(eval $(call backend_stage,8_clock,clock_route,$(backend_work)/8_cts.odb flow/clock_estimate.tcl flow/clock_eco.tcl flow/sram_lead.tcl flow/parasitics.tcl))
$(eval $(call backend_stage,9_route,route,$(backend_work)/8_clock.odb flow/diodes.tcl))
$(eval $(call backend_stage,10_final,finish,$(backend_work)/$(FINISH_STAGE).odb flow/stream.py flow/parasitics.tcl))

backend-cts: $(backend_work)/8_cts.odb
backend-route: $(backend_work)/9_route.odb
backend-finish: $(backend_work)/10_final.odb

# Global route alone, with its congestion and timing reports, for layer and placement trials.
backend-global-route: $(backend_work)/8_clock.odb
	GLOBAL_ROUTE_ONLY=1 $(call backend_run,route,9_global_route)

# ECO
# A round of design-rule and timing repair on the routed database, against parasitics
# extracted as sign-off extracts them, written as 9_eco.odb.
$(backend_work)/9_eco.stamp: backend-force $(backend_work)/$(ECO_STAGE).odb
	$(call backend_stamp,flow/eco.tcl flow/antenna.tcl flow/extract.tcl flow/parasitics.tcl flow/clock_eco.tcl flow/sram_lead.tcl $(backend_common) $(backend_work)/$(ECO_STAGE).odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco.odb: $(backend_work)/9_eco.stamp
	$(call backend_run_eco,9_eco,)

# A second round on the first one's database, against a fresh extraction: the first round's
# repairs were judged on global-route estimates of the nets they rerouted.
$(backend_work)/9_eco2.stamp: backend-force $(backend_work)/9_eco.odb
	$(call backend_stamp,flow/eco.tcl flow/antenna.tcl flow/extract.tcl flow/parasitics.tcl flow/clock_eco.tcl flow/sram_lead.tcl $(backend_common) $(backend_work)/9_eco.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco2.odb: $(backend_work)/9_eco2.stamp
	$(call backend_run_eco,9_eco2,ECO_STAGE=9_eco ECO_OUTPUT=9_eco2)

# A third round only sizes for setup: the second round's new nets are measured as routed, and
# no new net is left unmeasured but those of hold and design-rule buffers.
$(backend_work)/9_eco3.stamp: backend-force $(backend_work)/9_eco2.odb
	$(call backend_stamp,flow/eco.tcl flow/antenna.tcl flow/extract.tcl flow/parasitics.tcl flow/clock_eco.tcl flow/sram_lead.tcl $(backend_common) $(backend_work)/9_eco2.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco3.odb: $(backend_work)/9_eco3.stamp
	$(call backend_run_eco,9_eco3,ECO_STAGE=9_eco2 ECO_OUTPUT=9_eco3 ECO_SIZE_ONLY=1)

# A fourth round repairs design rules once more and moves registers that are still late after
# the third up their clock tree, each edit judged before it is kept (flow/eco_late.tcl).
$(backend_work)/9_eco4.stamp: backend-force $(backend_work)/9_eco3.odb
	$(call backend_stamp,flow/eco_late.tcl flow/antenna.tcl flow/extract.tcl flow/parasitics.tcl flow/clock_eco.tcl flow/sram_lead.tcl $(backend_common) $(backend_work)/9_eco3.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco4.odb: $(backend_work)/9_eco4.stamp
	$(call backend_run_eco,9_eco4,ECO_STAGE=9_eco3 ECO_OUTPUT=9_eco4,eco_late)

# A fifth round repairs design rules on a fresh extraction of the fourth round's layout. The
# fourth round judges its new buffers on no wire (EST-0027), and in run release-7 its routed
# database left jitter-buffer A_DIN nets at 0.86 ns of slew against 0.595. The round only sizes
# for setup, and writes the database unchanged when nothing is left to repair.
$(backend_work)/9_eco5.stamp: backend-force $(backend_work)/9_eco4.odb
	$(call backend_stamp,flow/eco.tcl flow/antenna.tcl flow/extract.tcl flow/parasitics.tcl flow/clock_eco.tcl flow/sram_lead.tcl $(backend_common) $(backend_work)/9_eco4.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco5.odb: $(backend_work)/9_eco5.stamp
	$(call backend_run_eco,9_eco5,ECO_STAGE=9_eco4 ECO_OUTPUT=9_eco5 ECO_SIZE_ONLY=1)

# Then every SRAM input that still reads over 0.45 ns of slew as extracted gets a buffer of its
# own in front of the pin (flow/eco_pins.tcl): after the fifth round of run release-7 two more
# A_DIN nets across the base outline's pin channel read 0.80 ns.
$(backend_work)/9_eco6.stamp: backend-force $(backend_work)/9_eco5.odb
	$(call backend_stamp,flow/eco_pins.tcl flow/antenna.tcl flow/extract.tcl flow/parasitics.tcl $(backend_common) $(backend_work)/9_eco5.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco6.odb: $(backend_work)/9_eco6.stamp
	$(call backend_run_eco,9_eco6,ECO_STAGE=9_eco5 ECO_OUTPUT=9_eco6,eco_pins)

# Last, each SRAM input and each gate that an SRAM output drives gets a diode beside it where an
# ECO round left it without one (flow/eco_diodes.tcl, flow/diodes.tcl).
$(backend_work)/9_eco7.stamp: backend-force $(backend_work)/9_eco6.odb
	$(call backend_stamp,flow/eco_diodes.tcl flow/diode_round.tcl flow/diodes.tcl flow/antenna.tcl $(backend_common) $(backend_work)/9_eco6.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco7.odb: $(backend_work)/9_eco7.stamp
	$(call backend_run_eco,9_eco7,ECO_STAGE=9_eco6 ECO_OUTPUT=9_eco7,eco_diodes)

# Then each pin that OpenROAD's antenna check lists with its limits lowered, to 190 for every
# pin and to 118 for SRAM inputs, gets a diode (flow/eco_antenna.tcl). The strict check of the
# GDS (checks/antenna_check.py) runs once, on the final layout: it takes about an hour, longer
# than the round it would steer.
$(backend_work)/9_eco8.stamp: backend-force $(backend_work)/9_eco7.odb
	$(call backend_stamp,flow/eco_antenna.tcl flow/diode_round.tcl flow/diodes.tcl flow/antenna.tcl $(backend_common) $(backend_work)/9_eco7.odb,OUTLINE=$(OUTLINE))

$(backend_work)/9_eco8.odb: $(backend_work)/9_eco8.stamp
	$(call backend_run_eco,9_eco8,ECO_STAGE=9_eco7 ECO_OUTPUT=9_eco8,eco_antenna)

backend-eco: $(backend_work)/9_eco8.odb

# CLOCK REPORT
backend-clock-report: $(backend_work)/$(CLOCK_REPORT_STAGE).odb
	$(call backend_run,clock_report,clock_$(CLOCK_REPORT_STAGE))

# LAYER RC
# Fits flow/layer_rc.tcl, the wire figures of every stage's estimates, to both outlines' routed
# stage and its nominal extraction; LAYER_RC_RUN names the run they come from. Every stage
# runs again after it.
backend-layer-rc:
	@test -n "$(LAYER_RC_RUN)" || { echo "LAYER_RC_RUN is not set"; exit 1; }
	for outline in base narrow; do \
	  $(OPENROAD) -no_init -exit -python flow/fit_layer_rc.py table $(FLOW_BUILD)/$$outline/9_route.odb \
	    $(FLOW_BUILD)/$$outline/9_eco_input.spef $(FLOW_BUILD)/$$outline/layer_rc.tsv || exit 1; \
	done
	$(PYTHON_EXE) flow/fit_layer_rc.py fit --run $(LAYER_RC_RUN) --parasitics flow/parasitics.tcl \
	  --output flow/layer_rc.tcl base=$(FLOW_BUILD)/base/layer_rc.tsv narrow=$(FLOW_BUILD)/narrow/layer_rc.tsv

# CORRELATION
# Clock arrivals and setup slack of a routed stage on placement and global-route estimates
# against its extraction at the slow corner; fails beyond 50 ps (arrivals, 95th percentile) or
# 0.3 ns (WNS). The routed stage's extraction is the first ECO round's input.
CORRELATE_STAGE ?= 9_route
CORRELATE_SPEF ?= $(backend_work)/9_eco_input.spef

backend-correlate: $(backend_work)/$(CORRELATE_STAGE).odb $(CORRELATE_SPEF)
	CORRELATE_STAGE=$(CORRELATE_STAGE) CORRELATE_SPEF=$(abspath $(CORRELATE_SPEF)) \
	  $(call backend_run,correlate,correlate_$(CORRELATE_STAGE))

# The correlation must refuse an extraction that leaves the routed stage's nets bare: a copy of
# one extracted net at each corner.
backend-correlate-case: $(backend_work)/$(CORRELATE_STAGE).odb
	mkdir -p $(backend_work)/cases
	for corner in slow fast; do cp tests/cases/one_net.spef $(backend_work)/cases/one_net_$$corner.spef; done
	! CORRELATE_STAGE=$(CORRELATE_STAGE) CORRELATE_SPEF=$(abspath $(backend_work))/cases/one_net.spef \
	  FLOW_SCAN_FREE=1 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/correlate.tcl > $(backend_work)/correlate_case.log 2>&1
	grep -q "nets without extracted parasitics in one_net.spef" $(backend_work)/correlate_case.log

# SCAN SHIFT HOLD
# The flow repairs with scan_en free, which covers shift paths; this reads a stage in shift mode.
backend-shift-hold: $(backend_work)/$(SHIFT_STAGE).odb
	$(call backend_run,shift_hold,shift_hold_$(SHIFT_STAGE))
