SIMULATOR ?= poppy
VERILATOR ?= verilator
BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_DESIGN := designs/mcr_top.json
BENCH_PERIOD := +period_ns=0.64

# files and runs come from the design description, as sign-off reads them
bench_field = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')

BENCH_RTL := $(call bench_field,d["files"])
BENCH_SOURCES := $(BENCH_RTL) $(wildcard macros/*.sv) tb/kit_cells.sv $(call bench_field,d["bench"]["files"])
BENCH_TESTS := $(call bench_field,[p.split()[0].split("=")[1] for p in d["bench"]["plusargs"]])
bench_args = $(call bench_field,[p for p in d["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"]) $(BENCH_PERIOD)
bench_seed = $(patsubst +seed=%,%,$(filter +seed=%,$(call bench_args,$(1))))

# a run passes on exit 0 with BENCH PASS and no BENCH FAIL
bench_verdict = fail=0; for log in $(1); do \
	  if grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log || ! grep -q '^exit 0$$' $$log; then \
	    echo "FAIL $$log"; fail=1; else echo "pass $$log"; fi; \
	  grep -h '^seconds\|^FIGURE' $$log | sed 's/^/  /'; \
	done; exit $$fail

# testbench runs, one log a run in each simulator
.PHONY: bench bench-sim bench-verilator

bench: bench-sim bench-verilator

bench-sim: $(BENCH_TESTS:%=$(BENCH_DIR)/sim/%.log)
	@$(call bench_verdict,$^)

$(BENCH_DIR)/sim/%.log: $(BENCH_SOURCES)
	mkdir -p $(@D)
	rm -f $@.part
	/usr/bin/time -f 'seconds %e' -a -o $@.part $(SIMULATOR) sim --timescale 1ns/1ps --threads 1 \
	  --cache $(BENCH_DIR)/sim/cache --top mcr_tb --seed $(call bench_seed,$*) $(BENCH_SOURCES) \
	  $(call bench_args,$*) >> $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

bench-verilator: $(BENCH_TESTS:%=$(BENCH_DIR)/verilator/%.log)
	@$(call bench_verdict,$^)

$(BENCH_DIR)/verilator/Vmcr_tb: $(BENCH_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  --top-module mcr_tb -Mdir $(@D) $(BENCH_SOURCES) > $(@D)/build.log 2>&1

$(BENCH_DIR)/verilator/%.log: $(BENCH_DIR)/verilator/Vmcr_tb
	rm -f $@.part
	/usr/bin/time -f 'seconds %e' -a -o $@.part $< $(call bench_args,$*) >> $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@
