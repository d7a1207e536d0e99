# PATCHED BENCH IN VERILATOR
# eco-bench runs the patched bench on the patched RTL, where every run must pass. eco-bench-bad
# runs it on the 1.0 RTL, which leaves the egress data as it is outside a transfer, and every
# run must then fail on the idle data check.
ECO_BENCH_DIR  := build/eco/bench
ECO_BENCH_IDLE := ^ERROR cycle [0-9]+: m_axis_tdata [0-9a-fA-FxXzZ]+ while m_axis_tvalid is low$$

.PHONY: eco-bench eco-bench-bad

# The RTL files come from the design description in $(1), the bench and the macro and cell
# models from the patched copy
define eco_bench_build
@rm -rf $(2)/logs
@mkdir -p $(2)/logs
python3 -c 'import glob, json, sys; rtl = json.load(open(sys.argv[1])); eco = json.load(open("eco/design.json")); \
  models = ["$(ECO_SRC)/tb/macros/%s.sv" % name for name in eco["macros"]]; \
  models += sorted(glob.glob("$(ECO_SRC)/tb/models/*.sv")); \
  print("\n".join(rtl["files"] + models + eco["bench"]["files"]))' $(1) > $(2)/files.f
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module qrd_tb -Mdir $(2)/obj \
  -f $(2)/files.f > $(2)/build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }
endef

# One line a run goes to results.txt: its name, exit status and seconds
define eco_bench_runs
@period=$$(python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])') || exit 1; \
python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt || exit 1; \
: > $(1)/results.txt; \
while read -r plusargs; do \
  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
  start=$$(date +%s.%N); \
  timeout 600 $(1)/obj/Vqrd_tb $$plusargs +period_ns=$$period > $(1)/logs/$$name.log 2>&1; \
  status=$$?; \
  echo "$$name $$status $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")" >> $(1)/results.txt; \
done < $(1)/runs.txt
endef

# PATCHED RTL
# Every run ends in BENCH PASS, and the runs together stay within the bench's time limit
eco-bench: $(ECO_SRC)/patched
	$(call eco_bench_build,eco/design.json,$(ECO_BENCH_DIR)/patched)
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/patched)
	@limit=$$(python3 -c 'import json; print(json.load(open("eco/design.json"))["bench"]["seconds"])') || exit 1; \
	passed=0; failed=0; total=0; \
	while read -r name status seconds; do \
	  log=$(ECO_BENCH_DIR)/patched/logs/$$name.log; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    printf '%-42s PASS %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-42s FAIL %6.1f s (exit %d)\n' "$$name" "$$seconds" "$$status"; \
	    grep -E '^ERROR' $$log | head -n 3 | sed 's/^/    /'; \
	  fi; \
	done < $(ECO_BENCH_DIR)/patched/results.txt; \
	printf 'all runs %.1f s, limit %s s\n' "$$total" "$$limit"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ] && awk "BEGIN { exit !($$total < $$limit) }"

# 1.0 RTL
# A run counts as caught when it ends in BENCH FAIL with an idle data message and no other
# message. The bench prints at most 20 messages a run, so later ones are not seen here.
eco-bench-bad: $(ECO_SRC)/patched
	$(call eco_bench_build,design.json,$(ECO_BENCH_DIR)/frozen)
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/frozen)
	@caught=0; missed=0; \
	while read -r name status seconds; do \
	  log=$(ECO_BENCH_DIR)/frozen/logs/$$name.log; \
	  first=$$(grep -m 1 -E '$(ECO_BENCH_IDLE)' $$log); \
	  others=$$(grep '^ERROR' $$log | grep -cvE '$(ECO_BENCH_IDLE)'); \
	  if grep -q '^BENCH FAIL$$' $$log && [ -n "$$first" ] && [ $$others -eq 0 ]; then \
	    caught=$$((caught + 1)); \
	    printf '%-42s FAIL, caught (%d messages)\n' "$$name" "$$(grep -cE '$(ECO_BENCH_IDLE)' $$log)"; \
	    echo "    $$first" | cut -c 1-120; \
	  else \
	    missed=$$((missed + 1)); \
	    printf '%-42s NOT CAUGHT (exit %d, %d other messages)\n' "$$name" "$$status" "$$others"; \
	    grep -E '^(ERROR|BENCH)' $$log | head -n 3 | sed 's/^/    /'; \
	  fi; \
	done < $(ECO_BENCH_DIR)/frozen/results.txt; \
	echo "$$caught caught, $$missed not caught"; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]
