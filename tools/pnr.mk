# ------------------------------------------------------------------
# pnr.mk : layout stages run with laypnr
# ------------------------------------------------------------------

# Included by the top Makefile and run from the repository root. Each stage
# reads the database that the stage before it saved, and redo-STAGE runs
# one stage alone from there. PNR_DIR may be set on make's command line to
# run the stages on a copy of a level's databases.

REVISION ?= base

PNR_DESIGN  := mcb_$(REVISION)
PNR_DIR     := build/$(PNR_DESIGN)
PNR_NETLIST := $(PNR_DIR)/synth/mcb.v
PNR_SCRIPTS := flow/settings.tcl flow/scan.tcl
PNR_STAGES  := floorplan pdn place spares cts route eco

LAYPNR   := DESIGN=$(PNR_DESIGN) BUILD_DIR=$(PNR_DIR) FLOW_HOOKS=tools/hooks laypnr -exit
OPENROAD := DESIGN=$(PNR_DESIGN) BUILD_DIR=$(PNR_DIR) openroad -exit

.PHONY: floorplan pdn place spares cts route eco final handoff picture check-floorplan check-floorplan-cases \
        clock-report clock-report-case $(addprefix redo-,$(PNR_STAGES)) redo-final

floorplan: $(PNR_DIR)/floorplan/mcb.odb
pdn:       $(PNR_DIR)/pdn/mcb.odb
place:     $(PNR_DIR)/place/mcb.odb $(PNR_DIR)/place/floorplan.png
spares:    $(PNR_DIR)/spares/mcb.odb
cts:       $(PNR_DIR)/cts/mcb.odb
route:     $(PNR_DIR)/route/mcb.odb
eco:       $(PNR_DIR)/eco/mcb.odb
final:     $(PNR_DIR)/final/mcb.def $(PNR_DIR)/final/mcb.gds

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Each stage logs to its own folder and shows the log's end when it fails.
define run_stage
	mkdir -p $(PNR_DIR)/$(1)
	$(LAYPNR) flow/$(1).tcl > $(PNR_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/$(1)/$(1).log; exit 1; }
	grep -h -e 'LPN-0001' $(PNR_DIR)/$(1)/$(1).log | sed 's/^/  /'
endef

$(PNR_DIR)/floorplan/mcb.odb: $(call stamped,flow/floorplan.tcl $(PNR_SCRIPTS)) $(PNR_NETLIST)
	$(call run_stage,floorplan)

