# ------------------------------------------------------------------
# model.mk
# Murphi model checks of the link and tag pipeline
# ------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
FAULT_THREADS := 1
MODEL_LIMIT   := 300
RUMUR         := rumur
MODEL_CC      := cc -O2 -mcx16

# link sizes: the file holds the sector size, sed gives the restart size
LINK_SECTOR   := -e ''
LINK_RESTART  := -e 's/^\(  SECTOR_LINES *: \)2;/\11;/' -e 's/^\(  RESETS *: \)0;/\13;/'
PIPE_SIZE     := -e ''

# a variant turns one rule off
link_switch    = -e 's/^\(  $(1) *: \)true;/\1false;/'
link_start     = -e 's/^\(  START_CHECK *: \)2;/\1$(1);/'
pipe_switch    = -e 's/^\(  $(1) *: \)true;/\1false;/'

# $(1) run name, $(2) model file, $(3) sed edits, which must change the file,
# $(4) threads
define model_build
	mkdir -p $(MODEL_BUILD)
	sed $(3) $(MODEL_SOURCE)/$(2) > $(MODEL_BUILD)/$(1).m
	$(if $(filter-out -e '',$(3)),! cmp -s $(MODEL_SOURCE)/$(2) $(MODEL_BUILD)/$(1).m)
	$(RUMUR) --quiet --threads $(4) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# a passing run exits 0 within the limit and reports no error
define model_pass
	$(call model_build,$(1),$(2),$(3),$(MODEL_THREADS))
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { tail -40 $(MODEL_BUILD)/$(1).log; echo "MODEL FAIL $(1)"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@echo "MODEL PASS $(1): $$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# A weakened run must stop on the error $(4), not on another, a crash or the
# limit. It runs on one thread, so that the search, and with it the first
# error and its trace, is the same in every run.
define model_fault
	$(call model_build,$(1),$(2),$(3),$(FAULT_THREADS))
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log \
	   && grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -qF '$(4)'; then \
	  echo "MODEL FAULT FOUND $(1): $(4)"; \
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
	$(call model_fault,stale_start_word,vct_link.m,$(LINK_RESTART) $(call link_start,0),request without a request-queue credit)
	$(call model_fault,start_word_of_earlier_restart,vct_link.m,$(LINK_RESTART) $(call link_start,1),request without a request-queue credit)
	$(call model_fault,writeback_before_miss,vct_link.m,$(call link_switch,LINE_ORDER),MISS leaves old data in memory)
	$(call model_fault,lookup_after_insert,vct_link.m,$(call link_switch,ADDRESS_ORDER),read overtakes the write of its data-array line)
	$(call model_fault,lookup_behind_line_read,vct_pipe.m,$(call pipe_switch,LINE_BLOCK),response overtakes an earlier response of its line)
	$(call model_fault,lookup_behind_new_entry,vct_pipe.m,$(call pipe_switch,W_BLOCK),response overtakes an earlier response of its line)
	$(call model_fault,same_set_back_to_back,vct_pipe.m,$(call pipe_switch,PIPE_SET_CHECK),T2 decides on a row that an earlier request has changed)
	$(call model_fault,issue_beside_row_write,vct_pipe.m,$(call pipe_switch,WRITE_SLOT),tag port read and written in one cycle)
	$(call model_fault,last_entry_race,vct_pipe.m,$(call pipe_switch,RESERVE_IN_FLIGHT),PMT allocation fails after issue)
	$(call model_fault,entry_freed_at_data,vct_pipe.m,$(call pipe_switch,RELEASE_AT_SEND),PMT entry allocated while a line slot holds its line)
	$(call model_fault,read_without_slot,vct_pipe.m,$(call pipe_switch,SLOT_CHECK),read command loaded with no free line slot)
	$(call model_fault,writeback_lines_out_of_order,vct_pipe.m,$(call pipe_switch,SLOT_ENTRY_ORDER),WRITEBACK lines of one INSERT leave out of line order)
	$(call model_fault,write_after_write,vct_pipe.m,$(call pipe_switch,WRITE_GAP),write command in the cycle that carries beat 1 of a write)
	$(call model_fault,insert_evicts_dirty_line,vct_pipe.m,$(call pipe_switch,ONE_PAYLOAD_WORD),more than one PMT payload write in a cycle)
