# ------------------------------------------------------------------
# Makefile : build, check and hand-off targets
# ------------------------------------------------------------------

SHELL    := /bin/bash
REVISION ?= base
LEVEL    := mcb_$(REVISION)
CONFIG   := signoff/$(LEVEL).toml

.PHONY: all ci model docs early signoff-function signoff clean

all: place

include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------

model:
	$(MAKE) -C proto model

# ------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------

docs:
	for file in README.rst doc/*.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning "$$file" /dev/null || exit 1; \
	done

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/$(LEVEL).function

signoff: final check-floorplan check-xprop
	$(MAKE) check-vt check-scan CHECKS_STAGE=final
	signoff run $(CONFIG)

early: $(PNR_DIR)/place/mcb.def
	signoff run $(CONFIG) --early $(PNR_DIR)/place/mcb.def

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: docs signoff-function place check-floorplan check-floorplan-cases check-xprop check-vt check-scan check-cases eqcheck-place early

clean:
	rm -rf build/$(LEVEL) build/signoff