$(PNR_DIR)/pdn/mcb.odb: $(call stamped,flow/pdn.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/floorplan/mcb.odb
	$(call run_stage,pdn)

$(PNR_DIR)/place/mcb.odb: $(call stamped,flow/place.tcl $(PNR_SCRIPTS) constraints/func.sdc) $(PNR_DIR)/pdn/mcb.odb
	$(call run_stage,place)
	grep -h -e '^check:' -e '^worst slack' -e '^tns' -e '^scan:' $(PNR_DIR)/place/place.log

$(PNR_DIR)/spares/mcb.odb: $(call stamped,flow/spares.tcl $(PNR_SCRIPTS) constraints/func.sdc) \
                           $(PNR_DIR)/place/mcb.odb
	$(call run_stage,spares)
	grep -h -e '^spares:' -e '^worst slack' -e '^tns' $(PNR_DIR)/spares/spares.log

$(PNR_DIR)/cts/mcb.odb: $(call stamped,flow/cts.tcl tools/hooks/cts.tcl $(PNR_SCRIPTS) constraints/func.sdc) \
                        $(PNR_DIR)/spares/mcb.odb
	$(call run_stage,cts)
	grep -h -e '^cts:' -e '^worst slack' -e '^tns' $(PNR_DIR)/cts/cts.log

$(PNR_DIR)/route/mcb.odb: $(call stamped,flow/route.tcl $(PNR_SCRIPTS) constraints/func.sdc) $(PNR_DIR)/cts/mcb.odb
	$(call run_stage,route)
	grep -h -e '^route:' -e '^worst slack' -e '^tns' $(PNR_DIR)/route/route.log

$(PNR_DIR)/eco/mcb.odb: $(call stamped,flow/eco.tcl tools/hooks/eco.tcl $(PNR_SCRIPTS) constraints/func.sdc) \
                        $(PNR_DIR)/route/mcb.odb
	$(call run_stage,eco)
	grep -h -e '^eco:' -e '^worst slack' -e '^tns' $(PNR_DIR)/eco/eco.log

$(addprefix redo-,$(PNR_STAGES)): redo-%:
	$(call run_stage,$*)

# ------------------------------------------------------------------
# Final DEF, netlist and GDS
# ------------------------------------------------------------------

PNR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PNR_FLAVOURS := R L SL
GDS_LEFS     := $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,$(PNR_FLAVOURS),$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PNR_PLATFORM)/lef/fakeregfile_64x64.lef
GDS_CELLS    := $(foreach flavour,$(PNR_FLAVOURS),$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

define run_finish
	mkdir -p $(PNR_DIR)/final
	$(LAYPNR) flow/finish.tcl > $(PNR_DIR)/final/finish.log 2>&1 \
	  || { tail -n 40 $(PNR_DIR)/final/finish.log; exit 1; }
	grep -h -e '^final:' $(PNR_DIR)/final/finish.log
endef

# $(1) folder of mcb.def, which gets mcb.gds
define run_stream
	klayout -zz -r scripts/stream_gds.py -rd def_file=$(1)/mcb.def \
	  -rd gds_file=$(1)/mcb.gds -rd tech_file=$(PNR_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd top=mcb -rd black_boxes='fakeregfile_.*' \
	  > $(1)/stream.log 2>&1 \
	  || { tail -n 20 $(1)/stream.log; rm -f $(1)/mcb.gds; exit 1; }
	grep -h '^stream_gds:' $(1)/stream.log
endef

$(PNR_DIR)/final/mcb.def: $(call stamped,flow/finish.tcl $(PNR_SCRIPTS)) $(PNR_DIR)/eco/mcb.odb
	$(run_finish)

# The register files have no layout of their own and stay empty cells.
$(PNR_DIR)/final/mcb.gds: $(call stamped,scripts/stream_gds.py) $(PNR_DIR)/final/mcb.def
	$(call run_stream,$(PNR_DIR)/final)

redo-final:
	$(run_finish)
	$(call run_stream,$(PNR_DIR)/final)

# ------------------------------------------------------------------
# Metal-only ECO on the released layout
# ------------------------------------------------------------------

# A late change is made on the spare cells of the released layout, with no
# cell added, removed, moved or resized. The RTL stays frozen: the change's
# patch is applied to a copy, which synthesis turns into the target netlist
# (synth.mk), and the change list maps the difference onto spare gates.
# Each level has its own change list, since net and spare names follow
# its layout.
ECO_NAME      ?= read_only_write
ECO_LEVEL     := $(PNR_DESIGN)_eco
ECO_DIR       := build/$(ECO_LEVEL)
ECO_PATCH     := tests/cases/eco_$(ECO_NAME).patch
ECO_CHANGES   := tests/cases/eco_$(ECO_NAME)_$(REVISION).eco
ECO_DERIVED   := $(ECO_DIR)/$(notdir $(ECO_CHANGES))
ECO_SOURCE    := $(ECO_DIR)/source
ECO_PATCH_LOG := $(ECO_DIR)/patch.log
ECO_NETLIST   := $(ECO_DIR)/synth/mcb.v
ECO_FINAL     := $(ECO_DIR)/final

# The stage starts from the database with fill that the final stage writes
# beside its DEF, and reads the extraction that the timing ECO stage writes
# beside its database. Both are made by the rules of the files listed in
# ECO_START_FILES, which are the prerequisites.
ECO_START_DB    := $(PNR_DIR)/final/mcb.odb
ECO_START_SPEF  := $(PNR_DIR)/eco/mcb.spef
ECO_START_FILES := $(PNR_DIR)/final/mcb.def $(PNR_DIR)/eco/mcb.odb
ECO_RUN          = ECO_START=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) $(LAYPNR) flow/eco_metal.tcl

.PHONY: eco-changes eco-metal eco-metal-case

eco-metal: $(ECO_FINAL)/mcb.def $(ECO_FINAL)/mcb.gds

# The change list is derived from the released netlist and the target, and
# must equal the kept one, which the stage reads. The derived file carries
# the kept file's name, so that it can be copied over it.
eco-changes: $(ECO_NETLIST) $(PNR_DIR)/final/mcb.def
	python3 scripts/eco_changes.py --libraries $(ECO_DIR)/synth/libraries.txt --routed $(PNR_DIR)/final/mcb.v \
	  --target $(ECO_NETLIST) --out $(ECO_DERIVED) --name eco_$(ECO_NAME)
	diff $(ECO_DERIVED) $(ECO_CHANGES) \
	  || { echo "$(ECO_CHANGES) differs from the derived $(ECO_DERIVED), which replaces it once checked"; exit 1; }

# Generated net names such as _15456_ recur in every layout with another
# meaning, so a change list is only taken with the routed netlist that it
# was derived from, which its header names by digest.
$(ECO_FINAL)/mcb.def: $(call stamped,flow/eco_metal.tcl $(PNR_SCRIPTS) constraints/func.sdc $(ECO_CHANGES)) \
                      $(ECO_START_FILES)
	@digest=$$(sed -n 's/^# routed sha256 //p' $(ECO_CHANGES)); \
	if [ -z "$$digest" ] || [ "$$digest" != "$$(sha256sum < $(PNR_DIR)/final/mcb.v | cut -d ' ' -f 1)" ]; then \
	  echo "$(ECO_CHANGES) was not derived from $(PNR_DIR)/final/mcb.v; make eco-changes derives it"; exit 1; \
	fi
	mkdir -p $(ECO_FINAL)
	ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_FINAL) $(ECO_RUN) > $(ECO_FINAL)/eco_metal.log 2>&1 \
	  || { grep -v -e '^read ' -e '^\[INFO' $(ECO_FINAL)/eco_metal.log | tail -n 30; rm -f $@; exit 1; }
	grep -h '^eco_metal:' $(ECO_FINAL)/eco_metal.log

