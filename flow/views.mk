# HAND-OFF VIEWS
# The views of an outline for chip integration, from its final database: GDS, abstract LEF,
# Liberty models at the slow, typical and fast corners, netlist, SPEF at each corner and the
# constraints of each mode. Each is read back by the tool that will use it (flow/views_check.py).

VIEWS_JOBS ?= 4
STA ?= sta

views_dir := $(flow_work)/views
views_final := $(flow_work)/final
views_corners := slow typ fast
views_modes := func shift
views_files := $(addprefix $(views_dir)/cirque_cep,.gds .lef .v $(foreach corner,$(views_corners),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(views_modes),_$(mode).sdc))
views_logs := $(views_dir)/logs

# Runs flow/views.tcl for the target, into log $(1).
define views_run
	@mkdir -p $(views_logs)
	VIEWS_DATABASE=$(views_final)/cirque_cep.odb VIEWS_DIR=$(views_dir) VIEWS_OUTPUT=$@ $(2) \
	  $(OPENROAD) -no_init -threads 1 -exit flow/views.tcl > $(views_logs)/$(1).log 2>&1 || { tail -20 $(views_logs)/$(1).log; exit 1; }
endef

.PHONY: views views-files views-check views-check-cases views-compare-pins views-compare-pins-cases

views:
	$(MAKE) -j$(VIEWS_JOBS) views-files
	$(MAKE) views-check

views-files: $(views_files)

# FINAL STAGE
# A missing input is made by the final stage; one that exists is taken as it is.
views_inputs := $(addprefix $(views_final)/cirque_cep,.odb .gds .v) $(addprefix $(flow_work)/10_final,.spef _slow.spef _fast.spef)

$(views_inputs) &:
	$(MAKE) backend-finish

# COPIES
$(views_dir)/cirque_cep.gds $(views_dir)/cirque_cep.v: $(views_dir)/%: $(views_final)/%
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/cirque_cep_typ.spef: $(flow_work)/10_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/cirque_cep_slow.spef $(views_dir)/cirque_cep_fast.spef: $(views_dir)/cirque_cep_%.spef: $(flow_work)/10_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, MODELS AND CONSTRAINTS
$(views_dir)/cirque_cep.lef: $(views_final)/cirque_cep.odb flow/views.tcl
	$(call views_run,lef,VIEWS_STEP=lef)

$(views_dir)/cirque_cep_%.sdc: $(views_final)/cirque_cep.odb $(views_dir)/cirque_cep_slow.spef $(views_dir)/cirque_cep_fast.spef \
  flow/views.tcl flow/load.tcl flow/settings.tcl constraints/%.sdc
	$(call views_run,sdc_$*,VIEWS_STEP=sdc VIEWS_MODE=$*)

# The model of a corner is measured at the slews of the constraints' drivers, found in a
# session of their own (see flow/views.tcl).
.SECONDARY: $(foreach corner,$(views_corners),$(views_logs)/port_slews_$(corner).tcl)
$(views_logs)/port_slews_%.tcl: $(views_final)/cirque_cep.odb $(views_dir)/cirque_cep_%.spef $(views_dir)/cirque_cep_func.sdc flow/views.tcl
	$(call views_run,slews_$*,VIEWS_STEP=slews VIEWS_CORNER=$*)

$(views_dir)/cirque_cep_%.lib: $(views_final)/cirque_cep.odb $(views_dir)/cirque_cep_%.spef $(views_dir)/cirque_cep_func.sdc \
  $(views_logs)/port_slews_%.tcl flow/views.tcl
	$(call views_run,liberty_$*,VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_SLEWS=$(views_logs)/port_slews_$*.tcl)

# READ-BACK
# The LEF and netlist in OpenROAD, the GDS in KLayout, the models and constraints in OpenSTA,
# the pins of the abstract against the final database; see flow/views_check.py.
views_check = $(PYTHON_EXE) flow/views_check.py --views $(views_dir) --database $(views_final)/cirque_cep.odb \
  --jobs $(VIEWS_JOBS) --openroad $(OPENROAD) --sta $(STA)

