# ============================================================================
# Makefile : build and checks of the rdp block
# ============================================================================

.DEFAULT_GOAL := all
SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD    := build
THREADS  := 4
PYTHON   ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_LIST  := rtl/files.f
RTL_FILES := $(shell sed -e 's://.*::' $(RTL_LIST) 2>/dev/null)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the hashes of its inputs. The stamp is
# rewritten only when a hash changes, because a fresh checkout gives every file
# a new time while the build folder is kept.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Whole build
# ----------------------------------------------------------------------------

# Later stages add themselves as prerequisites of all in their own includes.
.PHONY: all
all: synth

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include tools/synthesis.mk
include tools/equivalence.mk
-include tools/layout.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

CASES_GENERATOR := model/make_cases.py

# The generator writes every case into tests/cases.
.PHONY: cases
cases:
	@if [ ! -f $(CASES_GENERATOR) ]; then echo "cases: $(CASES_GENERATOR) is missing"; exit 1; fi
	$(PYTHON) $(CASES_GENERATOR)
