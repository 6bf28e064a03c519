# FINAL REVISION
# The final RTL drop is kept as a patch against the base sources. The base RTL, model and benches stay
# as they are, so that the base rebuilds unchanged, and the final revision is built from a patched copy.
FINAL_BUILD := build/final
FINAL_SRC := $(FINAL_BUILD)/src
FINAL_STAGE := $(FINAL_BUILD)/stage
FINAL_LOGS := $(FINAL_BUILD)/logs
FINAL_PATCH := eco/final.patch
FINAL_DESIGNS := design.json designs/ldpc_dec.json
FINAL_DEC_TESTS := short medium long limits config merge reset statistics
FINAL_TOP_TESTS := workload codes early_stop backpressure parity_columns core_reset egress_reset pilots credits \
                   cut_codeword config ordering

.PHONY: final-src final-bench final-bench-dec final-bench-top

# PATCHED COPY
# The whole tracked tree is copied, so that the copy builds with the same targets, scripts and relative paths
# as the base, into its own build folder (build/final/src/build). Every hunk must apply exactly where it was
# made. A hunk that needs fuzz or fails stops the target, and the rejects stay in the stage for inspection.
final-src: $(FINAL_PATCH)
	rm -rf $(FINAL_STAGE)
	mkdir -p $(FINAL_STAGE) $(FINAL_SRC)/build
	git ls-files -z | xargs -0 cp --parents -p -t $(FINAL_STAGE)
	@echo "patch -d $(FINAL_STAGE) -p1 < $(FINAL_PATCH)"
	@patch -d $(FINAL_STAGE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(FINAL_PATCH) \
	  || { echo "FINAL PATCH FAIL: $(FINAL_PATCH) does not apply to this tree"; exit 1; }
	@$(call copy_sync,$(FINAL_STAGE),$(FINAL_SRC))
	rm -rf $(FINAL_STAGE)
	$(PYTHON) eco/final_design.py --root $(FINAL_SRC) --out $(FINAL_BUILD) $(FINAL_DESIGNS)

# A file of the copy is written only when its content changes, so that make in the copy rebuilds what the
# patch or a later change of the tree touches, and nothing else. A file that the patch leaves as it is keeps
# the tree's time stamp, so that it stands to the base build as it does in the tree. $(1) is the stage and
# $(2) the copy.
copy_sync = cd $(1) && find . -type f | while read -r file; do \
	  if cmp -s "$$file" "$(abspath $(2))/$$file"; then continue; fi; \
	  mkdir -p "$$(dirname "$(abspath $(2))/$$file")"; \
	  if cmp -s "$$file" "$(CURDIR)/$$file"; then \
	    cp -p "$$file" "$(abspath $(2))/$$file"; \
	  else \
	    cp "$$file" "$(abspath $(2))/$$file"; \
	  fi; \
	  echo "copy: $$file"; \
	done && \
	cd $(abspath $(2)) && find . -path ./build -prune -o -type f -print | while read -r file; do \
	  [ -e "$(abspath $(1))/$$file" ] || { rm "$$file"; echo "copy: removed $$file"; }; \
	done

# BENCHES
# Each run goes to its end. A run passes when the simulator exits with 0 (no failed assertion), BENCH PASS
# is its last verdict and no BENCH FAIL came before it. copy_runs takes the log folder, the copy, the
# bench's top, its runs, its file list and the label of its lines.
copy_runs = status=0; \
	mkdir -p $(1); \
	for test in $(4); do \
	  log=$(abspath $(1))/$(3)_$$test.log; \
	  ( cd $(2) && $(SIM) $(SIM_OPTIONS) -f $(5) --top $(3) +test=$$test ) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code = 0 ] && grep -E '^BENCH (PASS|FAIL)' $$log | sort -u | tr '\n' ' ' | grep -qx 'BENCH PASS '; then \
	    echo "$(6) $$test: pass"; \
	  else \
	    echo "$(6) $$test: FAIL (exit $$code, $$log)"; status=1; \
	  fi; \
	  grep '^FIGURE ' $$log | sed "s/^/$(6) $$test: /"; \
	done; \
	exit $$status

final_runs = $(call copy_runs,$(FINAL_LOGS),$(FINAL_SRC),$(1),$(2),$(3),$(1))

final-bench-dec: final-src
	@$(call final_runs,ldpc_dec_tb,$(FINAL_DEC_TESTS),tb/ldpc_dec/ldpc_dec_tb.f)

