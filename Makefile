# ------------------------------------------------------------------
# Makefile : build, check and hand-off targets
# ------------------------------------------------------------------

SHELL    := /bin/bash
REVISION ?= base
LEVEL    := mcb_$(REVISION)
CONFIG   := signoff/$(LEVEL).toml

.PHONY: all ci model docs early signoff-function signoff clean

all: place

# A stage depends on the content of its sources, not on their dates, so a
# fresh checkout over a kept build folder redoes only what has changed.
stamped = $(addprefix build/stamps/,$(addsuffix .sha,$(1)))

build/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: FORCE
FORCE:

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

CI_STEPS := docs signoff-function place check-floorplan check-floorplan-cases check-xprop check-vt \
            check-scan check-cases eqcheck-place early

# Every step runs, also after a failure, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/$(LEVEL) build/signoff
