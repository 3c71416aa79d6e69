# ============================================================================
# model.mk: make target for the protocol models
# ============================================================================

MODEL_DIR ?= model/murphi

.PHONY: model
model:
	MODEL_BUILD=$(CURDIR)/build/model $(MODEL_DIR)/run.sh