final-bench-top: final-src
	@$(call final_runs,ibanda_tb,$(FINAL_TOP_TESTS),tb/ibanda/ibanda_tb.f)

# Both benches run to their end, and the target fails if either failed
final-bench: final-src
	@status=0; \
	( $(call final_runs,ldpc_dec_tb,$(FINAL_DEC_TESTS),tb/ldpc_dec/ldpc_dec_tb.f) ) || status=1; \
	( $(call final_runs,ibanda_tb,$(FINAL_TOP_TESTS),tb/ibanda/ibanda_tb.f) ) || status=1; \
	exit $$status

# LAYOUT
FINAL_MAKE = $(MAKE) -C $(FINAL_SRC)
# The changed levels, each with a sign-off run of its own, and those whose pins the final revision takes from
# the base floorplan. The top's pins are the block's and stay exactly as in the base. The decoder keeps the
# base decoder's outline, so it keeps its pins too, and the top's floorplan of the base stays valid.
FINAL_LEVELS := ldpc_dec ibanda
FINAL_HELD := ldpc_dec ibanda
FINAL_COND_FILES := llr_cond.lef llr_cond_slow.lib llr_cond_fast.lib llr_cond_typical.lib final.def final.gds

.PHONY: final-flow final-base final-cond final-pins $(addprefix signoff-final-,$(FINAL_LEVELS))

# The base layouts that the final revision starts from, as make signoff builds them
final-base:
	$(MAKE) final-ldpc_dec gds-ldpc_dec views-ldpc_dec final-llr_cond gds-llr_cond views-llr_cond
	$(MAKE) floorplan-ibanda

# BASE CONDITIONER
# The patch leaves the conditioner as it is, so the copy takes its base build with the time stamps, and make
# in the copy checks the checksums of its stages. final-flow compares the files again after the top.
final-cond:
	rm -rf $(FINAL_SRC)/build/llr_cond
	cp -a build/llr_cond $(FINAL_SRC)/build/

# HELD PINS AND SETTINGS
# The copy's make reads build/settings.mk first, so that any target run in it builds as final-flow does.
# Detailed routing takes its thread count into the stage checksums, so the base conditioner's stages
# only match in the copy with the base's counts. A pin file is rewritten only when the units or pins of
# its base floorplan change.
final-pins:
	mkdir -p $(FINAL_SRC)/build/base_pins
	{ echo "PNR_THREADS := $(PNR_THREADS)"; echo "ROUTE_THREADS := $(ROUTE_THREADS)"; \
	  echo "SYNTH_THREADS := $(SYNTH_THREADS)"; \
	  for level in $(FINAL_HELD); do echo "PIN_DEF_$$level := build/base_pins/$$level.def"; done; \
	} > $(FINAL_SRC)/build/settings.mk
	@for level in $(FINAL_HELD); do \
	  pins=$(FINAL_SRC)/build/base_pins/$$level.def; \
	  awk '/^UNITS /; /^PINS /,/^END PINS/' build/$$level/pnr/1_floorplan.def > $$pins.new || exit 1; \
	  grep -q '^END PINS' $$pins.new || { echo "FINAL FLOW FAIL: no pins in build/$$level/pnr/1_floorplan.def"; exit 1; }; \
	  if cmp -s $$pins.new $$pins; then rm $$pins.new; else mv $$pins.new $$pins; fi; \
	done

# FINAL LAYOUTS
# The top is synthesized on the partitions' views, in a make of its own after them. Its netlist depends
# on the views' checksums, so it is synthesized again when their content changes.
final-flow:
	$(MAKE) final-base
	$(MAKE) final-src
	$(MAKE) final-cond final-pins
	$(FINAL_MAKE) synth-ldpc_dec
	$(FINAL_MAKE) final-ldpc_dec gds-ldpc_dec views-ldpc_dec final-llr_cond gds-llr_cond views-llr_cond
	$(FINAL_MAKE) synth-ibanda
	$(FINAL_MAKE) final-ibanda gds-ibanda
	@for file in $(FINAL_COND_FILES); do \
	  cmp -s build/llr_cond/pnr/$$file $(FINAL_SRC)/build/llr_cond/pnr/$$file \
	    || { echo "FINAL FLOW FAIL: the copy's llr_cond/pnr/$$file differs from the base build"; exit 1; }; \
	done

# SIGN-OFF RUNS
# Run from this tree, so that the lock is compared. The design files in build/final name the copy's sources.
$(addprefix signoff-final-,$(FINAL_LEVELS)): signoff-final-%:
	$(SIGNOFF) run signoff/$*_final.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*_final