$(ECO_FINAL)/mcb.gds: $(call stamped,scripts/stream_gds.py) $(ECO_FINAL)/mcb.def
	$(call run_stream,$(ECO_FINAL))

# The stage must refuse a change that it cannot make in metal alone, and
# fail when a cell moves. Each case has an "# expect:" line with the
# stage's message. A change list (.eco) is run as the change, and an edit
# (.tcl) is made during the ECO's own change as its hook.
ECO_CASES := tests/cases/eco_spare_missing.eco tests/cases/eco_spare_far.eco tests/cases/eco_cell_moved.tcl

eco-metal-case: $(ECO_START_FILES) $(ECO_CHANGES)
	@failed=0; \
	for case in $(ECO_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  out=$(ECO_DIR)/case/$$(basename $$case | sed 's/\.[a-z]*$$//'); \
	  mkdir -p $$out; \
	  if [ "$${case##*.}" = tcl ]; then changes=$(ECO_CHANGES); hook=$$case; else changes=$$case; hook=; fi; \
	  ECO_CHANGES=$$changes ECO_HOOK=$$hook ECO_DIR=$$out $(ECO_RUN) > $$out/eco_metal.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expect" ] || ! grep -q "$$expect" $$out/eco_metal.log; then \
	    echo "$$case: exit $$status, without '$$expect'"; failed=1; continue; \
	  fi; \
	  echo "$$case: failed as expected"; grep "$$expect" $$out/eco_metal.log | sed 's/^/  /'; \
	done; \
	exit $$failed

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

HANDOFF_DIR     := $(PNR_DIR)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SCENES  := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_SDCS    := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/mcb_$(scene).sdc)
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mcb_$(corner).lib)
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_DIR)/,mcb.gds mcb.lef mcb.v mcb_pg.v mcb.spef) $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_REPORTS := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/reports/timing_$(scene).rpt) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reports/liberty_$(corner).rpt) \
                   $(HANDOFF_DIR)/reports/timing_func_tt_pg.rpt
