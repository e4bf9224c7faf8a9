# ----------------------------------------------------------------------------
# model.mk -- Murphi models of the prediction link and cache
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

MODEL_DIR       := build/formal
MODEL_NAMES     := prd_link cache_pipe
MODEL_THREADS   := 4
MODEL_SECONDS   := 300
RUMUR           := rumur
MODEL_CC        := cc
MODEL_CFLAGS    := -O2 -mcx16
MODEL_LDLIBS    := -lpthread

MODEL_RESULTS   := $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))
MODEL_KEPT      := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES) $(addsuffix .c,$(MODEL_NAMES)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model
.SECONDARY: $(MODEL_KEPT)
model: $(MODEL_RESULTS)

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LDLIBS)

# A verifier that runs past the limit fails, and the model must be cut down.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_SECONDS) ./$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep -E "states, .* rules fired" $@
