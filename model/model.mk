# protocol models, run by hand with make model
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_RUNS := request_grant request_grant_restart reorder_pipeline

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)

# The restart run takes the smaller window, since the full one runs past
# five minutes.
$(MODEL_DIR)/request_grant_restart.m: model/request_grant.m model/model.mk
	@mkdir -p $(@D)
	sed -e 's/^  WINDOW: 3;/  WINDOW: 2;/' -e 's/^  RESTARTS: false;/  RESTARTS: true;/' $< > $@
	grep -q '^  WINDOW: 2;' $@ && grep -q '^  RESTARTS: true;' $@

$(MODEL_DIR)/%.m: model/%.m model/model.mk
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model $*"
	@start=$$(date +%s); \
	if ! $< > $@.run 2>&1; then \
	  grep -A3 'error trace for' $@.run; \
	  sed -n '/^Status:/,$$p' $@.run | grep -v '^$$'; \
	  echo "model $* failed, trace in $@.run"; \
	  exit 1; \
	fi; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $@.run; \
	mv $@.run $@
	@sed -n '/^State Space Explored:/,$$p' $@ | grep -v '^$$'
