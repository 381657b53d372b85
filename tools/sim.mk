# ------------------------------------------------------------------
# sim.mk : testbench runs in Verilator and Poppy
# ------------------------------------------------------------------

SIM_DESIGN  ?= designs/mcb_$(REVISION).json
SIM_OUT     ?= build/bench/mcb_$(REVISION)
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

# Every run in both simulators, each with its own verdicts and figures
sim: sim-verilator sim-poppy

.PHONY: sim sim-build sim-verilator sim-poppy sim-starts power-window check-cdc check-cdc-case check-handshake check-handshake-case check-bench-cases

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

sim-verilator: $(SIM_VERILATOR)
	@echo "sim-verilator: $(SIM_DESIGN)"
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
	@echo "sim-poppy: $(SIM_DESIGN)"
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
	grep -h '^FIGURE' $(SIM_OUT)/poppy/*.log; \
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

# ------------------------------------------------------------------
# Clock crossings with synchronizers that resolve late at random
# ------------------------------------------------------------------

SIM_CDC_OUT   ?= build/cdc/mcb_$(REVISION)
SIM_CDC_SEEDS ?= 1 2 3 4 5 6 7 8
SIM_CDC_RUNS  := resets ahb random
SIM_CDC_SYNC  := tb/cdc/mcb_sync.sv
SIM_CDC_CASE  := tests/cases/mcb_cdc_fifo_clear_at_once.sv
SIM_CDC_RTL   := $(filter-out rtl/mcb_sync.sv,$(SIM_RTL))

# Arguments: RTL files and output folder. The bench's run selection
# compiles into one very large function that takes over ten minutes at
# Verilator's default -Os, so these short runs are built with -O0.
define sim_cdc_build
	@mkdir -p $(2)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mcb_tb -Mdir $(2) -o mcb_tb -j $(SIM_THREADS) $(SIM_DEFS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  $(SIM_ICG_MODEL) $(SIM_CDC_SYNC) $(1) $(SIM_MACROS) $(SIM_BENCH) > $(2)/build.log 2>&1 \
	  || (tail -40 $(2)/build.log; exit 1)
endef

# Argument: output folder. Each seed draws the delays and the stimulus.
# A late synchronizer stretches the ERROR window of a reset by up to
# three hclk edges, which the bench is told. A pass needs BENCH PASS
# from every run.
define sim_cdc_runs
	failed=0; \
	for seed in $(SIM_CDC_SEEDS); do \
	  for run in $(SIM_CDC_RUNS); do \
	    log=$(1)/$$run-seed$$seed.log; \
	    $(1)/mcb_tb +test=$$run +seed=$$seed +cdc_seed=$$seed +sync_late_edges=3 \
	      +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "PASS $$run seed $$seed"; \
	    else \
	      echo "FAIL $$run seed $$seed: $$(grep -m 1 'BENCH FAIL' $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
endef

$(SIM_CDC_OUT)/rtl/mcb_tb: $(SIM_CDC_RTL) $(SIM_CDC_SYNC) $(SIM_MACROS) $(SIM_BENCH) $(SIM_ICG_MODEL) $(SIM_DESIGN)
	$(call sim_cdc_build,$(SIM_CDC_RTL),$(SIM_CDC_OUT)/rtl)

$(SIM_CDC_OUT)/case/mcb_tb: $(SIM_CDC_RTL) $(SIM_CDC_CASE) $(SIM_CDC_SYNC) $(SIM_MACROS) $(SIM_BENCH) \
                            $(SIM_ICG_MODEL) $(SIM_DESIGN)
	$(call sim_cdc_build,$(subst rtl/mcb_cdc_fifo.sv,$(SIM_CDC_CASE),$(SIM_CDC_RTL)),$(SIM_CDC_OUT)/case)

check-cdc: $(SIM_CDC_OUT)/rtl/mcb_tb
	@echo "check-cdc: $(SIM_CDC_RUNS) with seeds $(SIM_CDC_SEEDS)"
	@$(call sim_cdc_runs,$(SIM_CDC_OUT)/rtl)

# The FIFO whose halves clear their pointers at once must be rejected,
# with the text of its "expect:" line.
check-cdc-case: $(SIM_CDC_OUT)/case/mcb_tb
	@folder=$(SIM_CDC_OUT)/case; \
	expect=$$(sed -n 's%^// expect: %%p' $(SIM_CDC_CASE)); \
	if ( $(call sim_cdc_runs,$$folder) ) > $$folder/summary.txt; then \
	  echo "$(SIM_CDC_CASE): passed, so the check missed it"; exit 1; \
	fi; \
	if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$folder/summary.txt; then \
	  echo "$(SIM_CDC_CASE): failed without '$$expect'"; exit 1; \
	fi; \
	echo "$(SIM_CDC_CASE): rejected in $$(grep -c '^FAIL' $$folder/summary.txt) of $$(grep -c '' $$folder/summary.txt) runs"; \
	grep -m 1 -F -- "$$expect" $$folder/summary.txt | sed 's/^/  /'

# ------------------------------------------------------------------
# Reset handshake traces replayed on one FIFO
# ------------------------------------------------------------------

SIM_REPLAY_OUT    ?= build/fifo_replay
SIM_REPLAY_RTL    := rtl/mcb_cdc_fifo.sv
SIM_REPLAY_CASE   := tests/cases/mcb_cdc_fifo_reset_acknowledge.sv
SIM_REPLAY_BENCH  := tests/cdc_fifo_sync.sv tests/cdc_fifo_tb.sv
SIM_REPLAY_TRACES := acknowledge_of_earlier_request false_word false_word_core_writes \
                     false_word_core_reads running_four_pulses running_older_word_last \
                     running_write_one_read_two running_write_two_read_one \
                     running_write_one_read_two_handshake running_write_two_read_one_handshake \
                     pointers_at_three

# Arguments: FIFO file and output folder. Each trace is one Poppy run from
# unknown registers, and a pass needs exit 0 and REPLAY PASS from every one.
define sim_replay_runs
	mkdir -p $(2); \
	failed=0; \
	for trace in $(SIM_REPLAY_TRACES); do \
	  log=$(2)/$$trace.log; \
	  poppy sim --timescale 1ns/1ps --top cdc_fifo_tb --threads $(SIM_THREADS) --seed 1 \
	    tests/cdc_fifo_sync.sv $(1) tests/cdc_fifo_tb.sv +trace=$$trace > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "REPLAY PASS $$trace" ]; then \
	    echo "PASS $$trace"; \
	  else \
	    echo "FAIL $$trace: exit $$status, $$(grep -m 1 -e '^ERROR' -e '^REPLAY FAIL' $$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

check-handshake: $(SIM_REPLAY_RTL) $(SIM_REPLAY_BENCH)
	@echo "check-handshake: $(words $(SIM_REPLAY_TRACES)) traces on $(SIM_REPLAY_RTL)"
	@$(call sim_replay_runs,$(SIM_REPLAY_RTL),$(SIM_REPLAY_OUT)/rtl)

# The FIFO whose local reset clears the acknowledge flop and the handshake
# synchronizers must be rejected, with the text of its "expect:" line.
check-handshake-case: $(SIM_REPLAY_CASE) $(SIM_REPLAY_BENCH)
	@folder=$(SIM_REPLAY_OUT)/case; \
	mkdir -p $$folder; \
	expect=$$(sed -n 's%^// expect: %%p' $(SIM_REPLAY_CASE)); \
	if ( $(call sim_replay_runs,$(SIM_REPLAY_CASE),$$folder) ) > $$folder/summary.txt; then \
	  echo "$(SIM_REPLAY_CASE): passed, so the check missed it"; exit 1; \
	fi; \
	if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$folder/summary.txt; then \
	  echo "$(SIM_REPLAY_CASE): failed without '$$expect'"; exit 1; \
	fi; \
	echo "$(SIM_REPLAY_CASE): rejected in $$(grep -c '^FAIL' $$folder/summary.txt) of $$(grep -c '' $$folder/summary.txt) traces"; \
	grep '^FAIL' $$folder/summary.txt | sed 's/^/  /'

# ------------------------------------------------------------------
# Bench checks on bad RTL
# ------------------------------------------------------------------

SIM_CASE_OUT ?= build/bench-cases/mcb_$(REVISION)

# Each patch is applied to a copy of rtl/, and the run on its "run:" line
# must fail with the text of its "expect:" line, in Verilator and in Poppy.
check-bench-cases: $(SIM_SOURCES) $(SIM_ICG_MODEL) $(SIM_DESIGN)
	@for file in tests/cases/bench_*.patch; do \
	  name=$$(basename $$file .patch); \
	  folder=$(SIM_CASE_OUT)/$$name; \
	  run=$$(sed -n 's%^# run: %%p' $$file); \
	  expect=$$(sed -n 's%^# expect: %%p' $$file); \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  patch -s -p1 -d $$folder < $$file || { echo "$$file: does not apply to rtl/"; exit 1; }; \
	  rtl="$(addprefix $$folder/,$(SIM_RTL))"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mcb_tb -Mdir $$folder/verilator -o mcb_tb -j $(SIM_THREADS) $(SIM_DEFS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	    $(SIM_ICG_MODEL) $$rtl $(SIM_MACROS) $(SIM_BENCH) > $$folder/build.log 2>&1 \
	    || { tail -40 $$folder/build.log; exit 1; }; \
	  $$folder/verilator/mcb_tb $$run +period_ns=$(SIM_PERIOD) > $$folder/verilator.log 2>&1; \
	  poppy sim --timescale 1ns/1ps --top mcb_tb --threads $(SIM_THREADS) --seed 1 $(SIM_DEFS) \
	    -v $(SIM_KIT_SEQ) $$rtl $(SIM_MACROS) $(SIM_BENCH) $$run +period_ns=$(SIM_PERIOD) \
	    > $$folder/poppy.log 2>&1; \
	  for simulator in verilator poppy; do \
	    if ! grep -q 'BENCH FAIL' $$folder/$$simulator.log; then \
	      echo "$$file: passed in $$simulator, so the check missed it"; exit 1; \
	    fi; \
	    if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $$folder/$$simulator.log; then \
	      echo "$$file: failed in $$simulator without '$$expect'"; exit 1; \
	    fi; \
	  done; \
	  echo "$$file: rejected"; grep -m 1 -F -- "$$expect" $$folder/verilator.log | sed 's/^/  /'; \
	done

# ------------------------------------------------------------------
# Bench on the patched RTL of a metal-only ECO
# ------------------------------------------------------------------

ECO_BENCH_EXPECT     ?= tests/cases/eco_$(ECO_NAME).runs
ECO_BENCH_OUT        ?= $(ECO_DIR)/bench
ECO_BENCH_SIMULATORS ?= verilator poppy
ECO_BENCH_TIMEOUT_S  ?= 900
ECO_BENCH_RTL        := $(addprefix $(ECO_SOURCE)/,$(SIM_RTL))
ECO_BENCH_VERILATOR  := $(ECO_BENCH_OUT)/verilator/mcb_tb

# Built at -O0, as the bench cases are, because the run selection takes
# over ten minutes to compile at Verilator's default optimization.
$(ECO_BENCH_VERILATOR): $(ECO_PATCH_LOG) $(SIM_MACROS) $(SIM_BENCH) $(SIM_ICG_MODEL) $(SIM_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mcb_tb -Mdir $(@D) -o mcb_tb -j $(SIM_THREADS) $(SIM_DEFS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  $(SIM_ICG_MODEL) $(ECO_BENCH_RTL) $(SIM_MACROS) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; rm -f $@; exit 1; }

# Every run of the level's bench on the patched copy of the RTL, in each
# simulator. The runs that the expectation file lists must fail, because
# they check the behaviour that the change alters, and every other run
# must pass. Where the file has an "# expect:" line, each failure must
# show its text. A run without a verdict (a crash, a time-out or a log
# with no BENCH line) fails the check whatever the file lists. The table
# gives each run's verdict and its first failure.
.PHONY: eco-bench
eco-bench: $(ECO_PATCH_LOG) $(SIM_MACROS) $(SIM_BENCH) $(SIM_DESIGN) $(ECO_BENCH_EXPECT) \
           $(if $(filter verilator,$(ECO_BENCH_SIMULATORS)),$(ECO_BENCH_VERILATOR))
	@mkdir -p $(ECO_BENCH_OUT)
	@$(call SIM_LIST,$(ECO_BENCH_OUT))
	@grep -v -e '^#' -e '^[[:space:]]*$$' $(ECO_BENCH_EXPECT) | sort > $(ECO_BENCH_OUT)/expected.txt
	@table=$(ECO_BENCH_OUT)/table.txt; \
	expect=$$(sed -n 's/^# expect: //p' $(ECO_BENCH_EXPECT)); \
	failed=0; \
	printf '%-10s %-24s %-8s %s\n' simulator run verdict "first failure" > $$table; \
	for simulator in $(ECO_BENCH_SIMULATORS); do \
	  folder=$(ECO_BENCH_OUT)/$$simulator; \
	  mkdir -p $$folder; \
	  : > $$folder/failing.txt; \
	  unexplained=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$$folder/$$name.log; \
	    case $$simulator in \
	      verilator) \
	        timeout $(ECO_BENCH_TIMEOUT_S) $(ECO_BENCH_VERILATOR) $$args +period_ns=$(SIM_PERIOD) \
	          < /dev/null > $$log 2>&1 ;; \
	      poppy) \
	        timeout $(ECO_BENCH_TIMEOUT_S) poppy sim --timescale 1ns/1ps --top mcb_tb --threads $(SIM_THREADS) \
	          --seed 1 $(SIM_DEFS) -v $(SIM_KIT_SEQ) $(ECO_BENCH_RTL) $(SIM_MACROS) $(SIM_BENCH) \
	          $$args +period_ns=$(SIM_PERIOD) < /dev/null > $$log 2>&1 ;; \
	      *) echo "no rule for the simulator $$simulator" > $$log; false ;; \
	    esac; \
	    status=$$?; \
	    last=$$(grep '^BENCH ' $$log | tail -n 1); \
	    if [ $$status -eq 124 ]; then \
	      verdict=NONE; message="time-out after $(ECO_BENCH_TIMEOUT_S) s"; \
	    elif [ $$status -le 1 ] && grep -q '^BENCH FAIL' $$log; then \
	      verdict=FAIL; \
	      message=$$(grep -m 1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL at [0-9.]* ns\(, cycle [0-9]*\)\{0,1\}: //'); \
	      echo "$$args" >> $$folder/failing.txt; \
	    elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      verdict=PASS; message=; \
	    else \
	      verdict=NONE; message="exit $$status, $$(tail -n 1 $$log)"; \
	    fi; \
	    if [ $$verdict = NONE ]; then \
	      echo "eco-bench: $$simulator: $$args gave no verdict"; unexplained=1; \
	    elif [ $$verdict = FAIL ] && [ -n "$$expect" ] && ! echo "$$message" | grep -qF -- "$$expect"; then \
	      echo "eco-bench: $$simulator: $$args failed without '$$expect'"; unexplained=1; \
	    fi; \
	    printf '%-10s %-24s %-8s %s\n' $$simulator "$$args" $$verdict "$$message" >> $$table; \
	  done < $(ECO_BENCH_OUT)/runs.txt; \
	  sort -o $$folder/failing.txt $$folder/failing.txt; \
	  if ! cmp -s $$folder/failing.txt $(ECO_BENCH_OUT)/expected.txt; then \
	    echo "eco-bench: $$simulator: the failing runs differ from $(ECO_BENCH_EXPECT)"; \
	    diff $(ECO_BENCH_OUT)/expected.txt $$folder/failing.txt \
	      | sed -n 's/^</  expected to fail, did not:/p; s/^>/  failed, not expected:/p'; \
	    failed=1; \
	  elif [ $$unexplained -ne 0 ]; then \
	    failed=1; \
	  else \
	    echo "eco-bench: $$simulator: the failing runs are exactly those of $(ECO_BENCH_EXPECT)"; \
	  fi; \
	done; \
	cat $$table; \
	exit $$failed

# ------------------------------------------------------------------
# Power over the workload's traffic, on the routed netlist
# ------------------------------------------------------------------

SIM_POWER_OUT     ?= build/power/mcb_$(REVISION)
SIM_POWER_RUN     ?= build/signoff/mcb_$(REVISION)
SIM_POWER_NETLIST ?= build/mcb_$(REVISION)/handoff/mcb.v

# The routed netlist with the kit's cell models, from random register
# contents, dumped whole. The workload's traffic is then cut out and timed
# for power with the sign-off run's layout, extraction and port loads.
power-window: $(CHECKS_CELLS) $(SIM_POWER_NETLIST) $(SIM_BENCH) $(SIM_MACROS)
	@mkdir -p $(SIM_POWER_OUT)
	poppy sim --timescale 1ns/1ps --top mcb_tb --threads $(SIM_THREADS) --seed 1 -nospecify \
	  -initreg random:1 --x-initial 0 +incdir+tb $(SIM_DEFS) -v $(CHECKS_CELLS) $(SIM_MACROS) \
	  $(SIM_POWER_NETLIST) $(SIM_BENCH) -vcd $(SIM_POWER_OUT)/workload.vcd \
	  +test=workload +period_ns=$(SIM_PERIOD) > $(SIM_POWER_OUT)/workload.log 2>&1
	@grep -q '^BENCH PASS' $(SIM_POWER_OUT)/workload.log || (tail -20 $(SIM_POWER_OUT)/workload.log; exit 1)
	python3 scripts/vcd_window.py $(SIM_POWER_OUT)/workload.vcd $(SIM_POWER_OUT)/traffic.vcd \
	  > $(SIM_POWER_OUT)/window.log && cat $(SIM_POWER_OUT)/window.log
	POWER_RUN=$(SIM_POWER_RUN) POWER_VCD=$(SIM_POWER_OUT)/traffic.vcd \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_window.tcl > $(SIM_POWER_OUT)/power.log 2>&1
	@grep -v '^\[WARNING' $(SIM_POWER_OUT)/power.log