HANDOFF_SCRIPTS := $(call stamped,flow/handoff.tcl $(PNR_SCRIPTS))
HANDOFF_LOADS   := $(call stamped,scripts/handoff_load.tcl scripts/handoff_report.tcl $(PNR_SCRIPTS))

# The views, then the load step: every view is read back in a fresh
# session for each mode and corner, which fails on a view that does not
# load or a constraint that matches nothing, and writes the reports.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

# Each view is written in a session of its own, logged under logs/, and a
# view whose session fails is removed.
define run_handoff
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) $(2) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(HANDOFF_DIR)/logs/$(1).log; rm -f $@; exit 1; }
	grep -h '^handoff:' $(HANDOFF_DIR)/logs/$(1).log
endef

$(HANDOFF_DIR)/mcb.gds: $(PNR_DIR)/final/mcb.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/mcb.lef: $(HANDOFF_SCRIPTS) $(PNR_DIR)/final/mcb.def
	$(call run_handoff,lef,HANDOFF_VIEW=lef $(LAYPNR))

$(HANDOFF_DIR)/mcb.v $(HANDOFF_DIR)/mcb_pg.v &: $(HANDOFF_SCRIPTS) $(PNR_DIR)/final/mcb.def
	$(call run_handoff,netlist,HANDOFF_VIEW=netlist $(LAYPNR))

# laypnr writes coupling capacitance into the SPEF only with -pairs.
$(HANDOFF_DIR)/mcb.spef: $(HANDOFF_SCRIPTS) $(PNR_DIR)/final/mcb.def
	$(call run_handoff,spef,HANDOFF_VIEW=spef HANDOFF_EXTRACT_OPTIONS=-pairs $(LAYPNR))

# OpenROAD writes the constraints. laypnr clocks the registers behind a clock
# gate whose test enable is held at 1, and OpenSTA does not, so the shift
# SDC that laypnr wrote took such a register as the reference pin of the port
# budgets, and OpenSTA then left 1,005 port paths unconstrained.
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/mcb_%.sdc: $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/mcb.v $(HANDOFF_DIR)/mcb.spef \
                                          $(call stamped,$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc))
	$(call run_handoff,sdc_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=$(call handoff_mode,$*) \
	  HANDOFF_CORNER=$(call handoff_corner,$*) $(OPENROAD) -no_splash)

$(HANDOFF_LIBS): $(HANDOFF_DIR)/mcb_%.lib: $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/mcb_func_%.sdc $(HANDOFF_DIR)/mcb.spef
	$(call run_handoff,liberty_$*,HANDOFF_VIEW=liberty HANDOFF_CORNER=$* $(LAYPNR))

# ------------------------------------------------------------------
# Hand-off load step and reports
# ------------------------------------------------------------------

# $(1) log name, $(2) settings of the session
define run_handoff_load
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(OPENROAD) -no_splash scripts/handoff_report.tcl \
	  > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	  || { grep -v -e '^\[' $(HANDOFF_DIR)/logs/$(1).log | tail -n 20; rm -f $@; exit 1; }
	grep -h '^handoff load:' $(HANDOFF_DIR)/logs/$(1).log
endef

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,mcb.lef mcb.v mcb.spef)

$(HANDOFF_DIR)/reports/timing_%.rpt: $(HANDOFF_LOADS) $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/mcb_%.sdc
	$(call run_handoff_load,load_$*,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*))

