# RESET AND SHIFT MENDS
# The top bench's runs for the four faults mended at the resets and in shift mode, each reset tree run at
# the delays it is judged at. A run is its test name and then its plusargs, joined by commas.
MENDS_BUILD ?= build/mends
MENDS_PATCH := tests/cases/mends_undone.patch
# PIN_RUNS hold egress resets of the interface's minimum length and one edge more behind a reset tree at the
# constraints' bound.
PIN_RUNS := egress_reset_tree,egress_tree_ps=2962,egress_reset_edges=2 \
            egress_reset_tree,egress_tree_ps=2962,egress_reset_edges=3
MEND_RUNS := reset_on_offer egress_reset_tree,egress_tree_ps=1000 egress_reset_tree,egress_tree_ps=2962 \
             core_reset_skew,core_skew_ps=1900 core_reset_skew,core_skew_ps=2962 shift_mode $(PIN_RUNS)
MEND_BENCH_RUNS := $(MEND_RUNS) reset_phases

.PHONY: mend-bench mend-bench-before

# Each run goes to its end. A run passes when the simulator exits with 0, BENCH PASS is its last verdict and
# no BENCH FAIL came before it. mend_runs takes the log folder, the tree, the runs and the verdict that each
# run must reach (pass or fail).
mend_runs = status=0; \
	mkdir -p $(1); \
	for run in $(3); do \
	  test=$${run%%,*}; \
	  args=$$(echo "$$run" | sed -n 's/^[^,]*,//p' | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(abspath $(1))/$$(echo "$$run" | tr ',=' '__').log; \
	  ( cd $(2) && $(SIM) $(SIM_OPTIONS) -f tb/ibanda/ibanda_tb.f --top ibanda_tb +test=$$test $$args ) > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code = 0 ] && grep -E '^BENCH (PASS|FAIL)' $$log | sort -u | tr '\n' ' ' | grep -qx 'BENCH PASS '; then \
	    verdict=pass; \
	  else \
	    verdict=fail; \
	  fi; \
	  summary=$$(grep -E '^run [a-z_]*:' $$log | tail -n 1); \
	  if [ $$verdict = $(4) ]; then \
	    echo "mends $$run: $$verdict, as required (exit $$code; $$summary)"; \
	  else \
	    echo "mends $$run: $$verdict, $(4) required (exit $$code; $$summary; $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

mend-bench:
	@$(call mend_runs,$(MENDS_BUILD)/logs,.,$(MEND_BENCH_RUNS),pass)

# RTL BEFORE THE MENDS
# A copy of the tree whose rtl/ the patch turns back into the RTL before the mends. Untracked files come
# along, so that a bench change can be tried on it before it is committed. Every hunk must apply exactly,
# and every run must fail there.
mend-bench-before: $(MENDS_PATCH)
	rm -rf $(MENDS_BUILD)/before
	mkdir -p $(MENDS_BUILD)/before/src
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -p -t $(MENDS_BUILD)/before/src
	patch -d $(MENDS_BUILD)/before/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(MENDS_PATCH) \
	  || { echo "MENDS PATCH FAIL: $(MENDS_PATCH) does not apply to this tree"; exit 1; }
	@$(call mend_runs,$(MENDS_BUILD)/before/logs,$(MENDS_BUILD)/before/src,$(MEND_RUNS),fail)

# FINAL REVISION
# The same runs in the final revision's patched copy, which make final-src writes, and in a copy of it
# whose rtl/ the second patch turns back into the final RTL before the mends.
MENDS_FINAL_PATCH := tests/cases/mends_undone_final.patch

.PHONY: final-mend-bench final-mend-bench-before

final-mend-bench: final-src
	@$(call mend_runs,$(MENDS_BUILD)/final/logs,$(FINAL_SRC),$(MEND_BENCH_RUNS),pass)

final-mend-bench-before: final-src $(MENDS_FINAL_PATCH)
	rm -rf $(MENDS_BUILD)/final/before
	mkdir -p $(MENDS_BUILD)/final/before/src
	cd $(FINAL_SRC) && find . -path ./build -prune -o -type f -print0 | xargs -0 cp --parents -p -t $(abspath $(MENDS_BUILD))/final/before/src
	patch -d $(MENDS_BUILD)/final/before/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(MENDS_FINAL_PATCH) \
	  || { echo "MENDS PATCH FAIL: $(MENDS_FINAL_PATCH) does not apply to the final copy"; exit 1; }
	@$(call mend_runs,$(MENDS_BUILD)/final/before/logs,$(MENDS_BUILD)/final/before/src,$(MEND_RUNS),fail)

# EGRESS SIDE BEFORE IT FOLLOWED THE PIN
# The same copies, with rtl/ turned back into the RTL whose egress side followed only the synchronized egress
# reset. The PIN_RUNS must each fail there.
PIN_PATCH := tests/cases/egress_pin_undone.patch
PIN_FINAL_PATCH := tests/cases/egress_pin_undone_final.patch

.PHONY: pin-bench-before final-pin-bench-before

pin-bench-before: $(PIN_PATCH)
	rm -rf $(MENDS_BUILD)/pin
	mkdir -p $(MENDS_BUILD)/pin/src
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -p -t $(MENDS_BUILD)/pin/src
	patch -d $(MENDS_BUILD)/pin/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(PIN_PATCH) \
	  || { echo "MENDS PATCH FAIL: $(PIN_PATCH) does not apply to this tree"; exit 1; }
	@$(call mend_runs,$(MENDS_BUILD)/pin/logs,$(MENDS_BUILD)/pin/src,$(PIN_RUNS),fail)

final-pin-bench-before: final-src $(PIN_FINAL_PATCH)
	rm -rf $(MENDS_BUILD)/final/pin
	mkdir -p $(MENDS_BUILD)/final/pin/src
	cd $(FINAL_SRC) && find . -path ./build -prune -o -type f -print0 | xargs -0 cp --parents -p -t $(abspath $(MENDS_BUILD))/final/pin/src
	patch -d $(MENDS_BUILD)/final/pin/src -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(PIN_FINAL_PATCH) \
	  || { echo "MENDS PATCH FAIL: $(PIN_FINAL_PATCH) does not apply to the final copy"; exit 1; }
	@$(call mend_runs,$(MENDS_BUILD)/final/pin/logs,$(MENDS_BUILD)/final/pin/src,$(PIN_RUNS),fail)
