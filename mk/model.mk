# Reference model tests and vectors, and the Murphi models of deskew and reorder

MODEL_OUT := $(BUILD)/model
MODEL_PYTHON ?= python3

.PHONY: model model-test vectors

model-test:
	@if $(MODEL_PYTHON) -c 'import pytest' 2>/dev/null; then \
	  $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model tests/flow; \
	else \
	  $(MODEL_PYTHON) -m unittest discover -s tests/model && $(MODEL_PYTHON) -m unittest discover -s tests/flow; \
	fi

vectors:
	$(MODEL_PYTHON) -m model vectors tests/cases

# MURPHI MODELS
# Each variant switches rules off by their constants and must find its counterexample.

MURPHI_OUT := $(MODEL_OUT)/murphi
MURPHI_CHECK := model/murphi/check.sh
MESSAGES := model/murphi/deskew_messages.m
PIPELINE := model/murphi/deskew_pipeline.m

model:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	$(MURPHI_CHECK) $(MESSAGES) messages pass $(MURPHI_OUT)
	$(MURPHI_CHECK) $(MESSAGES) messages_no_window "lanes aligned to markers of different rounds" $(MURPHI_OUT) WINDOW_RULE=false LOCKED_ONLY=false ROUND_START=false
	$(MURPHI_CHECK) $(MESSAGES) messages_any_lock "SKEW_ERROR only for skew past the accepted limit" $(MURPHI_OUT) LOCKED_ONLY=false
	$(MURPHI_CHECK) $(MESSAGES) messages_any_marker "SKEW_ERROR only for skew past the accepted limit" $(MURPHI_OUT) ROUND_START=false
	$(MURPHI_CHECK) $(PIPELINE) pipeline pass $(MURPHI_OUT)
	$(MURPHI_CHECK) $(PIPELINE) pipeline_no_window_skew "unread row overwritten" $(MURPHI_OUT) WINDOW_RULE=false LOCKED_ONLY=false ROUND_START=false LATE_LOCK=false LOSSES=0
	$(MURPHI_CHECK) $(PIPELINE) pipeline_no_window_late "lanes aligned to markers of different rounds" $(MURPHI_OUT) WINDOW_RULE=false LOCKED_ONLY=false ROUND_START=false SKEW_MAX=1 LOSSES=0
	$(MURPHI_CHECK) $(PIPELINE) pipeline_any_lock "unread row overwritten" $(MURPHI_OUT) LOCKED_ONLY=false
	$(MURPHI_CHECK) $(PIPELINE) pipeline_margin_1 "row read and written at one edge" $(MURPHI_OUT) LIMIT=3 ACCEPTED=2
