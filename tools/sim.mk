# ------------------------------------------------------------------
# sim.mk : testbench runs in Verilator and Poppy
# ------------------------------------------------------------------

SIM_DESIGN  ?= designs/mcb_base.json
SIM_OUT     ?= build/bench
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.909
SIM_STARTS  ?= 1 2 3

# Sources, runs and defines come from the design description, with the
# macro's own model after the RTL.
SIM_READ    = python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print($(1))'
SIM_RTL    := $(shell $(call SIM_READ," ".join(d["files"])))
SIM_BENCH  := $(shell $(call SIM_READ," ".join(d["bench"]["files"])))
SIM_DEFS   := $(shell $(call SIM_READ," ".join("+define+" + x for x in d.get("defines", []) + d["bench"].get("defines", []))))
SIM_MACROS := tb/models/fakeregfile_64x64.sv
SIM_SOURCES = $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH)
SIM_LIST    = $(call SIM_READ,"\n".join(d["bench"]["plusargs"])) > $(1)/runs.txt

# The kit's clock gate: a behavioural model in Verilator, the kit's own
# cell model in the four-state runs.
SIM_ICG_MODEL = tb/models/ICGx1_ASAP7_75t_R.sv
SIM_KIT_SEQ   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_VERILATOR = $(SIM_OUT)/verilator/mcb_tb

.PHONY: sim sim-build sim-poppy sim-starts

# ------------------------------------------------------------------
# Verilator, as sign-off runs the bench
# ------------------------------------------------------------------

$(SIM_VERILATOR): $(SIM_SOURCES) $(SIM_ICG_MODEL) $(SIM_DESIGN)
	@mkdir -p $(SIM_OUT)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mcb_tb -Mdir $(SIM_OUT)/verilator -o mcb_tb -j $(SIM_THREADS) $(SIM_DEFS) \
	  $(SIM_ICG_MODEL) $(SIM_SOURCES) > $(SIM_OUT)/verilator/build.log 2>&1 \
	  || (tail -40 $(SIM_OUT)/verilator/build.log; exit 1)

sim-build: $(SIM_VERILATOR)

sim: $(SIM_VERILATOR)
	@$(call SIM_LIST,$(SIM_OUT)/verilator)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  $(SIM_VERILATOR) $$args +period_ns=$(SIM_PERIOD) > $(SIM_OUT)/verilator/$$name.log 2>&1; \
	  last=$$(tail -n 1 $(SIM_OUT)/verilator/$$name.log); \
	  if [ "$$(grep -v '^- ' $(SIM_OUT)/verilator/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(SIM_OUT)/verilator/$$name.log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: $$last"; failed=1; \
	  fi; \
	done < $(SIM_OUT)/verilator/runs.txt; \
	grep -h '^FIGURE' $(SIM_OUT)/verilator/*.log; \
	exit $$failed

# ------------------------------------------------------------------
# Poppy, four states from unknown registers
# ------------------------------------------------------------------

sim-poppy: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(SIM_OUT)/poppy
	@$(call SIM_LIST,$(SIM_OUT)/poppy)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	  poppy sim --timescale 1ns/1ps --top mcb_tb --threads $(SIM_THREADS) --seed 1 $(SIM_DEFS) \
	    -v $(SIM_KIT_SEQ) $(SIM_SOURCES) $$args +period_ns=$(SIM_PERIOD) \
	    > $(SIM_OUT)/poppy/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/poppy/$$name.log)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL' $(SIM_OUT)/poppy/$$name.log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name: exit $$status, $$(tail -n 1 $(SIM_OUT)/poppy/$$name.log)"; failed=1; \
	  fi; \
	done < $(SIM_OUT)/poppy/runs.txt; \
	exit $$failed

# The same runs from random register contents in the design, as a
# netlist starts.
sim-starts: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(SIM_OUT)/starts
	@$(call SIM_LIST,$(SIM_OUT)/starts)
	@failed=0; \
	for start in $(SIM_STARTS); do \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',=')-start$$start; \
	    poppy sim --timescale 1ns/1ps --top mcb_tb --threads $(SIM_THREADS) --seed 1 $(SIM_DEFS) \
	      --two-state=random:$$start --two-state-module mcb \
	      -v $(SIM_KIT_SEQ) $(SIM_SOURCES) $$args +period_ns=$(SIM_PERIOD) \
	      > $(SIM_OUT)/starts/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/starts/$$name.log)" = "BENCH PASS" ]; then \
	      echo "PASS $$name"; \
	    else \
	      echo "FAIL $$name: exit $$status"; failed=1; \
	    fi; \
	  done < $(SIM_OUT)/starts/runs.txt; \
	done; \
	exit $$failed
