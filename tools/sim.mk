# cluster testbench under Verilator and under poppy, four-state

BENCH_DIR := build/bench
BENCH_TOP := sju_tb
BENCH_THREADS := 2
BENCH_PERIOD_NS := 0.714
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES := tb/sju_tb.sv $(wildcard tb/models/*.v)
BENCH_CASES := $(wildcard tests/cases/*.hex)
POPPY ?= poppy

.PHONY: bench bench-poppy bench-build bench-misses

bench-build: $(BENCH_DIR)/verilator/sim

$(BENCH_DIR)/verilator/sim: $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o sim \
	  $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_DIR)/verilator_build.log | head -n 40; exit 1; }

# every run of tb/runs.list; a run passes when its last line is BENCH PASS
# (Verilator's own closing lines start with a dash and are skipped)
bench: $(BENCH_DIR)/verilator/sim $(BENCH_CASES)
	@failed=0; total=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/sim $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + took )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  printf '%-8s %6d ms  %s\n' "$$last" $$took "$$run" | sed 's/^BENCH //'; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/           /'; \
	  [ "$$last" = "BENCH PASS" ] || { failed=$$((failed + 1)); grep -m 5 '^ERROR' $(BENCH_DIR)/$$name.log | sed 's/^/           /'; }; \
	done < tb/runs.list; \
	echo "bench: $$failed failing runs, $$total ms in all"; \
	[ $$failed -eq 0 ]

# runs of tb/misses.list, each of which fails on a listed miss; the target fails if one of them no longer
# ends in BENCH FAIL, so that the list stays true
bench-misses: $(BENCH_DIR)/verilator/sim
	@changed=0; \
	while read -r run; do \
	  case "$$run" in ''|'#'*) continue ;; esac; \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  $(BENCH_DIR)/verilator/sim $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/miss,$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/miss,$$name.log | tail -n 1); \
	  printf '%-8s %s\n' "$$last" "$$run" | sed 's/^BENCH //'; \
	  grep -m 3 '^ERROR' $(BENCH_DIR)/miss,$$name.log | sed 's/^/           /'; \
	  [ "$$last" = "BENCH FAIL" ] || changed=$$((changed + 1)); \
	done < tb/misses.list; \
	echo "bench-misses: $$changed listed misses did not fail as listed"; \
	[ $$changed -eq 0 ]

# the same runs in four states; poppy compiles and runs in one step
bench-poppy: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CASES)
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --threads 1 --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    $$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$$name.log 2>&1; \
	  status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(tail -n 1 $(BENCH_DIR)/poppy/$$name.log); \
	  printf '%-8s %6d ms  %s\n' "$$last" $$took "$$run" | sed 's/^BENCH //'; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || { failed=$$((failed + 1)); grep -m 5 '^ERROR\|error' $(BENCH_DIR)/poppy/$$name.log | sed 's/^/           /'; }; \
	done < tb/runs.list; \
	echo "bench-poppy: $$failed failing runs"; \
	[ $$failed -eq 0 ]
