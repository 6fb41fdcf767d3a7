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
