# RELEASE 1.2 NETLISTS AND DEFS
# The 1.2 GHz levels are built from the same sources as the 1.4 GHz grade,
# with the grade's define off, so their synthesized netlists and the
# partition's routed DEF must stay byte-equal to those of release 1.2's
# release run. The record holds their sha256, named by their paths inside
# the build folder. It also holds the two tops' routed DEFs, which the
# check took in too until the tops' routed ECO came to repair hold in shift;
# RELEASE_12_FILES='$(RELEASE_12_ALL)' checks all six on an older build.
RELEASE_12_RECORD := scripts/release_1.2.sha256
RELEASE_12_ALL    := ttd_partition/synth/ttd_partition.v palila_ttd/synth/palila_ttd.v \
                     palila_ttd_eco1/synth/palila_ttd.v ttd_partition/final/ttd_partition.def \
                     palila_ttd/final/palila_ttd.def palila_ttd_eco1/final/palila_ttd.def
RELEASE_12_FILES  ?= $(filter-out palila_ttd/final/palila_ttd.def palila_ttd_eco1/final/palila_ttd.def,$(RELEASE_12_ALL))
RELEASE_12_CHECKS := $(BUILD)/checks
RELEASE_12_BAD    := $(RELEASE_12_CHECKS)/bad_input/release_1.2
RELEASE_PYTHON    ?= python3

# $(call release_12_compare,folder,report) compares the files under the
# folder with the record, and fails on a missing file or record line or on a
# changed byte.
release_12_compare = mkdir -p $(dir $(2)) && : > $(2) && status=0 && for file in $(RELEASE_12_FILES); do \
  expected=$$(awk -v path="$$file" '$$2 == path { print $$1 }' $(RELEASE_12_RECORD)); \
  if [ $${\#expected} -ne 64 ]; then verdict="FAIL, no sha256 in $(RELEASE_12_RECORD)"; status=1; \
  elif [ ! -f $(1)/$$file ]; then verdict="FAIL, missing"; status=1; \
  elif [ "$$(sha256sum < $(1)/$$file | cut -d' ' -f1)" != "$$expected" ]; then verdict="FAIL, differs from release 1.2"; status=1; \
  else verdict="equal to release 1.2"; fi; \
  echo "$(1)/$$file: $$verdict" | tee -a $(2); \
  done; exit $$status

.PHONY: check-release-1.2 check-release-1.2-bad-input release-1.2-record

check-release-1.2:
	@$(call release_12_compare,$(BUILD),$(RELEASE_12_CHECKS)/release_1.2.txt)

# The checked files are copied with one byte of the top's netlist changed,
# which the check must name alone. The changed file is then removed, and the
# check must name it as missing, again alone.
release_12_expect = ($(call release_12_compare,$(RELEASE_12_BAD)/build,$(RELEASE_12_BAD)/$(1).txt)) \
  > $(RELEASE_12_BAD)/$(1).log 2>&1; status=$$?; cat $(RELEASE_12_BAD)/$(1).log; \
  [ $$status -ne 0 ] || { echo "check-release-1.2 passed the $(1) file"; exit 1; }; \
  [ "$$(grep -c ': FAIL' $(RELEASE_12_BAD)/$(1).txt)" -eq 1 ] \
    && grep -q '/build/palila_ttd/synth/palila_ttd.v: FAIL, $(2)' $(RELEASE_12_BAD)/$(1).txt \
    && [ "$$(grep -c ': equal to release 1.2' $(RELEASE_12_BAD)/$(1).txt)" -eq $(words $(wordlist 2,99,$(RELEASE_12_FILES))) ] \
    || { echo "check-release-1.2 failed, but not on the $(1) file alone"; exit 1; }

check-release-1.2-bad-input:
	@rm -rf $(RELEASE_12_BAD)
	@for file in $(RELEASE_12_FILES); do \
	  mkdir -p $(RELEASE_12_BAD)/build/$$(dirname $$file) && cp $(BUILD)/$$file $(RELEASE_12_BAD)/build/$$file || exit 1; \
	done
	@$(RELEASE_PYTHON) -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); \
	    data[len(data) // 2] ^= 1; open(path, "wb").write(data)' $(RELEASE_12_BAD)/build/palila_ttd/synth/palila_ttd.v
	@test "$$(cmp -l $(BUILD)/palila_ttd/synth/palila_ttd.v $(RELEASE_12_BAD)/build/palila_ttd/synth/palila_ttd.v | wc -l)" -eq 1 \
	    || { echo "check-release-1.2, bad input: not exactly one byte of the top's netlist changed"; exit 1; }
	@$(call release_12_expect,changed,differs)
	@rm $(RELEASE_12_BAD)/build/palila_ttd/synth/palila_ttd.v
	@$(call release_12_expect,missing,missing)
	@echo "check-release-1.2 fails on the changed byte and on the missing file, each alone"

# The record is written from the build folder of the release run, which
# RELEASE_12_BUILD names, and never from a working build.
release-1.2-record:
	@test -d "$(RELEASE_12_BUILD)" || { echo "release 1.2 record: RELEASE_12_BUILD names no build folder"; exit 1; }
	@{ echo "# sha256 of the synthesized netlists and routed DEFs of the 1.2 GHz levels"; \
	   echo "# in the release run of release 1.2 (commit f2fbd8b, make signoff THREADS=4"; \
	   echo "# from an empty build folder), written by make release-1.2-record from that"; \
	   echo "# run's build folder. Paths are inside the build folder."; \
	   cd $(RELEASE_12_BUILD) && sha256sum $(RELEASE_12_ALL); } > $(RELEASE_12_RECORD).new \
	    || { rm -f $(RELEASE_12_RECORD).new; echo "release 1.2 record: a file is missing"; exit 1; }
	@mv $(RELEASE_12_RECORD).new $(RELEASE_12_RECORD)
	@cat $(RELEASE_12_RECORD)
