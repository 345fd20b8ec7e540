# PROTOCOL MODELS
MURPHI_DIR    := build/murphi
MURPHI_MODELS := vsc_messages vsc_pipeline vsc_reset_handshake
MURPHI_LIMIT  := 300

.PHONY: model
model: $(addprefix $(MURPHI_DIR)/,$(MURPHI_MODELS))
	@for m in $(MURPHI_MODELS); do \
	  echo "model $$m"; \
	  timeout $(MURPHI_LIMIT) $(MURPHI_DIR)/$$m > $(MURPHI_DIR)/$$m.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MURPHI_DIR)/$$m.log; \
	  if [ $$status -eq 124 ]; then echo "model $$m: over $(MURPHI_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_DIR)/$$m.log; then \
	    grep -A4 "error trace for\|Status:" $(MURPHI_DIR)/$$m.log; exit 1; \
	  fi; \
	done

$(MURPHI_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MURPHI_DIR)
	rumur --threads 2 --deadlock-detection stuck --pack-state off --output $@ $<

$(MURPHI_DIR)/%: $(MURPHI_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
