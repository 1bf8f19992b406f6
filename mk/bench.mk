# Testbench on the RTL with Verilator, outside sign-off

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_DESIGN := designs/dsu_top.json
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
BENCH_PERIOD_NS := 0.943

# The clock gate wrapper's kit cell, from the kit's own models in place
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_SOURCES := $(shell python3 -c 'import glob, json; d = json.load(open("$(BENCH_DESIGN)")); \
	print(" ".join([f for p in d["files"] for f in sorted(glob.glob(p))] + d["bench"]["files"]))')

.PHONY: bench bench-build bench-run bench-model virus-check

$(BENCH_PROGRAM): $(BENCH_SOURCES) $(wildcard rtl/models/*.sv) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module dsu_tb -o bench \
		--Mdir $(BENCH_DIR)/obj -j $(BENCH_THREADS) \
		$(BENCH_CELLS) $(wildcard rtl/models/*.sv) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_PROGRAM)

# Every run that designs/dsu_top.json lists; one passes when its own last line is BENCH PASS
bench: $(BENCH_PROGRAM)
	@python3 -c 'import json; [print(r) for r in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD_NS) > "$(BENCH_DIR)/run.$$name.log" 2>&1 < /dev/null; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		verdict=$$(grep -v -e '^- ' -e '^FIGURE ' "$(BENCH_DIR)/run.$$name.log" | grep -v '^ *$$' | tail -1); \
		printf '%-52s %6.1f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
		grep '^FIGURE ' "$(BENCH_DIR)/run.$$name.log" | sed 's/^/    /'; \
		if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$(BENCH_DIR)/run.$$name.log"; then failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# One run, as in make bench-run RUN="+test=evict +seed=3"
bench-run: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) $(RUN) +period_ns=$(BENCH_PERIOD_NS)

bench-model:
	python3 -m pytest -q tests/test_model.py

# Power-virus figures of the last make bench against the specification's targets
virus-check:
	python3 scripts/virus_check.py --pending signoff/pending $(BENCH_DIR)/run.test=workload.log
