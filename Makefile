# ------------------------------------------------------------------
# Makefile : build, check and hand-off targets
# ------------------------------------------------------------------

SHELL    := /bin/bash
REVISION ?= base
LEVEL    := mcb_$(REVISION)
CONFIG   := signoff/$(LEVEL).toml

.PHONY: all ci model docs early signoff-function signoff signoff-level clean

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

LEVELS := base final

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL).function

# Every level is rebuilt and judged. The base's layout is built first,
# because the final's pins and outline are compared with it, and then both
# levels are judged side by side, each with its own log. A level that fails
# does not stop the other. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory REVISION=base final
	@mkdir -p build/signoff-logs
	@for revision in $(LEVELS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision CHECKS_OUT=build/checks/mcb_$$revision signoff-level \
	    > build/signoff-logs/mcb_$$revision.log 2>&1 \
	    && echo "=== mcb_$$revision passed" >> build/signoff-logs/mcb_$$revision.log \
	    || echo "=== mcb_$$revision FAILED" >> build/signoff-logs/mcb_$$revision.log & \
	done; \
	wait; \
	for revision in $(LEVELS); do echo "=== mcb_$$revision"; cat build/signoff-logs/mcb_$$revision.log; done; \
	failed=$$(cat build/signoff-logs/*.log | grep -c '^=== mcb_.* FAILED$$'); \
	echo "$$failed of $(words $(LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]

# Besides the sign-off run, each level runs the project's own checks on the
# routed layout and writes the hand-off views with their load step.
signoff-level: final check-floorplan check-xprop
	$(MAKE) check-vt check-scan CHECKS_STAGE=final
	$(MAKE) clock-report clock-report-case
	@failed=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) handoff handoff-case || failed=1; \
	exit $$failed

# The metal-only ECO's rehearsal (tools/pnr.mk) has its own configuration
# for each level, with that level's limits and a [frozen] table against its
# routed layout. It is no release level and stays out of make signoff.
ECO_CHECKS       := frozen,equiv,rtl,timing,routing,drc,lvs
ECO_SIGNOFF_JOBS ?= 3

.PHONY: signoff-eco
signoff-eco: eco-synth eco-metal
	signoff run signoff/$(LEVEL)_eco.toml --only $(ECO_CHECKS) -j $(ECO_SIGNOFF_JOBS) --out build/signoff/$(LEVEL)_eco

# ------------------------------------------------------------------
# Static IR drop map
# ------------------------------------------------------------------

# A picture of each rail's drop from the sign-off IR check's voltage files,
# a reading aid for the drop map (scripts/drop_map.py). The check runs at
# SS, whose supply in the kit is 0.63 V; the colour scale tops at 16 mV.
DROP_MAP_IR ?= build/signoff/$(LEVEL)/ir
DROP_MAP_MV ?= 16

.PHONY: drop-map
drop-map:
	@mkdir -p build/$(LEVEL)/ir
	@for rail in VDD VSS; do \
	  python3 scripts/drop_map.py $(DROP_MAP_IR)/$$rail.voltage.csv build/$(LEVEL)/ir/drop_$$rail.png \
	    $(DROP_MAP_MV) 0.63 || exit 1; \
	done

early: $(PNR_DIR)/spares/mcb.odb
	signoff run $(CONFIG) --early $(PNR_DIR)/spares/mcb.def

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Steps for every level. The checks' own bad-input cases run on the base,
# whose bench the bad clock-crossing FIFO's expected message comes from,
# and the late-synchronizer check runs on the final, the longer bench, to
# even out the two levels' times.
CI_LEVEL_STEPS := signoff-function place check-floorplan check-xprop check-vt check-scan equivalence early
CI_BASE_STEPS  := docs $(CI_LEVEL_STEPS) check-floorplan-cases check-cases check-cdc-case \
                  check-handshake check-handshake-case
CI_FINAL_STEPS := $(CI_LEVEL_STEPS) check-cdc check-bench-cases

# The levels run side by side, each with its own log and check outputs, so
# that CI takes about as long as one level. Every step runs, also after a
# failure. The logs are shown in turn and the last line counts the steps.
ci:
	@mkdir -p build/ci
	@for level in $(LEVELS); do \
	  case $$level in \
	    base) steps="$(CI_BASE_STEPS)" ;; \
	    *)    steps="$(CI_FINAL_STEPS)" ;; \
	  esac; \
	  ( for step in $$steps; do \
	      echo "=== $$step mcb_$$level"; \
	      if $(MAKE) --no-print-directory REVISION=$$level CHECKS_OUT=build/checks/mcb_$$level $$step; then \
	        echo "=== $$step mcb_$$level passed"; \
	      else \
	        echo "=== $$step mcb_$$level FAILED"; \
	      fi; \
	    done ) > build/ci/mcb_$$level.log 2>&1 & \
	done; \
	wait; \
	for level in $(LEVELS); do cat build/ci/mcb_$$level.log; done; \
	passed=$$(cat $(foreach level,$(LEVELS),build/ci/mcb_$(level).log) | grep -c '^=== .* passed$$'); \
	failed=$$(cat $(foreach level,$(LEVELS),build/ci/mcb_$(level).log) | grep -c '^=== .* FAILED$$'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

clean:
	rm -rf build/$(LEVEL) build/signoff
