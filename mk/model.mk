MODEL_DIR := $(BUILD)/model
MODEL_THREADS := $(shell n=$$(nproc); echo $$(( n < 4 ? n : 4 )))
MODEL_TIME_LIMIT := 300
MODELS := fbm_messages fbm_page_pipeline

RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off --set-capacity 1073741824

# $(call check_model,MODEL,SOURCE,LOG) generates, compiles and runs one verifier. A time-out,
# a crash or a log without the pass line fails.
define check_model
@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
@mkdir -p $(dir $(3))
rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(2)
gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
@start=$$(date +%s); \
timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(3) 2>&1; status=$$?; \
echo "$(1): $$(grep -E 'states, [0-9]+ rules fired' $(3)), exit $$status after $$(( $$(date +%s) - start )) s"; \
if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
grep -E '(failed|violated)$$|error\(s\) found|No error found' $(3) | head -3; \
[ $$status -eq 0 ] && grep -q 'No error found' $(3)
endef

model: $(MODELS:%=model-%)

$(MODELS:%=model-%): model-%: model/%.m
	$(call check_model,$*,$<,$(MODEL_DIR)/$*.log)

# RULE VARIANTS
# Each variant puts back one fault, from the design review or from the page table pipeline, and
# must fail on the property named here. Its rule trace is written to tests/cases for the testbench.

VARIANTS := claim_keeps_unnamed late_start_joins release_frees_claimed stale_entry_credit \
    duplicate_replaces no_request_stall quarter_start_stall stall_behind_start no_read_clear_view \
    promise_during_allocation lost_read_report wait_in_order fixed_order timeout_ignores_restart \
    join_age_lag

claim_keeps_unnamed_model := fbm_messages
claim_keeps_unnamed_edit := -e '/free_page(q, s.page);/d'
claim_keeps_unnamed_property := every page has exactly one owner

late_start_joins_model := fbm_messages
late_start_joins_edit := -e '/-- late start into a claimed entry/{n;s/free_at_end\[q\]\[p\] := true;/table[hit].slot[q].state := S_WRITING; table[hit].slot[q].page := p;/}'
late_start_joins_property := row counts match the rows still to read

release_frees_claimed_model := fbm_messages
release_frees_claimed_edit := -e '/rule "ROI"/,/rule "timeout"/s/elsif table\[hit\].claimed then/elsif table[hit].claimed \& mask != 0 then/' \
    -e '/assert !table\[x\].claimed "reclaim of a claimed entry";/d'
release_frees_claimed_property := every row in flight belongs to a complete page of a claimed entry

stale_entry_credit_model := fbm_messages
stale_entry_credit_edit := -e 's/free_entries() > promised()/free_entries() > 0/'
stale_entry_credit_property := credits never exceed free entries

duplicate_replaces_model := fbm_messages
duplicate_replaces_edit := -e '/-- duplicate frame keeps the first page/{n;s/free_at_end\[q\]\[p\] := true;/table[hit].slot[q].page := p;/}'
duplicate_replaces_property := every page has exactly one owner

no_request_stall_model := fbm_page_pipeline
no_request_stall_edit := -e 's/  return !stage.valid;/  return true;/'
no_request_stall_property := discarded frame end for a page with another owner

quarter_start_stall_model := fbm_page_pipeline
quarter_start_stall_edit := -e 's/  return !stage.valid;/  return true;/' \
    -e 's/return fe_count\[r - 1\] > 0;/return fe_count[r - 1] > 0 \& !(stage.valid \& stage.kind = K_START \& stage.quarter = r - 1);/'
quarter_start_stall_property := one entry per event

stall_behind_start_model := fbm_page_pipeline
stall_behind_start_edit := -e 's/  return !stage.valid;/  return !(stage.valid \& stage.kind = K_START);/'
stall_behind_start_property := request matches a freed entry

no_read_clear_view_model := fbm_page_pipeline
no_read_clear_view_edit := -e '/-- read clear seen by the match/,/endif;/d'
no_read_clear_view_property := request matches a freed entry

promise_during_allocation_model := fbm_page_pipeline
promise_during_allocation_edit := -e 's/ & !allocating\[y\]//'
promise_during_allocation_property := a promised entry is free

lost_read_report_model := fbm_page_pipeline
lost_read_report_edit := -e 's/if rows_of(q, flight\[q\]\[l\].page) = 0 then/if rows_of(q, flight[q][l].page) = 0 \& !(q = 1 \& rd[0][0]) then/'
lost_read_report_property := every held page has a way back to the free map

wait_in_order_model := fbm_page_pipeline
wait_in_order_edit := -e 's/!parked\[q\]\.ready & queue_count/!parked[q].valid \& queue_count/'
wait_in_order_property := a waiting item holds back an issuable one

fixed_order_model := fbm_page_pipeline
fixed_order_edit := -e 's/r := (turn + k) % REQUESTERS;/r := k - 1;/'
fixed_order_property := a waiting request is granted within one round

timeout_ignores_restart_model := fbm_page_pipeline
timeout_ignores_restart_edit := -e 's/if record_live(view\[x\]) & !claimed_before\[x\] & expired\[x\] then/if record_live(view[x]) \& !claimed_before[x] then/'
timeout_ignores_restart_property := timeout of an entry with a page being written

join_age_lag_model := fbm_page_pipeline
join_age_lag_edit := -e '/age_restart\[x\] := true;/d'
join_age_lag_property := timeout of an entry with a page being written

model-variants: $(VARIANTS:%=variant-%)

# A variant runs on one thread, because several threads can report a different one of two
# counterexamples of equal length from run to run.
$(VARIANTS:%=variant-%): MODEL_THREADS := 1

$(VARIANTS:%=variant-%): variant-%:
	@mkdir -p $(MODEL_DIR)/variants
	sed $($*_edit) model/$($*_model).m > $(MODEL_DIR)/variants/$*.m
	@! cmp -s model/$($*_model).m $(MODEL_DIR)/variants/$*.m || { echo "$*: the edit changed nothing"; exit 1; }
	$(call check_model,variants/$*,$(MODEL_DIR)/variants/$*.m,$(MODEL_DIR)/variants/$*.log) && \
	    { echo "$*: passed, but must fail"; exit 1; } || true
	@grep -qF '$($*_property)' $(MODEL_DIR)/variants/$*.log || { echo "$*: did not fail on \"$($*_property)\""; exit 1; }
	@{ echo "Generated by make model-variants from model/$($*_model).m with the rule variant $*."; \
	   echo; \
	   grep -E '^(Startstate|Rule) .* fired\.$$' $(MODEL_DIR)/variants/$*.log; \
	   grep -m 1 -F '$($*_property)' $(MODEL_DIR)/variants/$*.log | sed 's/^[[:space:]]*//; s|$(MODEL_DIR)/||'; \
	 } > tests/cases/model_$*.txt
	@echo "$*: fails on \"$($*_property)\" as intended, trace in tests/cases/model_$*.txt"

.PHONY: model $(MODELS:%=model-%) model-variants $(VARIANTS:%=variant-%)