views-check: $(views_files)
	$(views_check) --work $(views_logs)/check

# BAD CASES
# Each must fail, and for each of the reasons named after it, separated by semicolons.
views_cases := $(views_logs)/cases

define views_case
	@mkdir -p $(views_cases)
	@if $(1) > $(views_cases)/$(2).log 2>&1; then \
	  echo "$(2): passed, but must fail"; exit 1; \
	elif (set -f; IFS=';'; reasons='$(3)'; for reason in $$reasons; do grep -q -- "$$reason" $(views_cases)/$(2).log || exit 1; done); then \
	  echo "$(2): fails as expected ($(3))"; \
	else \
	  echo "$(2): fails for another reason, see $(views_cases)/$(2).log"; exit 1; \
	fi
endef

views-check-cases: $(views_files)
	@mkdir -p $(views_cases)
	awk -v pin='pkt_tx_data[18]' -f tests/cases/lef_without_pin.awk $(views_dir)/cirque_cep.lef > $(views_cases)/without_pin.lef
	$(call views_case,$(views_check) --only layout --lef $(views_cases)/without_pin.lef --work $(views_cases)/without_pin,lef_without_pin,pkt_tx_data\[18\] (no pin))
	$(call views_case,$(views_check) --only sdc --sdc func=tests/cases/sdc_missing_file.sdc --work $(views_cases)/sdc_missing_file,sdc_missing_file,MISS constraints read alone: 1)
	$(call views_case,$(views_check) --only model --corners fast --model fast=$(views_dir)/cirque_cep_slow.lib --work $(views_cases)/model_corner,model_corner,MISS Liberty model against the block)

# OUTLINE PIN COMPARISON
# The final databases and the abstracts of both outlines: west, north and south pins stay, east
# pins move with the east edge in their order and on their layer. Every pin is listed in the
# report beside each run.
views-compare-pins: $(FLOW_BUILD)/base/final/cirque_cep.odb $(FLOW_BUILD)/narrow/final/cirque_cep.odb \
  $(FLOW_BUILD)/base/views/cirque_cep.lef $(FLOW_BUILD)/narrow/views/cirque_cep.lef
	$(OPENROAD) -no_init -exit -python flow/compare_pins.py --report $(FLOW_BUILD)/pins_final.txt $(word 1,$^) $(word 2,$^)
	$(OPENROAD) -no_init -exit -python flow/compare_pins.py --report $(FLOW_BUILD)/pins_abstract.txt $(word 3,$^) $(word 4,$^)

# A narrow outline made from the base by moving its east edge must pass, and the same with a
# moved north and west pin, two east pins exchanged and one on another layer must fail on each.
views_pin_faults := MISS west, north and south pins moved, of [0-9]*: 2;MISS east pins on another layer, of [0-9]*: 1;MISS east pins out of their order: 2

views-compare-pins-cases: $(views_final)/cirque_cep.odb $(views_dir)/cirque_cep.lef
	@mkdir -p $(views_cases)
	$(OPENROAD) -no_init -exit -python flow/compare_pins.py --edits tests/cases/pins_narrow.txt \
	  --report $(views_cases)/pins_narrow.txt $< $< > $(views_cases)/pins_narrow.log 2>&1 \
	  || { echo "pins_narrow: fails, but must pass"; tail -12 $(views_cases)/pins_narrow.log; exit 1; }
	@echo "pins_narrow: passes as expected"
	$(call views_case,$(OPENROAD) -no_init -exit -python flow/compare_pins.py --edits tests/cases/pins_narrow_moved.txt \
	  --report $(views_cases)/pins_moved_final.txt $< $<,pins_moved_final,$(views_pin_faults))
	$(call views_case,$(OPENROAD) -no_init -exit -python flow/compare_pins.py --edits tests/cases/pins_narrow_moved.txt \
	  --report $(views_cases)/pins_moved_abstract.txt $(word 2,$^) $(word 2,$^),pins_moved_abstract,$(views_pin_faults))
