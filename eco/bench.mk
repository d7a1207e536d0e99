# PATCHED BENCH IN VERILATOR
ECO_BENCH_DIR  := build/eco/bench
ECO_MUTANT_DIR := build/eco/mutants
ECO_MUTANTS    := $(sort $(wildcard eco/mutants/*.patch))
ECO_BENCH_FLAG := ^ERROR cycle [0-9]+: packet [0-9]+ header: dropped flag \(bit 9\) expected 1, got 0$$
ECO_BENCH_RULE := ^ERROR cycle [0-9]+: packet [0-9]+ header: the case expects dropped flag 0, but sb_error pulsed since the last result$$

.PHONY: eco-bench eco-bench-bad eco-mutants

# The RTL files come from the design description in $(1), moved from the patched copy into the
# folder $(3) where one is given. The bench and the macro and cell models come from the patched copy.
define eco_bench_build
@rm -rf $(2)/logs $(2)/obj
@mkdir -p $(2)/logs
python3 -c 'import glob, json, sys; rtl = json.load(open(sys.argv[1])); eco = json.load(open("eco/design.json")); \
  files = [name.replace("$(ECO_SRC)/", sys.argv[2], 1) for name in rtl["files"]]; \
  files += ["$(ECO_SRC)/tb/macros/%s.sv" % name for name in eco["macros"]]; \
  files += sorted(glob.glob("$(ECO_SRC)/tb/models/*.sv")); \
  print("\n".join(files + eco["bench"]["files"]))' $(1) $(or $(3),$(ECO_SRC)/) > $(2)/files.f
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

# A run passes when it exits with 0 and its last verdict is BENCH PASS, with no BENCH FAIL
define eco_bench_passed
[ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log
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
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  headers=$$(grep -E '^[0-9]+ result headers taken' $$log | cut -d ' ' -f 1,5 | sed 's/ / headers, flag in /'); \
	  if $(eco_bench_passed); then \
	    passed=$$((passed + 1)); \
	    printf '%-42s PASS %6.1f s  %s\n' "$$name" "$$seconds" "$$headers"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-42s FAIL %6.1f s (exit %d)\n' "$$name" "$$seconds" "$$status"; \
	    grep -E '^ERROR' $$log | head -n 3 | sed 's/^/    /'; \
	  fi; \
	done < $(ECO_BENCH_DIR)/patched/results.txt; \
	printf 'all runs %.1f s, limit %s s\n' "$$total" "$$limit"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ] && awk "BEGIN { exit !($$total < $$limit) }"

# RELEASE 1.4 RTL
# Header bit 9 is always zero here. A run with a flagged header counts as caught when it ends
# in BENCH FAIL with a flag message and no other message. A run without one cannot be caught,
# and must pass. The bench prints at most 20 messages a run, so later ones are not seen here.
# Last, the release 1.4 cases of the errors run, whose headers all expect 0, run on the same
# RTL, which agrees with them, so that only the check of the cases against the sb_error
# pulses can fail, and it must.
eco-bench-bad: $(ECO_SRC)/patched
	$(call eco_bench_build,design.json,$(ECO_BENCH_DIR)/release14)
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/release14)
	@caught=0; clear=0; missed=0; \
	while read -r name status seconds; do \
	  log=$(ECO_BENCH_DIR)/release14/logs/$$name.log; \
	  flagged=$$(sed -nE 's/^[0-9]+ result headers taken, ([0-9]+) with the dropped flag$$/\1/p' $$log | tail -n 1); \
	  messages=$$(grep -cE '$(ECO_BENCH_FLAG)' $$log); \
	  others=$$(grep '^ERROR' $$log | grep -cvE '$(ECO_BENCH_FLAG)'); \
	  if [ -z "$$flagged" ]; then \
	    missed=$$((missed + 1)); \
	    printf '%-42s NOT CAUGHT (exit %d, the run did not finish)\n' "$$name" "$$status"; \
	  elif [ $$flagged -eq 0 ] && $(eco_bench_passed); then \
	    clear=$$((clear + 1)); \
	    printf '%-42s PASS, no header with the flag, cannot be caught\n' "$$name"; \
	  elif [ $$flagged -gt 0 ] && grep -q '^BENCH FAIL$$' $$log && [ $$messages -gt 0 ] && [ $$others -eq 0 ]; then \
	    caught=$$((caught + 1)); \
	    printf '%-42s FAIL, caught (%d flagged headers, %d flag messages printed)\n' "$$name" "$$flagged" "$$messages"; \
	    grep -m 1 -E '$(ECO_BENCH_FLAG)' $$log | sed 's/^/    /'; \
	  else \
	    missed=$$((missed + 1)); \
	    printf '%-42s NOT CAUGHT (exit %d, %d flagged headers, %d flag and %d other messages)\n' \
	      "$$name" "$$status" "$$flagged" "$$messages" "$$others"; \
	    grep -E '^(ERROR|BENCH)' $$log | head -n 3 | sed 's/^/    /'; \
	  fi; \
	done < $(ECO_BENCH_DIR)/release14/results.txt; \
	echo "$$caught caught, $$clear without a flagged header, $$missed not caught"; \
	[ $$missed -eq 0 ] && [ $$caught -gt 0 ]
	@period=$$(python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])') || exit 1; \
	log=$(ECO_BENCH_DIR)/release14/logs/stale_cases.log; \
	timeout 600 $(ECO_BENCH_DIR)/release14/obj/Vqrd_tb +test=errors +cases=tests/cases/ +period_ns=$$period > $$log 2>&1; \
	messages=$$(grep -cE '$(ECO_BENCH_RULE)' $$log); \
	others=$$(grep '^ERROR' $$log | grep -cvE '$(ECO_BENCH_RULE)'); \
	if grep -q '^BENCH FAIL$$' $$log && [ $$messages -gt 0 ] && [ $$others -eq 0 ]; then \
	  printf '%-42s FAIL, caught by the port rule (%d messages printed)\n' "release 1.4 cases, test=errors" "$$messages"; \
	  grep -m 1 -E '$(ECO_BENCH_RULE)' $$log | sed 's/^/    /'; \
	else \
	  printf '%-42s NOT CAUGHT (%d rule and %d other messages)\n' "release 1.4 cases, test=errors" "$$messages" "$$others"; \
	  grep -E '^(ERROR|BENCH)' $$log | head -n 3 | sed 's/^/    /'; \
	  exit 1; \
	fi

# MUTANTS
# Each patch in eco/mutants goes on a copy of the patched RTL of its own. Its first lines name
# the fault, and 'Caught by:' gives the message that some failing run must print.
$(ECO_MUTANT_DIR)/%/results.txt: eco/mutants/%.patch $(ECO_SRC)/patched FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	patch --quiet --no-backup-if-mismatch -p1 -d $(@D) < $<
	$(call eco_bench_build,eco/design.json,$(@D),$(@D)/)
	$(call eco_bench_runs,$(@D))

eco-mutants: eco-bench $(patsubst eco/mutants/%.patch,$(ECO_MUTANT_DIR)/%/results.txt,$(ECO_MUTANTS))
	@test -n "$(ECO_MUTANTS)" || { echo "no mutant patches in eco/mutants"; exit 1; }
	@killed=0; survived=0; \
	for patch in $(ECO_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(ECO_MUTANT_DIR)/$$name; \
	  expect=$$(sed -n 's/^Caught by: //p' $$patch); \
	  runs=""; count=0; message=""; \
	  while read -r run status seconds; do \
	    log=$$folder/logs/$$run.log; \
	    if ! { $(eco_bench_passed); }; then \
	      runs="$$runs $$run"; \
	      count=$$((count + 1)); \
	      [ -n "$$message" ] || message=$$(grep -m 1 -E "^ERROR cycle [0-9]+: .*$$expect" $$log); \
	    fi; \
	  done < $$folder/results.txt; \
	  total=$$(wc -l < $$folder/results.txt); \
	  if [ $$count -gt 0 ] && [ -n "$$message" ]; then \
	    killed=$$((killed + 1)); \
	    printf '%-22s killed by %d of %d runs:%s\n' "$$name" "$$count" "$$total" "$$runs"; \
	    echo "    $$message" | cut -c 1-130; \
	  else \
	    survived=$$((survived + 1)); \
	    printf '%-22s SURVIVED (%d of %d runs failed, none printed "%s")\n' "$$name" "$$count" "$$total" "$$expect"; \
	  fi; \
	done; \
	echo "$$killed killed, $$survived survived"; \
	[ $$survived -eq 0 ]
