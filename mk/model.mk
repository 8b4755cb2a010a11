# ------------------------------------------------------------------
# model.mk
# Murphi model checks of the link and tag pipeline
# ------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
RUMUR         := rumur
MODEL_CC      := cc -O2 -mcx16

# link sizes: the file holds the sector size, sed gives the restart size
LINK_SECTOR   := -e ''
LINK_RESTART  := -e 's/^\(  SECTOR_LINES *: \)2;/\11;/' -e 's/^\(  RESETS *: \)0;/\13;/'
PIPE_SIZE     := -e ''

# $(1) run name, $(2) model file, $(3) sed edits, which must change the file
define model_build
	mkdir -p $(MODEL_BUILD)
	sed $(3) $(MODEL_SOURCE)/$(2) > $(MODEL_BUILD)/$(1).m
	$(if $(filter-out -e '',$(3)),! cmp -s $(MODEL_SOURCE)/$(2) $(MODEL_BUILD)/$(1).m)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# a passing run exits 0 within the limit and reports no error
define model_pass
	$(call model_build,$(1),$(2),$(3))
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$(1).log; echo "MODEL FAIL $(1)"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@echo "MODEL PASS $(1): $$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# a weakened run must stop on an error of its own, not on a crash or the limit
define model_fault
	$(call model_build,$(1),$(2),$(3))
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log; then \
	  echo "MODEL FAULT FOUND $(1): $$(grep -A2 'error trace for\|violated' $(MODEL_BUILD)/$(1).log | grep -v '^--' | sed -n 's/^[[:space:]]\+//p' | head -1)"; \
	else \
	  tail -20 $(MODEL_BUILD)/$(1).log; echo "MODEL FAULT MISSED $(1) (exit $$status)"; exit 1; \
	fi
endef

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "MODEL FAIL $(RUMUR) not found (Debian package rumur)"; exit 1; }

model: model-tool
	$(call model_pass,vct_link_sector,vct_link.m,$(LINK_SECTOR))
	$(call model_pass,vct_link_restart,vct_link.m,$(LINK_RESTART))
	$(call model_pass,vct_pipe,vct_pipe.m,$(PIPE_SIZE))

# ------------------------------------------------------------------
# Weakened variants, each named after its testbench case
# ------------------------------------------------------------------

model-faults: model-tool
	$(call model_fault,stale_start_word,vct_link.m,$(LINK_RESTART) -e 's/^\(  START_CHECK *: \)2;/\10;/')
	$(call model_fault,start_word_of_earlier_restart,vct_link.m,$(LINK_RESTART) -e 's/^\(  START_CHECK *: \)2;/\11;/')
	$(call model_fault,writeback_before_miss,vct_link.m,$(LINK_SECTOR) -e 's/^\(  LINE_ORDER *: \)true;/\1false;/')
	$(call model_fault,lookup_after_insert,vct_link.m,$(LINK_SECTOR) -e 's/^\(  ADDRESS_ORDER *: \)true;/\1false;/')
	$(call model_fault,lookup_behind_line_read,vct_pipe.m,-e 's/^\(  LINE_BLOCK *: \)true;/\1false;/')
	$(call model_fault,same_set_back_to_back,vct_pipe.m,-e 's/^\(  PIPE_SET_CHECK *: \)true;/\1false;/')
	$(call model_fault,last_token_race,vct_pipe.m,-e 's/^\(  RESERVE_IN_FLIGHT *: \)true;/\1false;/')
	$(call model_fault,miss_passes_writeback,vct_pipe.m,-e 's/^\(  TOKEN_PRIORITY *: \)true;/\1false;/')
	$(call model_fault,entry_freed_at_read,vct_pipe.m,-e 's/^\(  FREE_AFTER_DATA *: \)true;/\1false;/')
	$(call model_fault,insert_evicts_dirty_line,vct_pipe.m,-e 's/^\(  ONE_PAYLOAD_WORD *: \)true;/\1false;/')
	$(call model_fault,writeback_lines_out_of_order,vct_pipe.m,-e 's/^\(  WRITEBACK_LINE_ORDER *: \)false;/\1true;/')
