# PROTOCOL MODELS
# Each model must pass within MODEL_TIMEOUT seconds. Each variant restores
# one protocol choice that the models rejected and must fail with its message.

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_RUMUR   := rumur --deadlock-detection stuck

MODELS := dfi_handover seq_pipeline

# model:constant:value:expected messages, with + for a space and | between them
MODEL_VARIANTS := \
  dfi_handover:GRANT_WITHOUT_READS:false:controller+read+data+delivered+to+the+engine \
  dfi_handover:RECOVERY_ONLY_AFTER_ACT:false:PREab+inside+tRFC \
  dfi_handover:RETURN_MARGIN:0:engine+read+data+delivered+to+the+controller \
  dfi_handover:MC_RESET_CYCLES:3:PREab+inside+tRFC|read+data+the+controller+did+not+ask+for \
  seq_pipeline:COMPLETE_AT_POP:false:every+unfinished+row+has+its+row_last+on+the+way \
  seq_pipeline:CLOSE_THROUGH_SPINE:false:buffer+written+while+it+holds+an+unfinished+row \
  seq_pipeline:CREDITS_KEPT_ON_ABORT:false:no+credit+comes+back+while+a+read|an+open+row+owns+its+buffer \
  seq_pipeline:RESTART_AFTER_WINDOW:false:read+data+with+no+tag

.PHONY: model model-check model-variants

model: model-check model-variants

$(MODEL_DIR):
	mkdir -p $@

model-check: | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@set -e; for name in $(MODELS); do \
	  $(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/$$name.m; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: FAIL, see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$name.log), $$seconds s"; \
	done

model-variants: | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@set -e; failed=0; \
	for entry in $(foreach variant,$(MODEL_VARIANTS),'$(variant)'); do \
	  name=$$(echo "$$entry" | cut -d: -f1); \
	  constant=$$(echo "$$entry" | cut -d: -f2); \
	  value=$$(echo "$$entry" | cut -d: -f3); \
	  message=$$(echo "$$entry" | cut -d: -f4 | tr '+' ' '); \
	  variant=$$name.$$constant; \
	  sed "s/^\(  $$constant: *\)[a-z0-9]*;/\1$$value;/" model/$$name.m > $(MODEL_DIR)/$$variant.m; \
	  if cmp -s model/$$name.m $(MODEL_DIR)/$$variant.m; then \
	    echo "variant $$variant: FAIL, constant not found"; failed=1; continue; \
	  fi; \
	  $(MODEL_RUMUR) --threads 1 --quiet --output $(MODEL_DIR)/$$variant.c $(MODEL_DIR)/$$variant.m; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$variant $(MODEL_DIR)/$$variant.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$variant > $(MODEL_DIR)/$$variant.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -E "$$message" $(MODEL_DIR)/$$variant.log; then \
	    echo "variant $$variant: rejected as expected ($$message)"; \
	  else \
	    echo "variant $$variant: FAIL, expected \"$$message\", see $(MODEL_DIR)/$$variant.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
