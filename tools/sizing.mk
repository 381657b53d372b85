# ------------------------------------------------------------------
# sizing.mk : barrier-slot sizing trials
# ------------------------------------------------------------------

# Each trial synthesizes the revision with BARRIER_SLOTS overridden, runs
# the committed layout stages in a trial outline of SIZING_ROWS rows, and
# counts the placed cells after the clock tree and on the routed layout,
# taps, fill and spares excluded. The placed layout's utilization comes
# from the floorplan check, whose verdict a trial outline may miss. The trials run side by side, one folder
# each under build/sizing/rows_ROWS, where the table lands as REVISION.tsv.
SIZING_SLOTS   ?= 19 20 21
SIZING_ROWS    ?= 440
SIZING_THREADS ?= 4
SIZING_ROOT    := build/sizing/rows_$(SIZING_ROWS)
SIZING_TRIALS  := $(foreach slots,$(SIZING_SLOTS),$(SIZING_ROOT)/mcb_$(REVISION)_$(slots))

.PHONY: sizing
sizing: $(addsuffix /count.tsv,$(SIZING_TRIALS))
	@printf 'revision\tslots\trows\tcts_cells\trouted_cells\tplaced_util_pct\tplaced_util_spares_pct\n' \
	  > $(SIZING_ROOT)/$(REVISION).tsv
	@cat $^ >> $(SIZING_ROOT)/$(REVISION).tsv
	@column -t $(SIZING_ROOT)/$(REVISION).tsv

# $(SIZING_ROOT)/mcb_REVISION_SLOTS/count.tsv
$(SIZING_ROOT)/mcb_$(REVISION)_%/count.tsv: $(call stamped,tools/synth.tcl constraints/func.sdc $(SYNTH_DESIGN) $(SYNTH_RTL))
	rm -rf $(@D)/
	mkdir -p $(@D)/synth
	gatesyn tools/synth.tcl -revision $(REVISION) -out $(@D)/synth -threads $(SIZING_THREADS) \
	  -parameter BARRIER_SLOTS=$* > $(@D)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth/synth.log; exit 1; }
	OUTLINE_ROWS=$(SIZING_ROWS) $(MAKE) --no-print-directory REVISION=$(REVISION) PNR_DIR=$(@D) \
	  $(@D)/final/mcb.def > $(@D)/flow.log 2>&1 || { tail -n 30 $(@D)/flow.log; exit 1; }
	OUTLINE_ROWS=$(SIZING_ROWS) DESIGN=mcb_$(REVISION) BUILD_DIR=$(@D) \
	  laypnr -exit -no_splash scripts/check_floorplan.tcl > $(@D)/placed.log 2>&1 || true
	awk -f scripts/count_cells.awk $(@D)/final/mcb.def > $(@D)/routed.txt
	@cts=$$(sed -n 's/^cts: \([0-9]*\) cells, taps excluded$$/\1/p' $(@D)/cts/cts.log); \
	spares=$$(awk '$$1 == "spare_cells" {print $$2}' $(@D)/placed.log); \
	routed=$$(awk '{print $$1}' $(@D)/routed.txt); \
	bare=$$(awk '$$1 == "utilization_plan_without_spares_pct" {print $$2}' $(@D)/placed.log); \
	full=$$(awk '$$1 == "utilization_plan_pct" {print $$2}' $(@D)/placed.log); \
	for value in "$$cts" "$$spares" "$$routed" "$$bare" "$$full"; do \
	  [ -n "$$value" ] || { echo "$@: a count is missing from the logs"; exit 1; }; \
	done; \
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(REVISION) $* $(SIZING_ROWS) $$((cts - spares)) $$routed $$bare $$full > $@
