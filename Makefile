# Alkmaar-VSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := test

BINS ?= 128
BUILD ?= build

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/vsc.toml

# SIGN-OFF
.PHONY: signoff-lock signoff-function signoff-early signoff

signoff-lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/vsc
