# ------------------------------------------------------------------
# synth.mk : gatesyn synthesis and eqcheck rules
# ------------------------------------------------------------------

REVISION        ?= base
SYNTH_THREADS   ?= 8
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S  ?= 3600

SYNTH_DESIGN  := designs/mcb_$(REVISION).json
SYNTH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNTH_DESIGN)"))["files"]))')
SYNTH_DEFINES := $(if $(filter final,$(REVISION)),-D MCB_MONITORS)
SYNTH_DIR     := build/mcb_$(REVISION)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mcb.v
PLACE_NETLIST := build/mcb_$(REVISION)/place/mcb.v

.PHONY: synth equivalence equivalence-synth equivalence-place eco-synth equivalence-eco

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamped,tools/synth.tcl constraints/func.sdc $(SYNTH_DESIGN) $(SYNTH_RTL))
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl -revision $(REVISION) -threads $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -e 'FLOW-040' -e 'PROOF-001' $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------
# Synthesis of an ECO's patched copy
# ------------------------------------------------------------------

# The RTL stays frozen, so the ECO's patch (pnr.mk names it) is applied to a
# copy of the sources in the build folder, which the same script synthesizes
# into the target netlist of the change. The bench on the patched RTL
# (sim.mk) reads the same copy. The patch's log marks a complete copy.
.PHONY: eco-source
eco-source: $(ECO_PATCH_LOG)
eco-synth: $(ECO_NETLIST)

$(ECO_PATCH_LOG): $(call stamped,tools/synth.tcl constraints/func.sdc $(SYNTH_DESIGN) $(SYNTH_RTL) $(ECO_PATCH))
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)/tools
	cp -r rtl designs constraints $(ECO_SOURCE)/
	cp tools/synth.tcl $(ECO_SOURCE)/tools/
	patch -d $(ECO_SOURCE) -p1 < $(ECO_PATCH) > $@.partial || { cat $@.partial; rm -f $@.partial; exit 1; }
	mv $@.partial $@

$(ECO_NETLIST): $(ECO_PATCH_LOG)
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	cd $(ECO_SOURCE) && gatesyn tools/synth.tcl -revision $(REVISION) -out ../synth -threads $(SYNTH_THREADS) \
	  > ../synth/synth.log 2>&1 || { tail -n 30 ../synth/synth.log; rm -f ../synth/mcb.v; exit 1; }
	grep -e 'FLOW-040' -e 'PROOF-001' $(ECO_DIR)/synth/synth.log

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so each job runs in the real build folder with its inputs in in/.
# Scan is compared in functional mode: scan_en is held at 0 and scan_out is
# taken off the reference and off a copy of the netlist.
EQCHECK_ROOT = $(shell mkdir -p build && realpath build)/mcb_$(REVISION)/eqcheck

define EQCHECK_JOB_TEXT
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mcb.v', 'in/reference.v.boxes']
verilog_design1_top: 'mcb'
verilog_design2_top: 'mcb'
liberty_files: [$(EQCHECK_LIBERTY)]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(EQCHECK_THREADS)
budget_wall_s: $(EQCHECK_WALL_S)
report_json: report.json
endef

# Takes scan_out off the module header, in either port order, and keeps it
# as an unread wire.
EQCHECK_SCAN_OUT_OFF := perl -0pe 's/(module\s+mcb\s*\()(.*?)(\);)/my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
  $$ports =~ s{\bscan_out\s*,\s*}{} or $$ports =~ s{\s*,\s*scan_out\b}{}; "$$head$$ports$$tail"/se; \
  s/^\s*output\s*\[15:0\]\s*scan_out\s*;/  wire [15:0] scan_out;/m'

# $(1) job name, $(2) netlist. EQCHECK_RTL and EQCHECK_SYNTH_DIR name the
# reference's sources and the synthesis run whose stages and libraries the
# job takes.
EQCHECK_RTL       = $(SYNTH_RTL)
EQCHECK_SYNTH_DIR = $(SYNTH_DIR)

define eqcheck_run
	rm -rf $(EQCHECK_ROOT)/$(1)
	mkdir -p $(EQCHECK_ROOT)/$(1)/in
	gatesyn ref --top mcb $(SYNTH_DEFINES) $(addprefix --lib ,$(EQCHECK_LIBRARIES)) \
	  --remove-port scan_out --findings $(EQCHECK_ROOT)/$(1)/in/reference.findings \
	  -o $(EQCHECK_ROOT)/$(1)/in/reference.v $(EQCHECK_RTL) > $(EQCHECK_ROOT)/$(1)/reference.log 2>&1 \
	  || { tail -n 30 $(EQCHECK_ROOT)/$(1)/reference.log; exit 1; }
	$(EQCHECK_SCAN_OUT_OFF) $(2) > $(EQCHECK_ROOT)/$(1)/in/mcb.v
	cp -r $(EQCHECK_SYNTH_DIR)/stages $(EQCHECK_ROOT)/$(1)/in/stages
	printf '%s\n' "$$EQCHECK_JOB" > $(EQCHECK_ROOT)/$(1)/job.yaml
	cd $(EQCHECK_ROOT)/$(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -e 'Verdict' eqcheck.log; \
	  echo "eqcheck $(1): exit $$status (only 0 passes)"; exit $$status
endef

synth_space := $() $()
synth_comma := ,
EQCHECK_LIBRARIES = $(shell cat $(EQCHECK_SYNTH_DIR)/libraries.txt 2>/dev/null)
EQCHECK_LIBERTY   = $(subst $(synth_space),$(synth_comma)$(synth_space),$(foreach lib,$(EQCHECK_LIBRARIES),'$(lib)'))

equivalence: equivalence-place

equivalence-synth equivalence-place equivalence-eco: export EQCHECK_JOB = $(EQCHECK_JOB_TEXT)

equivalence-synth: $(SYNTH_NETLIST)
	$(call eqcheck_run,synth,$(SYNTH_NETLIST))

equivalence-place: $(SYNTH_NETLIST) $(PLACE_NETLIST)
	$(call eqcheck_run,place,$(PLACE_NETLIST))

# The ECO's routed netlist against the patched copy of the RTL
equivalence-eco: EQCHECK_RTL = $(addprefix $(ECO_SOURCE)/,$(SYNTH_RTL))
equivalence-eco: EQCHECK_SYNTH_DIR = $(ECO_DIR)/synth
equivalence-eco: EQCHECK_ROOT = $(shell realpath build)/$(ECO_LEVEL)/eqcheck

equivalence-eco: $(ECO_NETLIST) $(ECO_FINAL)/mcb.def
	$(call eqcheck_run,eco,$(ECO_FINAL)/mcb.v)
