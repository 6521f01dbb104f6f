# ECO 2: DROPPED COUNT SINCE THE LAST STATUS
# The ECO's changes to the RTL, the bench, the model and the vectors are
# patches in eco2/, written against the sources with release 1.1's patches
# applied. Both sets are applied in name order to a copy of their own, so
# release 1.1's copy, which release 2.1 and the 1.2 GHz ECO level build
# from, never sees them.
ECO2_DIR     := $(BUILD)/palila_ttd_fast_eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

.PHONY: eco2-source eco2-test eco2-test-lanes4 eco2-four-state eco2-test-bad-input eco2-force

eco2-source: $(ECO2_SRC)/patched.txt
eco2-force:

# The copy is made again only when a patch of either ECO or a copied source
# changes.
$(ECO2_DIR)/sources.txt: eco2-force
	@test -n "$(ECO2_PATCHES)" || { echo "eco2: no patches in eco2/"; exit 1; }
	@mkdir -p $(@D)
	@find $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_COPIED) -type f | LC_ALL=C sort | xargs md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/patched.txt: $(ECO2_DIR)/sources.txt
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch --force < $$patch \
	    || { echo "eco2: $$patch does not apply"; rm -rf $(ECO2_SRC); exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.rej' | grep . && { echo "eco2: rejected hunks"; rm -rf $(ECO2_SRC); exit 1; } || true
	@printf '%s\n' $(ECO1_PATCHES) $(ECO2_PATCHES) > $@
	@echo "eco2: sources patched with $(words $(ECO1_PATCHES)) + $(words $(ECO2_PATCHES)) patches in $(ECO2_SRC)"

# SYNTHESIS
ECO2_SYNTH_RTL = $(addprefix $(ECO2_SRC)/,$(call syn_files,$(ECO2_SRC)/design.json))

# BENCH
# The twelve runs as make test-fast runs them, with the grade's define,
# period and third reset seed, inside the ECO's copy. The model's own test
# and the check that the committed vectors are the generator's output run
# first.
ECO2_BENCH_DIR := $(BUILD)/bench_fast_eco2
ECO2_BENCH_ARGS_reset_third := +test=reset +seed=$(FAST_BENCH_RESET_SEED) +lanes=6 +verilator+rand+reset+2 \
                               +verilator+seed+$(FAST_BENCH_RESET_SEED)

ECO2_BENCH = BUILD=build BENCH_DIR=$(abspath $(ECO2_BENCH_DIR)) BENCH_DEFINES=$(FAST_DEFINE) \
  BENCH_PERIOD=+period_ns=$(FAST_PERIOD_NS) BENCH_ARGS_reset_third='$(ECO2_BENCH_ARGS_reset_third)' \
  BENCH_RANDOM_reset_third=$(FAST_BENCH_RESET_SEED)

eco2-test: eco2-source
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) model-test cases-check $(ECO2_BENCH)
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) test $(ECO2_BENCH)

# The four-lane workload at the grade. The four-lane rule takes no defines,
# so the grade's define is added to its compile command, and the run fails
# if the built model does not record it.
eco2-test-lanes4: eco2-source
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) test-lanes4 BUILD=build BENCH_DIR=$(abspath $(ECO2_BENCH_DIR)) \
	    BENCH_PERIOD=+period_ns=$(FAST_PERIOD_NS) BENCH_VERILATOR='$(BENCH_VERILATOR) -D$(FAST_DEFINE)'
	@grep -q -e '-D$(FAST_DEFINE)' $(ECO2_BENCH_DIR)/lanes4/verilator/V$(BENCH_TOP)__verFiles.dat \
	  || { echo "FAILED four lanes: the model was not built with $(FAST_DEFINE)"; exit 1; }

# FOUR-STATE RUN
eco2-four-state: eco2-source
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) four-state BUILD=build \
	    FOUR_STATE_DIR=$(abspath $(ECO2_DIR)/four_state) FOUR_STATE_DEFINES=$(FAST_DEFINE)

# BAD INPUT
# The ECO's bench and vectors on release 2.1's RTL, which is release 1.1's
# patched RTL, under Verilator at the grade. Each run whose vector file the
# ECO changed must fail there, and every other run must pass. Each case of
# the dropped count is also generated as a run of its own, which must pass
# on the ECO's RTL and fail on release 2.1's with mismatches in status bits
# 15:8 alone.
ECO2_BAD_DIR    := $(ECO2_DIR)/bad_input
ECO2_BAD_SRC    := $(ECO2_BAD_DIR)/src
ECO2_BAD_BENCH  := $(ECO2_BAD_DIR)/bench
ECO2_BAD_CASES  := $(ECO2_BAD_DIR)/cases
ECO2_BAD_BINARY := $(abspath $(ECO2_BAD_BENCH))/verilator/V$(BENCH_TOP)
ECO2_BINARY     := $(abspath $(ECO2_BENCH_DIR))/verilator/V$(BENCH_TOP)
ECO2_PYTHON     ?= python3

# $(1): run name
eco2_args = $(if $(ECO2_BENCH_ARGS_$(1)),$(ECO2_BENCH_ARGS_$(1)),$(BENCH_ARGS_$(1)))
eco2_vectors = $(patsubst +test=%,%,$(filter +test=%,$(call eco2_args,$(1))))

