# =============================================================================
# Makefile
# Boulia-MGT build, test and sign-off targets
# =============================================================================

SHELL   := /bin/bash
THREADS ?= 8

.PHONY: all test ci model signoff clean

all: place

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
test:
	signoff run signoff/mgt_top.toml   --only lock,design,bench --out build/signoff/ci_top
	signoff run signoff/mgt_slice.toml --only lock,design,bench --out build/signoff/ci_slice

model:
	$(MAKE) -C model

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------
include flow/flow.mk

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------
clean:
	rm -rf build/mgt_slice build/mgt_top build/signoff
