# IMPLEMENTATION FLOW
# Each stage runs again only when the content of one of its inputs changes. A stage's stamp
# holds the hashes of its inputs and settings, and is rewritten only when they differ.

THREADS ?= 8
OUTLINE ?= base
FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

flow_work := $(FLOW_BUILD)/$(OUTLINE)
flow_synth := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/cirque_cep/base
flow_common := flow/load.tcl flow/layer_rc.tcl flow/parasitics.tcl flow/settings.tcl constraints/func.sdc
flow_rtl = $(or $(VERILOG_FILES),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

export PROJECT_ROOT := $(CURDIR)
export BUILD_DIR := $(abspath $(flow_work))
export SYNTH_ODB := $(abspath $(flow_synth))/1_synth.odb
export OUTLINE
export REMOVE_ABC_BUFFERS := 1

.PHONY: flow-synth flow-floorplan flow-legal flow-place flow-congestion flow-check flow-check-cases flow-image flow-clean flow-force \
  compare-builds compare-builds-case
.DELETE_ON_ERROR:
flow-force:

# Writes the hashes of files $(1) and the words $(2) to the stamp, if they changed.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new.$$$$$$$$ && \
	if cmp -s $@.new.$$$$$$$$ $@; then rm $@.new.$$$$$$$$; else mv $@.new.$$$$$$$$ $@; echo "$(notdir $@): inputs changed"; fi
endef

# SYNTHESIS
$(FLOW_BUILD)/synth.stamp: flow-force
	$(call flow_stamp,$(flow_rtl) flow/config.mk flow/synth.tcl,$(flow_rtl))

$(flow_synth)/1_synth.odb: $(FLOW_BUILD)/synth.stamp
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))/orfs \
	  VERILOG_FILES="$(abspath $(flow_rtl))" DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
	  NUM_CORES=$(THREADS) clean_synth synth
	touch $@

flow-synth: $(flow_synth)/1_synth.odb

# OPENROAD STAGES
# A stage's database depends on its stamp alone, so an input that is rebuilt with the same
# content stops the chain there. Arguments: database, script, inputs beyond the common ones.
define flow_stage
$(flow_work)/$(1).stamp: flow-force $(3)
	$$(call flow_stamp,flow/$(2).tcl $(flow_common) $(3),OUTLINE=$(OUTLINE))

$(flow_work)/$(1).odb: $(flow_work)/$(1).stamp
	FLOW_SCAN_FREE=1 $(OPENROAD) -no_init -threads $(THREADS) -exit flow/$(2).tcl > $(flow_work)/$(1).log 2>&1 || { tail -20 $(flow_work)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,2_floorplan,floorplan,$(flow_synth)/1_synth.odb))
$(eval $(call flow_stage,3_scan_swap,scan_swap,$(flow_work)/2_floorplan.odb))
$(eval $(call flow_stage,4_pdn,pdn,$(flow_work)/3_scan_swap.odb))
$(eval $(call flow_stage,5_global_place,place,$(flow_work)/4_pdn.odb))
$(eval $(call flow_stage,6_scan_stitch,scan_stitch,$(flow_work)/5_global_place.odb))
$(eval $(call flow_stage,6_legal,legalize,$(flow_work)/6_scan_stitch.odb))
$(eval $(call flow_stage,7_place,resize,$(flow_work)/6_legal.odb))

flow-floorplan: $(flow_work)/2_floorplan.odb
flow-legal: $(flow_work)/6_legal.odb
flow-place: $(flow_work)/7_place.odb

# CONGESTION
flow-congestion: $(flow_work)/7_place.odb
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/congestion.tcl > $(flow_work)/8_congestion.log 2>&1 || { tail -20 $(flow_work)/8_congestion.log; exit 1; }

# CHECKS AND PICTURE
FLOW_CHECK_DB ?= $(flow_work)/7_place.odb
FLOW_CHECK_STAGE ?= placed

flow-check: $(FLOW_CHECK_DB)
	$(OPENROAD) -no_init -exit -python flow/check_floorplan.py --settings flow/settings.tcl \
	  --chains $(flow_work)/scan_chains.tsv --outline $(OUTLINE) --stage $(FLOW_CHECK_STAGE) $(FLOW_CHECK_DB)

# OpenROAD's save_image writes nothing on this machine (GUI-0078), so KLayout draws the picture.
flow-image: $(flow_work)/7_place.odb
	$(PYTHON_EXE) flow/image.py $(flow_work)/7_place.def $(flow_work)/$(OUTLINE)_place.png

flow-clean:
	rm -rf $(FLOW_BUILD)