# A run on release 2.1's RTL catches the missing change when it ends in
# BENCH FAIL and every mismatch is a response word that differs from an
# expected word in bits 15:8 alone.
# $(1): log, $(2): name
define eco2_caught
$(ECO2_PYTHON) -c 'import re, sys; \
  text = open(sys.argv[1]).read(); \
  lines = re.findall(r"^MISMATCH at cycle \d+: (.*)$$", text, re.M); \
  seen = [re.match(r"response word (\w+),", line) for line in lines]; \
  pairs = [re.findall(r"(\w+) under mask (\w+)", line) for line in lines]; \
  count_only = [bool(word) and any((int(word[1], 16) ^ int(value, 16)) & int(mask, 16) & ~0xFF00 == 0 \
                                   for value, mask in pair) for word, pair in zip(seen, pairs)]; \
  caught = "BENCH FAIL" in text and len(lines) > 0 and all(count_only); \
  print("%s: fails on release 2.1, mismatched words %d, all in the dropped count, the first: %s" \
        % (sys.argv[2], len(lines), lines[0]) if caught else "%s: NOT caught on release 2.1, see %s" % (sys.argv[2], sys.argv[1])); \
  sys.exit(0 if caught else 1)' $(1) $(2)
endef

# A log passes when its last line of its own is BENCH PASS and nothing failed.
# $(1): log
eco2_passed = ! grep -q -E 'BENCH FAIL|MISMATCH|%Error|Assertion failed|error:' $(1) && \
  [ "$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -n 1)" = "BENCH PASS" ]

# $(1): run name
define eco2_release_run
log=$(ECO2_BAD_BENCH)/release_2.1/$(1).log; \
( cd $(ECO2_BAD_SRC) && $(ECO2_BAD_BINARY) $(call eco2_args,$(1)) +period_ns=$(FAST_PERIOD_NS) ) > $$log 2>&1; \
if cmp -s $(ECO1_SRC)/tests/cases/$(call eco2_vectors,$(1)).vec $(ECO2_SRC)/tests/cases/$(call eco2_vectors,$(1)).vec; then \
  if $(call eco2_passed,$$log); then echo "$(1): vectors unchanged, passes on release 2.1"; \
  else echo "$(1): vectors unchanged, but FAILS on release 2.1, see $$log"; status=1; fi; \
else \
  $(call eco2_caught,$$log,$(1)) || status=1; \
fi;
endef

eco2-test-bad-input: eco2-source eco1-source
	@rm -rf $(ECO2_BAD_DIR)
	@mkdir -p $(ECO2_BAD_SRC) $(ECO2_BAD_CASES) $(ECO2_BAD_BENCH)/release_2.1 $(ECO2_BAD_BENCH)/eco2
	@cd $(ECO2_SRC) && cp -r $(ECO1_COPIED) $(abspath $(ECO2_BAD_SRC))/
	@rm -rf $(ECO2_BAD_SRC)/rtl
	@cp -r $(ECO1_SRC)/rtl $(ECO2_BAD_SRC)/rtl
	@! diff -r -q $(ECO2_SRC)/rtl $(ECO2_BAD_SRC)/rtl > /dev/null || { echo "eco2 bad input: the ECO changes no RTL"; exit 1; }
	@! diff -r -q $(ECO1_SRC)/tb $(ECO2_BAD_SRC)/tb > /dev/null || { echo "eco2 bad input: the ECO changes no bench"; exit 1; }
	@$(ECO2_PYTHON) $(ECO2_SRC)/model/gen_cases.py --dropped $(ECO2_BAD_CASES)
	@$(MAKE) --no-print-directory -C $(ECO2_SRC) $(ECO2_BINARY) $(ECO2_BENCH)
	@$(MAKE) --no-print-directory -C $(ECO2_BAD_SRC) $(ECO2_BAD_BINARY) $(ECO2_BENCH) BENCH_DIR=$(abspath $(ECO2_BAD_BENCH))
	@status=0; \
	$(foreach run,$(BENCH_RUNS),$(call eco2_release_run,$(run))) \
	cases=0; \
	for vectors in $(ECO2_BAD_CASES)/*.vec; do \
	  name=$$(basename $$vectors .vec); cases=$$((cases + 1)); \
	  for rtl in eco2 release_2.1; do \
	    binary=$(ECO2_BINARY); [ $$rtl = eco2 ] || binary=$(ECO2_BAD_BINARY); \
	    ( cd $(ECO2_BAD_SRC) && $$binary +test=$$name +seed=12 +lanes=6 +cases=$(abspath $(ECO2_BAD_CASES)) \
	        +period_ns=$(FAST_PERIOD_NS) ) > $(ECO2_BAD_BENCH)/$$rtl/$$name.log 2>&1; \
	  done; \
	  if $(call eco2_passed,$(ECO2_BAD_BENCH)/eco2/$$name.log); then \
	    $(call eco2_caught,$(ECO2_BAD_BENCH)/release_2.1/$$name.log,$$name) || status=1; \
	  else echo "$$name: FAILS on the ECO's RTL, see $(ECO2_BAD_BENCH)/eco2/$$name.log"; status=1; fi; \
	done; \
	[ $$cases -gt 0 ] || { echo "eco2 bad input: no cases of the dropped count generated"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "eco2 bad input: the ECO's bench and vectors fail on release 2.1's RTL, each of $$cases cases alone"; \
	else echo "FAILED eco2 bad input"; fi; \
	exit $$status
