# Acton-RAU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
PYTHON ?= python3
JOBS ?= 4

.PHONY: all model model-check test ci signoff clean
all: test

# Protocol models, outside CI
model:
	$(MAKE) -C formal model

# Reference model self-test
model-check:
	$(PYTHON) model/test_model.py

-include flow/flow.mk
-include flow/top.mk