# The netlist with supply pins is timed once, against the same figures.
$(HANDOFF_DIR)/reports/timing_func_tt_pg.rpt: $(HANDOFF_LOADS) $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/mcb_pg.v \
                                              $(HANDOFF_DIR)/mcb_func_tt.sdc
	$(call run_handoff_load,load_func_tt_pg,HANDOFF_MODE=func HANDOFF_CORNER=tt \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/mcb_pg.v HANDOFF_REPORT=$@)

# The block as the chip sees it: its abstract and timing model under the
# same constraints, compared port by port with the netlist.
$(HANDOFF_DIR)/reports/liberty_%.rpt: $(HANDOFF_LOADS) $(HANDOFF_DIR)/mcb.lef $(HANDOFF_DIR)/mcb.v \
                                      $(HANDOFF_DIR)/mcb_%.lib $(HANDOFF_DIR)/mcb_func_%.sdc
	$(call run_handoff_load,liberty_load_$*,HANDOFF_LOAD=model HANDOFF_MODE=func HANDOFF_CORNER=$*)

# The load step must reject a hand-off SDC that names a port the block
# does not have, and a shift SDC that leaves registers unclocked. Each case
# names the mode and corner of the SDC that it edits.
HANDOFF_CASES := tests/cases/handoff_sdc_unknown_port.sed tests/cases/handoff_shift_port_case.sed

.PHONY: handoff-case
handoff-case: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/mcb_func_ss.sdc $(HANDOFF_DIR)/mcb_shift_ss.sdc
	@failed=0; \
	for edit in $(HANDOFF_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$edit); \
	  set -- $$(sed -n 's/^# view: //p' $$edit); mode=$$1; corner=$$2; \
	  sdc=mcb_$${mode}_$${corner}.sdc; out=$(PNR_DIR)/handoff_case/$$(basename $$edit .sed); \
	  mkdir -p $$out; \
	  if [ -z "$$mode" ] || [ ! -f $(HANDOFF_DIR)/$$sdc ]; then \
	    echo "$$edit: no view named, or no $$sdc"; failed=1; continue; \
	  fi; \
	  sed -f $$edit $(HANDOFF_DIR)/$$sdc > $$out/$$sdc; \
	  if cmp -s $$out/$$sdc $(HANDOFF_DIR)/$$sdc; then \
	    echo "$$edit: the edit changed nothing"; failed=1; continue; \
	  fi; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$$out/$$sdc \
	    HANDOFF_REPORT=$$out/timing.rpt $(OPENROAD) -no_splash scripts/handoff_report.tcl \
	    > $$out/load.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expect" ] || ! grep -q "$$expect" $$out/load.log; then \
	    echo "$$edit: exit $$status, without '$$expect'"; failed=1; continue; \
	  fi; \
	  echo "$$edit: rejected"; grep "$$expect" $$out/load.log | sed 's/^/  /'; \
	done; \
	exit $$failed

# ------------------------------------------------------------------
# Picture and floorplan check
# ------------------------------------------------------------------

# laypnr draws no pictures, so openroad draws the placed DEF with its cells
# coloured by unit, and the final DEF with its wires. The unit colours are
# highlights, which only the GUI draws, so it runs offscreen.
PICTURE := QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash flow/picture.tcl

$(PNR_DIR)/place/floorplan.png: $(call stamped,flow/picture.tcl) $(PNR_DIR)/place/mcb.odb
	PICTURE_STAGE=place PICTURE_VIEW=floorplan $(PICTURE) > $(PNR_DIR)/place/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/place/picture.log; exit 1; }
	grep -h '^picture:' $(PNR_DIR)/place/picture.log

$(PNR_DIR)/final/routing.png: $(call stamped,flow/picture.tcl) $(PNR_DIR)/final/mcb.def
	PICTURE_STAGE=final PICTURE_VIEW=routing $(PICTURE) > $(PNR_DIR)/final/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/final/picture.log; exit 1; }