# The floorplan check must refuse each bad case under tests/cases.
flow-check-cases:
	! $(OPENROAD) -no_init -exit -python flow/check_floorplan.py --settings tests/cases/settings_topmetal2.tcl \
	  --chains $(flow_work)/scan_chains.tsv $(FLOW_CHECK_DB)
	! $(OPENROAD) -no_init -exit -python flow/check_floorplan.py --settings tests/cases/settings_unparsed.tcl \
	  --chains $(flow_work)/scan_chains.tsv $(FLOW_CHECK_DB)
	! $(OPENROAD) -no_init -exit -python flow/check_floorplan.py --chains tests/cases/no_chains.tsv tests/cases/pin_outside_window.def

# DATABASE CHECKS
# Legal macros and every supply pin on a net; constraints are judged by signoff --early.
flow-database-check: $(FLOW_CHECK_DB)
	CHECK_DB=$(abspath $(FLOW_CHECK_DB)) $(OPENROAD) -no_init -exit flow/ci_checks.tcl > $(flow_work)/database_check.log 2>&1 \
	  || { grep '^CHECK' $(flow_work)/database_check.log; exit 1; }
	@grep '^CHECK' $(flow_work)/database_check.log

# The database check must refuse a copy with a macro moved onto another and a supply pin off its net.
flow-database-check-cases: $(FLOW_CHECK_DB)
	CHECK_DB=$(abspath $(FLOW_CHECK_DB)) BROKEN_DB=$(abspath $(flow_work))/broken.odb \
	  $(OPENROAD) -no_init -exit tests/cases/break_database.tcl > $(flow_work)/broken.log 2>&1
	! CHECK_DB=$(abspath $(flow_work))/broken.odb $(OPENROAD) -no_init -exit flow/ci_checks.tcl > $(flow_work)/database_check_case.log 2>&1
	@grep '^CHECK FAIL' $(flow_work)/database_check_case.log

# OUTLINE PIN COMPARISON
# West, north and south pins must not move between the outlines; east pins move with the edge.
flow-compare-pins: $(FLOW_BUILD)/base/7_place.odb $(FLOW_BUILD)/narrow/7_place.odb
	$(OPENROAD) -no_init -exit -python flow/compare_pins.py $^

# The comparison must refuse a layout whose north pins have moved.
flow-compare-pins-case: $(FLOW_BUILD)/base/7_place.odb
	! $(OPENROAD) -no_init -exit -python flow/compare_pins.py $< tests/cases/pin_outside_window.def

# BUILD COMPARISON
# Two builds of one commit must give the same database at every stage. A database is compared by
# its bytes, which repeat whenever its content does: release-5 and release-6 wrote equal files
# from synthesis through legalization, and in the base outline through the third ECO round.
BUILD_A ?= $(FLOW_BUILD)
COMPARE_OUTLINES ?= base narrow
COMPARE_CASE_STAGE ?= 7_place
flow_stages := 2_floorplan 3_scan_swap 4_pdn 5_global_place 6_scan_stitch 6_legal 7_place 8_cts 8_clock 9_route \
  9_eco 9_eco2 9_eco3 9_eco4 9_eco5 9_eco6 9_eco7 9_eco8 10_final
compare_case := $(dir $(FLOW_BUILD))cases/compare

compare-builds:
	$(PYTHON_EXE) flow/compare_builds.py $(BUILD_A) $(BUILD_B) $(addprefix --outline ,$(COMPARE_OUTLINES)) --stages "$(flow_stages)"

# The comparison must pass on a build against itself and fail on a copy of it whose database of
# COMPARE_CASE_STAGE has one cell mirrored, naming that stage.
compare-builds-case: $(flow_work)/$(COMPARE_CASE_STAGE).odb
	rm -rf $(compare_case)
	mkdir -p $(compare_case)/$(OUTLINE)
	ln -s $(abspath $(FLOW_BUILD))/orfs $(abspath $(FLOW_BUILD))/synth.stamp $(compare_case)/
	ln -s $(abspath $(flow_work))/*.odb $(abspath $(flow_work))/*.stamp $(compare_case)/$(OUTLINE)/
	rm $(compare_case)/$(OUTLINE)/$(COMPARE_CASE_STAGE).odb
	CHECK_DB=$(abspath $<) MIRRORED_DB=$(abspath $(compare_case))/$(OUTLINE)/$(COMPARE_CASE_STAGE).odb \
	  $(OPENROAD) -no_init -exit tests/cases/mirror_one_cell.tcl > $(compare_case)/mirror.log 2>&1
	$(PYTHON_EXE) flow/compare_builds.py $(FLOW_BUILD) $(FLOW_BUILD) --outline $(OUTLINE) --stages "$(flow_stages)" \
	  > $(compare_case)/same.log
	! $(PYTHON_EXE) flow/compare_builds.py $(FLOW_BUILD) $(compare_case) --outline $(OUTLINE) --stages "$(flow_stages)" \
	  > $(compare_case)/mirrored.log
	grep -x "first stage that differs: $(OUTLINE)/$(COMPARE_CASE_STAGE) (differs, from the same inputs)" $(compare_case)/mirrored.log
