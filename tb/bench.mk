# Testbench: build in Verilator, run each plusargs entry of design.json

VERILATOR ?= verilator
THREADS ?= 4
RTL ?= rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS ?= $(sort $(wildcard tb/macros/*.v))
LINT_CELLS ?= tools/lint_cells.sv

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/rsq_tb
BENCH_SOURCES := tb/rsq_tb.sv $(wildcard tb/rsq_tb_*.svh)
BENCH_PERIOD := 0.952

# Added to every run, for a trial build (+metal_revision=1)
BENCH_PLUSARGS ?=

# Runs are named by test, seed and the phase that follows (soak-2-count for
# +test=soak +seed=2 +then=count). Spaces inside one entry travel as ^ through
# make's word lists.
BENCH_TABLE := $(shell python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
    words = [dict(w.lstrip("+").split("=", 1) for w in r.split()) for r in runs]; \
    print(" ".join("-".join([w.get("test", "run")] + [w[k] for k in ("seed", "then") if k in w]) + "|" + r.replace(" ", "^") \
    for w, r in zip(words, runs)))' 2>/dev/null)
BENCH_RUNS := $(foreach run,$(BENCH_TABLE),$(firstword $(subst |, ,$(run))))
bench_args = $(subst ^, ,$(lastword $(subst |, ,$(filter $(1)|%,$(BENCH_TABLE)))))

$(BENCH_BIN): $(RTL) $(MACRO_MODELS) $(LINT_CELLS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -Itb --top-module rsq_tb -Mdir $(BENCH_DIR)/obj -o rsq_tb \
	    --build-jobs $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	    $(LINT_CELLS) $(MACRO_MODELS) $(RTL) tb/rsq_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# One run: its log, and a line with its name, verdict and time
define bench_run
	@$(BENCH_BIN) +verilator+seed+1 $(call bench_args,$(1)) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(BENCH_DIR)/$(1).log | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$(1).log); \
	grep '^FIGURE ' $(BENCH_DIR)/$(1).log | sed 's/^/    /' || true; \
	echo "$(1): $$verdict ($${seconds:-?} s)"; \
	test "$$verdict" = "BENCH PASS" || { grep -m 3 '^ERROR' $(BENCH_DIR)/$(1).log | sed 's/^/    /'; exit 1; }
endef

.PHONY: bench $(BENCH_RUNS:%=bench-%)

bench: $(BENCH_BIN)
	@test -n "$(BENCH_RUNS)" || { echo "design.json names no bench runs"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$(words $(BENCH_RUNS)) runs, $$failed failed"; \
	test $$failed -eq 0

$(BENCH_RUNS:%=bench-%): bench-%: $(BENCH_BIN)
	$(call bench_run,$*)

# The memory test must fail when one read bit of the 256x64 model is stuck at 1,
# in exactly the nine controllers that test such macros (bits 1 to 9)
BENCH_STUCK_DIR := $(BENCH_DIR)/stuck

$(BENCH_STUCK_DIR)/rsq_tb: $(RTL) $(MACRO_MODELS) $(LINT_CELLS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_STUCK_DIR)
	sed 's/: mem\[addr_in\];/: mem[addr_in] | 64'"'"'h1;/' tb/macros/fakeram_256x64.v > $(BENCH_STUCK_DIR)/fakeram_256x64.v
	grep -q "| 64'h1" $(BENCH_STUCK_DIR)/fakeram_256x64.v
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -Itb --top-module rsq_tb -Mdir $(BENCH_STUCK_DIR)/obj -o ../rsq_tb \
	    --build-jobs $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	    $(LINT_CELLS) $(BENCH_STUCK_DIR)/fakeram_256x64.v $(filter-out %/fakeram_256x64.v,$(MACRO_MODELS)) $(RTL) \
	    tb/rsq_tb.sv > $(BENCH_STUCK_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(BENCH_STUCK_DIR)/build.log; exit 1; }

.PHONY: bench-stuck-bit
bench-stuck-bit: $(BENCH_STUCK_DIR)/rsq_tb
	@$< +verilator+seed+1 +test=mbist +seed=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_STUCK_DIR)/mbist.log 2>&1 || true
	@grep -q '^memory test: BIST_STATUS 03fe03ff$$' $(BENCH_STUCK_DIR)/mbist.log \
	    && grep -q '^BENCH FAIL' $(BENCH_STUCK_DIR)/mbist.log \
	    && echo "stuck-bit: the memory test run fails, as it must" \
	    || { echo "stuck-bit: the memory test run did not catch a stuck bit"; exit 1; }

# Cases in which registers take an asynchronous edge one clock apart. The bench
# forces registers inside the design, so it is not one of design.json's runs.
BENCH_SPLIT_DIR := $(BENCH_DIR)/split

$(BENCH_SPLIT_DIR)/rsq_split_tb: $(RTL) $(MACRO_MODELS) $(LINT_CELLS) tb/rsq_split_tb.sv
	@mkdir -p $(BENCH_SPLIT_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique --top-module rsq_split_tb -Mdir $(BENCH_SPLIT_DIR)/obj -o ../rsq_split_tb \
	    --build-jobs $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	    $(LINT_CELLS) $(MACRO_MODELS) $(RTL) tb/rsq_split_tb.sv > $(BENCH_SPLIT_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_SPLIT_DIR)/build.log; exit 1; }

.PHONY: bench-split
bench-split: $(BENCH_SPLIT_DIR)/rsq_split_tb
	@$< +verilator+seed+1 +period_ns=$(BENCH_PERIOD) > $(BENCH_SPLIT_DIR)/split.log 2>&1; \
	verdict=$$(grep -v -e '^- ' -e '^ *$$' $(BENCH_SPLIT_DIR)/split.log | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_SPLIT_DIR)/split.log); \
	echo "split: $$verdict ($${seconds:-?} s)"; \
	test "$$verdict" = "BENCH PASS" || { grep '^ERROR' $(BENCH_SPLIT_DIR)/split.log | sed 's/^/    /'; exit 1; }

# Every run of design.json again from random power-up states (seeds 1 to 8),
# as sign-off's gate-level runs start. After reset the design must not depend
# on them. A failure fails the target unless signoff/pending lists it under
# bench_power_up.
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: bench-power-up
bench-power-up: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/power_up; failed=0; \
	for seed in $(POWER_UP_SEEDS); do \
	    for run in $(BENCH_RUNS); do \
	        log=$(BENCH_DIR)/power_up/$$run.seed$$seed.log; \
	        $< +verilator+seed+1 $$(echo '$(BENCH_TABLE)' | tr ' ' '\n' | sed -n "s/^$$run|//p" | tr '^' ' ') \
	            +period_ns=$(BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	        verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	        if [ "$$verdict" != "BENCH PASS" ]; then \
	            failed=$$((failed + 1)); echo "power-up: $$run seed $$seed: $$verdict"; grep -m 2 '^ERROR' $$log | sed 's/^/    /'; \
	        fi; \
	    done; \
	done; \
	echo "power-up: $$failed of $$(( $(words $(POWER_UP_SEEDS)) * $(words $(BENCH_RUNS)) )) runs failed"; \
	test $$failed -eq 0 || { if grep -q '^bench_power_up ' signoff/pending; then echo "power-up: the miss is listed in signoff/pending"; else exit 1; fi; }

# The traffic phase on a build with 160 hold queues, the top of the accepted
# range. The parameter is set in a copy of the bench, because the bench that
# sign-off runs must not override one. A failure fails the target unless
# signoff/pending lists it under bench_queues_160.
BENCH_WIDE_DIR := $(BENCH_DIR)/queues160

$(BENCH_WIDE_DIR)/rsq_tb: $(RTL) $(MACRO_MODELS) $(LINT_CELLS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_WIDE_DIR)
	sed 's/^  rsq_top dut (\.\*);/  rsq_top #(.HOLD_QUEUES(160)) dut (.*);/' tb/rsq_tb.sv > $(BENCH_WIDE_DIR)/rsq_tb.sv
	grep -q 'HOLD_QUEUES(160)' $(BENCH_WIDE_DIR)/rsq_tb.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -Itb --top-module rsq_tb -Mdir $(BENCH_WIDE_DIR)/obj -o ../rsq_tb \
	    --build-jobs $(THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	    $(LINT_CELLS) $(MACRO_MODELS) $(RTL) $(BENCH_WIDE_DIR)/rsq_tb.sv > $(BENCH_WIDE_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_WIDE_DIR)/build.log; exit 1; }

.PHONY: bench-queues-160
bench-queues-160: $(BENCH_WIDE_DIR)/rsq_tb
	@$< +verilator+seed+1 +test=traffic +hold_queues=160 $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_WIDE_DIR)/traffic.log 2>&1; \
	verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(BENCH_WIDE_DIR)/traffic.log | tail -n 1); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_WIDE_DIR)/traffic.log); \
	echo "queues-160: $$verdict ($${seconds:-?} s)"; \
	test "$$verdict" = "BENCH PASS" || { grep -m 30 '^ERROR' $(BENCH_WIDE_DIR)/traffic.log | sed 's/^/    /'; \
	    if grep -q '^bench_queues_160 ' signoff/pending; then echo "queues-160: the miss is listed in signoff/pending"; else exit 1; fi; }
