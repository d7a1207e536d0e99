# DROPPED FLAG MUTANTS
# Each patch in tests/cases/mutants goes on a copy of rtl/ of its own under build/mutants. Its
# first lines name the fault, and 'Caught by:' gives the message that some failing run must print.
MUTANT_DIR   := build/mutants
MUTANT_BENCH := $(MUTANT_DIR)/unmutated
MUTANTS      := $(sort $(wildcard tests/cases/mutants/*.patch))

.PHONY: flag-bench flag-mutants flag-mutant-verdict flag-mutants-bad

# The RTL files come from design.json, moved under the folder $(2) where one is given. The bench
# and the macro and cell models are those of the checkout.
define mutant_bench_build
@rm -rf $(1)/logs $(1)/obj
@mkdir -p $(1)/logs
python3 -c 'import glob, json, sys; design = json.load(open("design.json")); \
  files = [sys.argv[1] + name for name in design["files"]]; \
  files += ["tb/macros/%s.sv" % name for name in design["macros"]]; \
  files += sorted(glob.glob("tb/models/*.sv")); \
  print("\n".join(files + design["bench"]["files"]))' "$(2)" > $(1)/files.f
verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --top-module qrd_tb -Mdir $(1)/obj \
  -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# One line a run goes to results.txt: its name, exit status and seconds
define mutant_bench_runs
@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1; \
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(1)/runs.txt || exit 1; \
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
define mutant_bench_passed
[ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log
endef

# UNMUTATED RTL
# Every run ends in BENCH PASS, and the runs together stay within the bench's time limit
flag-bench:
	$(call mutant_bench_build,$(MUTANT_BENCH),)
	$(call mutant_bench_runs,$(MUTANT_BENCH))
	@limit=$$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])') || exit 1; \
	passed=0; failed=0; total=0; \
	while read -r name status seconds; do \
	  log=$(MUTANT_BENCH)/logs/$$name.log; \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  headers=$$(grep -E '^[0-9]+ result headers taken' $$log | cut -d ' ' -f 1,5 | sed 's/ / headers, flag in /'); \
	  if $(mutant_bench_passed); then \
	    passed=$$((passed + 1)); \
	    printf '%-42s PASS %6.1f s  %s\n' "$$name" "$$seconds" "$$headers"; \
	  else \
	    failed=$$((failed + 1)); \
	    printf '%-42s FAIL %6.1f s (exit %d)\n' "$$name" "$$seconds" "$$status"; \
	    grep -E '^ERROR' $$log | head -n 3 | sed 's/^/    /'; \
	  fi; \
	done < $(MUTANT_BENCH)/results.txt; \
	printf 'all runs %.1f s, limit %s s\n' "$$total" "$$limit"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ] && awk "BEGIN { exit !($$total < $$limit) }"

# MUTATED COPIES
# patch takes the diff alone, without the lines that name the fault, so that a patch holding no
# diff applies as well and its copy is the unmutated RTL.
define mutant_rule
$(MUTANT_DIR)/$(basename $(notdir $(1)))/results.txt: $(1) FORCE
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cp -r rtl $$(@D)/
	sed -n '/^\(diff\|---\) /,$$$$p' $$< | patch --quiet --no-backup-if-mismatch -p1 -d $$(@D)
	$$(call mutant_bench_build,$$(@D),$$(@D)/)
	$$(call mutant_bench_runs,$$(@D))
endef

$(foreach patch,$(MUTANTS),$(eval $(call mutant_rule,$(patch))))

# A mutant is killed when some run fails and a failing run prints its 'Caught by' message
flag-mutant-verdict: $(foreach patch,$(MUTANTS),$(MUTANT_DIR)/$(basename $(notdir $(patch)))/results.txt)
	@test -n "$(MUTANTS)" || { echo "no mutant patches in tests/cases/mutants"; exit 1; }
	@killed=0; survived=0; \
	for patch in $(MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(MUTANT_DIR)/$$name; \
	  expect=$$(sed -n 's/^Caught by: //p' $$patch); \
	  if [ -z "$$expect" ]; then \
	    survived=$$((survived + 1)); \
	    printf '%-22s SURVIVED (the patch names no "Caught by" message)\n' "$$name"; \
	    continue; \
	  fi; \
	  runs=""; count=0; message=""; \
	  while read -r run status seconds; do \
	    log=$$folder/logs/$$run.log; \
	    if ! { $(mutant_bench_passed); }; then \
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

flag-mutants: flag-bench
	$(MAKE) --no-print-directory flag-mutant-verdict

# A patch that names the flag's message but holds no diff must survive, and the verdict must fail
MUTANT_EMPTY := $(MUTANT_DIR)/no_change.patch

flag-mutants-bad:
	@mkdir -p $(MUTANT_DIR)
	printf '%s\n' 'Deliberate test bug: none, the patch changes nothing.' \
	  'Caught by: dropped flag \(bit 9\) expected 1, got 0' > $(MUTANT_EMPTY)
	$(MAKE) --no-print-directory flag-mutant-verdict MUTANTS=$(MUTANT_EMPTY) > $(MUTANT_DIR)/no_change.log 2>&1; \
	  status=$$?; grep -v '^make' $(MUTANT_DIR)/no_change.log; \
	  test $$status -ne 0 && grep -q '^no_change  *SURVIVED (0 of [0-9]* runs failed' $(MUTANT_DIR)/no_change.log
