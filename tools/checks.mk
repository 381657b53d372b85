# ------------------------------------------------------------------
# checks.mk : unknown-output, Vt mix and scan shift checks
# ------------------------------------------------------------------

REVISION       ?= base
CHECKS_STAGE   ?= place
CHECKS_THREADS ?= 4

CHECKS_OUT     := build/checks
CHECKS_LEVEL   := build/mcb_$(REVISION)
CHECKS_DESIGN  := designs/mcb_$(REVISION).json
CHECKS_READ     = python3 -c 'import json; d = json.load(open("$(CHECKS_DESIGN)")); print($(1))'
CHECKS_RTL     := $(shell $(call CHECKS_READ," ".join(d["files"])))
CHECKS_DEFS    := $(shell $(call CHECKS_READ," ".join("+define+" + x for x in d.get("defines", []))))

CHECKS_DEF     := $(CHECKS_LEVEL)/$(CHECKS_STAGE)/mcb.def
CHECKS_NETLIST := $(CHECKS_LEVEL)/$(CHECKS_STAGE)/mcb.v
CHECKS_CHAINS  := $(CHECKS_LEVEL)/place/scan_chains.txt

CHECKS_MACRO   := tb/models/fakeregfile_64x64.sv
CHECKS_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_SEQ := $(CHECKS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_CELLS   := $(CHECKS_OUT)/cells/kit_cells.v

# Four states, no timing checks, one fixed seed
CHECKS_SIM     := poppy sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --seed 1 -nospecify

# Text that a case's run must print, from its "expect:" line
CHECKS_EXPECT   = sed -n 's%^\(\#\|//\) expect: %%p' $(1)

.PHONY: check-xprop check-vt check-scan check-cases check-xprop-cases check-vt-cases check-scan-cases

# ------------------------------------------------------------------
# Unknown outputs after reset, on the RTL
# ------------------------------------------------------------------

# Arguments: RTL files and output folder. A pass needs exit 0 and XPROP PASS.
define checks_xprop
	mkdir -p $(2); \
	$(CHECKS_SIM) --top xprop_tb $(CHECKS_DEFS) -v $(CHECKS_KIT_SEQ) $(1) $(CHECKS_MACRO) tests/xprop_tb.sv \
	  > $(2)/xprop.log 2>&1; \
	  status=$$?; \
	  grep -h -e '^core:' -e '^fabric:' -e '^ERROR' -e '^XPROP' $(2)/xprop.log | head -n 12 | sed 's/^/  /'; \
	  [ $$status -eq 0 ] && grep -qx 'XPROP PASS' $(2)/xprop.log
endef

check-xprop: $(CHECKS_RTL) tests/xprop_tb.sv $(CHECKS_MACRO)
	@echo "check-xprop: $(CHECKS_DESIGN)"
	@$(call checks_xprop,$(CHECKS_RTL),$(CHECKS_OUT)/xprop)

# ------------------------------------------------------------------
# SLVT share of the placed or final cells
# ------------------------------------------------------------------

check-vt: $(CHECKS_DEF) scripts/check_vt.tcl
	@mkdir -p $(CHECKS_OUT)/vt
	@echo "check-vt: $(CHECKS_DEF)"
	@tclsh scripts/check_vt.tcl $(CHECKS_DEF) > $(CHECKS_OUT)/vt/check_vt.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(CHECKS_OUT)/vt/check_vt.log; exit $$status

# ------------------------------------------------------------------
# Scan shift through every chain, on the netlist
# ------------------------------------------------------------------

# The kit's cell models under every threshold flavour, with 50 ps from
# clock to register output
$(CHECKS_CELLS): scripts/kit_models.tcl
	mkdir -p $(dir $@)
	tclsh scripts/kit_models.tcl $@ 0.05 $(wildcard $(CHECKS_KIT)/asap7sc7p5t_*_RVT_TT_*.v) > $@.log \
	  || { cat $@.log; rm -f $@; exit 1; }

# Arguments: chain file, netlist and output folder. A pass needs exit 0 and
# SCAN PASS.
define checks_scan
	mkdir -p $(3); \
	tclsh scripts/scan_tables.tcl $(1) $(2) $(3)/scan_tables.svh > $(3)/scan.log 2>&1 \
	  && $(CHECKS_SIM) --top scan_shift_tb +incdir+$(3) -v $(CHECKS_CELLS) $(CHECKS_MACRO) $(2) \
	       tests/scan_shift_tb.sv >> $(3)/scan.log 2>&1; \
	  status=$$?; \
	  grep -h -e '^scan_tables' -e '^chain' -e '^ERROR' -e '^SCAN' $(3)/scan.log | head -n 24 | sed 's/^/  /'; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(3)/scan.log
endef

check-scan: $(CHECKS_CHAINS) $(CHECKS_NETLIST) $(CHECKS_CELLS) tests/scan_shift_tb.sv scripts/scan_tables.tcl
	@echo "check-scan: $(CHECKS_NETLIST) against $(CHECKS_CHAINS)"
	@$(call checks_scan,$(CHECKS_CHAINS),$(CHECKS_NETLIST),$(CHECKS_OUT)/scan)

# ------------------------------------------------------------------
# Bad inputs, each of which must be rejected
# ------------------------------------------------------------------

check-cases: check-xprop-cases check-vt-cases check-scan-cases

# Each patch is applied to a copy of rtl/.
check-xprop-cases: $(CHECKS_RTL) tests/xprop_tb.sv
	@for file in tests/cases/xprop_*.patch; do \
	  name=$$(basename $$file .patch); \
	  folder=$(CHECKS_OUT)/cases/$$name; \
	  expect=$$($(call CHECKS_EXPECT,$$file)); \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  patch -s -p1 -d $$folder < $$file || { echo "$$file: does not apply to rtl/"; exit 1; }; \
	  rtl="$(addprefix $$folder/,$(CHECKS_RTL))"; \
	  if ( $(call checks_xprop,$$rtl,$$folder) ) > $$folder/summary.txt; then \
	    echo "$$file: passed, so the check missed it"; exit 1; \
	  fi; \
	  if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$folder/xprop.log; then \
	    echo "$$file: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$file: rejected"; grep -m 1 -F -- "$$expect" $$folder/xprop.log | sed 's/^/  /'; \
	done

check-vt-cases: scripts/check_vt.tcl
	@for file in tests/cases/vt_*.def tests/cases/vt_*.v; do \
	  name=$$(basename $$file); \
	  folder=$(CHECKS_OUT)/cases/$$name; \
	  expect=$$($(call CHECKS_EXPECT,$$file)); \
	  mkdir -p $$folder; \
	  if tclsh scripts/check_vt.tcl $$file > $$folder/check_vt.log 2>&1; then \
	    echo "$$file: passed, so the check missed it"; exit 1; \
	  fi; \
	  if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$folder/check_vt.log; then \
	    echo "$$file: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$file: rejected"; grep -m 1 -F -- "$$expect" $$folder/check_vt.log | sed 's/^/  /'; \
	done

# scan_chains_*.sed edits the chain file and scan_netlist_*.sed the netlist.
check-scan-cases: $(CHECKS_CHAINS) $(CHECKS_NETLIST) $(CHECKS_CELLS) tests/scan_shift_tb.sv scripts/scan_tables.tcl
	@for file in tests/cases/scan_chains_*.sed tests/cases/scan_netlist_*.sed; do \
	  name=$$(basename $$file .sed); \
	  folder=$(CHECKS_OUT)/cases/$$name; \
	  expect=$$($(call CHECKS_EXPECT,$$file)); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  chains=$(CHECKS_CHAINS); netlist=$(CHECKS_NETLIST); \
	  case $$name in \
	    scan_chains_*)  chains=$$folder/scan_chains.txt; sed -f $$file $(CHECKS_CHAINS) > $$chains ;; \
	    scan_netlist_*) netlist=$$folder/mcb.v; sed -f $$file $(CHECKS_NETLIST) > $$netlist ;; \
	  esac; \
	  if cmp -s $$chains $(CHECKS_CHAINS) && cmp -s $$netlist $(CHECKS_NETLIST); then \
	    echo "$$file: the edit changed nothing"; exit 1; \
	  fi; \
	  if ( $(call checks_scan,$$chains,$$netlist,$$folder) ) > $$folder/summary.txt; then \
	    echo "$$file: passed, so the check missed it"; exit 1; \
	  fi; \
	  if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$folder/scan.log; then \
	    echo "$$file: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$$file: rejected"; grep -m 1 -F -- "$$expect" $$folder/scan.log | sed 's/^/  /'; \
	done
