# Reference model tests and vectors, and the Murphi models of deskew and reorder

MODEL_OUT := $(BUILD)/model
MODEL_PYTHON ?= python3

.PHONY: model model-test vectors

model-test:
	@if $(MODEL_PYTHON) -c 'import pytest' 2>/dev/null; then \
	  $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model; \
	else \
	  $(MODEL_PYTHON) -m unittest discover -s tests/model; \
	fi

vectors:
	$(MODEL_PYTHON) -m model vectors tests/cases
