MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_CC ?= cc -O2 -mcx16
MODEL_TIMEOUT ?= 300

COMMA := ,

.PHONY: model model-faults model-clean

# COMPILE AND RUN
# $(1) model source, $(2) name of the build, $(3) sed edit applied to the source
define model_build
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(1) > $(MODEL_BUILD)/$(2).m
	rumur $(MODEL_BUILD)/$(2).m --output $(MODEL_BUILD)/$(2).c
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# A run passes only on the checker's own pass line, so a crash, a time-out or a
# missing tool fails the target.
define model_pass
	$(call model_build,$(MODEL_DIR)/$(1).m,$(1),)
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$(1).log; \
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
endef

# A fault variant passes when the checker stops with the expected message.
define model_fault
	$(call model_build,$(MODEL_DIR)/$(1).m,$(2),$(3))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; \
	grep -q '1 error(s) found' $(MODEL_BUILD)/$(2).log && \
	grep -q '$(4)' $(MODEL_BUILD)/$(2).log && echo '$(2): $(4)'
endef

model:
	$(call model_pass,slot_protocol)
	$(call model_pass,slot_pipeline)

# FAULT VARIANTS
# Each variant removes one decision of the slot protocol and must fail.
model-faults:
	$(call model_fault,slot_protocol,fault_no_overtake,s/OVERTAKE_FLAG: true;/OVERTAKE_FLAG: false;/,write into the slot being read)
	$(call model_fault,slot_protocol,fault_overtake_wrap,s/OVERTAKE_FLAG: true;/OVERTAKE_FLAG: false;/;/write into the slot being read/d,committed slot holds another packet)
	$(call model_fault,slot_protocol,fault_base_slot,s/KEEP_BASE_SLOT: true;/KEEP_BASE_SLOT: false;/,the slot being read is outside the window)
	$(call model_fault,slot_pipeline,fault_no_bypass_commit,s/READER_BYPASS: true;/READER_BYPASS: false;/,a slot committed for play is never read as missing)
	$(call model_fault,slot_pipeline,fault_no_bypass_query,s/READER_BYPASS: true;/READER_BYPASS: false;/;/a slot committed for play is never read as missing/$(COMMA)+1d,write into the slot being read)
	$(call model_fault,slot_pipeline,fault_read_rate,s/read_wait := true;/read_wait := false;/,channel queue overflow)
	$(call model_fault,slot_pipeline,fault_reader_stuck,s/(r = READ_WORD -> (reading & !read_wait))/(r = READ_WORD -> false)/,liveness property "the reader releases its slot" violated)

model-clean:
	rm -rf $(MODEL_BUILD)
