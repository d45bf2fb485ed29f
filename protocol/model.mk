# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off
MODEL_CC := cc -O2 -mcx16

MODEL_PASS := lsu_messages pointer_loop
MODEL_FAIL := lsu_messages-loss_ends_epoch lsu_messages-silent_rejections \
              pointer_loop-other_slices_cancel pointer_loop-b_keeps_cancelled_a \
              pointer_loop-silent_rejections
MODEL_OPTIONS := pointer_loop-ungated_cancel

# Each failing variant must stop on its own error, not on any other.
MODEL_EXPECT_lsu_messages-loss_ends_epoch := op took effect out of stream order
MODEL_EXPECT_lsu_messages-silent_rejections := liveness property .* violated
MODEL_EXPECT_pointer_loop-other_slices_cancel := op took effect out of stream order
MODEL_EXPECT_pointer_loop-b_keeps_cancelled_a := invariant .* failed
MODEL_EXPECT_pointer_loop-silent_rejections := liveness property .* violated

.PHONY: model model-options

model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)

model-options: $(MODEL_OPTIONS:%=$(MODEL_DIR)/%.pass)

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# SOURCES

$(MODEL_DIR)/%.m: protocol/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# model_variant NAME, MODEL, CONSTANT=VALUE ...
define model_variant
$(MODEL_DIR)/$(1).m: protocol/$(2).m
	@mkdir -p $(MODEL_DIR)
	sed $(foreach setting,$(3),-e 's/^  $(firstword $(subst =, ,$(setting))): *[a-z]*;/  $(subst =,: ,$(setting));/') $$< > $$@
	$(foreach setting,$(3),grep -q '^  $(subst =,: ,$(setting));' $$@ &&) true
endef

$(eval $(call model_variant,lsu_messages-loss_ends_epoch,lsu_messages,LOSS_ENDS_EPOCH=true))
$(eval $(call model_variant,lsu_messages-silent_rejections,lsu_messages,SILENT_REJECTIONS=true))
$(eval $(call model_variant,pointer_loop-other_slices_cancel,pointer_loop,OWN_REJECTIONS_CANCEL=false))
$(eval $(call model_variant,pointer_loop-b_keeps_cancelled_a,pointer_loop,B_KEEPS_CANCELLED_A=true))
$(eval $(call model_variant,pointer_loop-ungated_cancel,pointer_loop,CANCEL_GATES_BANK=false))

# The liveness check of the full cycle model needs more than five minutes to
# fail, so this variant also drops the register writes and the stale buffer
# starts.
$(eval $(call model_variant,pointer_loop-silent_rejections,pointer_loop,SILENT_REJECTIONS=true CONFIG_WRITES=false STALE_BUFFER_STARTS=false))

# VERIFIERS

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# RUNS

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@grep -A 2 '^State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1
	@touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log; test $$? -eq 1
	grep -q '$(MODEL_EXPECT_$*)' $(MODEL_DIR)/$*.log
	@echo "$* fails as expected: $$(grep -m 1 '$(MODEL_EXPECT_$*)' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@