$(PNR_DIR)/spares/spares.png: $(call stamped,flow/picture.tcl) $(PNR_DIR)/spares/mcb.odb
	PICTURE_STAGE=spares PICTURE_VIEW=spares $(PICTURE) > $(PNR_DIR)/spares/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/spares/picture.log; exit 1; }
	grep -h '^picture:' $(PNR_DIR)/spares/picture.log

picture: $(PNR_DIR)/place/floorplan.png $(PNR_DIR)/spares/spares.png $(PNR_DIR)/final/routing.png

check-floorplan: $(PNR_DIR)/spares/mcb.odb
	$(LAYPNR) -no_splash scripts/check_floorplan.tcl > $(PNR_DIR)/spares/check_floorplan.log 2>&1; \
	  status=$$?; grep -v -e '^\[' -e '^read ' -e '^generated-by' $(PNR_DIR)/spares/check_floorplan.log; exit $$status

# Each case is a sed edit of the placed DEF with its spares whose "# expect:" line names the
# figure that the check must report as a miss.
check-floorplan-cases: $(PNR_DIR)/spares/mcb.odb
	@for edit in tests/cases/floorplan_*.sed; do \
	  expect=$$(sed -n 's/^# expect: //p' $$edit); \
	  sed -f $$edit $(PNR_DIR)/spares/mcb.def > $(PNR_DIR)/spares/case.def; \
	  CHECK_DEF=$(PNR_DIR)/spares/case.def $(LAYPNR) -no_splash scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/spares/case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expect" ] || ! grep -q "^$$expect.*MISS$$" $(PNR_DIR)/spares/case.log; then \
	    echo "$$edit: exit $$status, no miss of '$$expect'"; exit 1; \
	  fi; \
	  echo "$$edit: rejected"; grep "^$$expect.*MISS$$" $(PNR_DIR)/spares/case.log | sed 's/^/  /'; \
	done

# ------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------

# Insertion delay and skew of each clock on the routed layout. A sink that
# no clock reaches fails the report, as the case with a cut leaf pin shows.
# OpenROAD runs it because laypnr, from the same SPEF, put the arrivals at
# TT and FF up to 6.2 ps later than the timer that sign-off uses.
clock-report: $(PNR_DIR)/final/mcb.def
	$(OPENROAD) -no_splash scripts/clock_report.tcl > $(PNR_DIR)/final/clock_report.log 2>&1; \
	  status=$$?; grep -v -e '^\[' -e '^read ' -e '^OpenROAD' -e '^Features' -e 'license' \
	    $(PNR_DIR)/final/clock_report.log; exit $$status

clock-report-case: $(PNR_DIR)/final/mcb.def
	@edit=tests/cases/clock_leaf_pin_cut.sed; \
	expect=$$(sed -n 's/^# expect: //p' $$edit); \
	sed -f $$edit $(PNR_DIR)/final/mcb.def > $(PNR_DIR)/final/case.def; \
	CLOCK_DEF=$(PNR_DIR)/final/case.def CLOCK_SPEF=none $(OPENROAD) -no_splash scripts/clock_report.tcl \
	  > $(PNR_DIR)/final/clock_case.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ -z "$$expect" ] || ! grep -q "$$expect" $(PNR_DIR)/final/clock_case.log; then \
	  echo "$$edit: exit $$status, without '$$expect'"; exit 1; \
	fi; \
	echo "$$edit: rejected"; grep "$$expect" $(PNR_DIR)/final/clock_case.log | sed 's/^/  /'

# ------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------

.PHONY: feed-points
feed-points: $(PNR_DIR)/pdn/mcb.odb
	@set -o pipefail; $(LAYPNR) -no_splash scripts/feed_points.tcl 2>&1 | grep -e '^#' -e '^sources' -e '^ ' -e '^\]'
