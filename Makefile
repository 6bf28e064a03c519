# A build folder may bring settings of its own. The final revision's copy keeps its thread counts and the
# base pins that it holds there.
-include build/settings.mk
include tools/tools.mk
include tools/simulation.mk
include flow/flow.mk
include scripts/flat/flat.mk
include flow/handoff.mk
include flow/release.mk
include scripts/sim/sim.mk
include tb/lanes.mk
include scripts/codes.mk
include eco/eco.mk
include tb/mends.mk
include scripts/clock_gating.mk

.DEFAULT_GOAL := ci

SIGNOFF_OUT := build/signoff-runs
CI_OUT := build/ci

# SIGN-OFF RUNS
# Every partial run gets its own folder, because a run empties the one it writes to.
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) $(addprefix early-,$(LEVELS))
.PHONY: $(addprefix signoff-,$(LEVELS))
# Coverage joins the bench from RTL freeze on. It reruns the benches in a coverage build (2 to 3 minutes).
$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage -j 2 --out $(CI_OUT)/$*-bench

$(addprefix mutants-,$(LEVELS)): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j 4 --out $(CI_OUT)/$*-mutants

# These read the layouts that the flow left and build nothing, so that CI can run them side by side.
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml --early build/$*/pnr/6_place.def -j 2 --out $(CI_OUT)/$*-early

# ROUTED DESIGN
# Router violations and negative slack fail, unless tb/pending lists the step.
.PHONY: $(addprefix check-route-,$(LEVELS))
$(addprefix check-route-,$(LEVELS)): check-route-%:
	$(PYTHON) scripts/check_route.py --level $* --figures build/$*/pnr/10_final.figures

# make signoff runs them with the release bars, which compare every figure with runs/signoff.csv. After a
# change that moves the figures, a run with SIGNOFF_FLAGS=--record writes them first.
SIGNOFF_FLAGS ?= --release
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# The whole sign-off: every level to GDS, then one sign-off run at a time, because each takes up to 24 GB,
# then the project's own checks. The release reference comes before the top's run, which starts from it.
# The final revision follows on the base conditioner, whose run must come first, and its own checks run in
# the patched copy. Every part runs to its end.
FINAL_CHECKS := flat-timing sim-checks check-final check-utilization check-utilization-band check-clock-gating

.PHONY: signoff
signoff:
	$(MAKE) final-ldpc_dec gds-ldpc_dec views-ldpc_dec final-llr_cond gds-llr_cond views-llr_cond
	$(MAKE) final-ibanda gds-ibanda
	status=0; \
	for target in signoff-llr_cond signoff-ldpc_dec release-reference signoff-ibanda flat-timing sim-checks \
	              check-floorplan check-utilization check-utilization-band check-slvt check-channels \
	              check-final check-clock-gating; do \
	  $(MAKE) $$target || status=1; \
	done; \
	if $(MAKE) final-flow; then \
	  for target in signoff-final-ldpc_dec signoff-final-ibanda; do \
	    $(MAKE) $$target || status=1; \
	  done; \
	  for target in $(FINAL_CHECKS); do \
	    $(FINAL_MAKE) $$target || status=1; \
	  done; \
	else \
	  status=1; \
	fi; \
	exit $$status

# OWN BENCHES
# A run passes when BENCH PASS is its last verdict and no BENCH FAIL came before it.
bench_verdict = grep -E '^BENCH (PASS|FAIL)' $(1) | sort -u | tr '\n' ' ' | grep -qx 'BENCH PASS '

.PHONY: model-test top-logic-test cond-reset-test chain-fields-test
model-test:
	mkdir -p build/model
	$(SIM) $(SIM_OPTIONS) -f tests/model/model_tb.f --top model_tb > build/model/run.log 2>&1
	$(call bench_verdict,build/model/run.log)

top-logic-test:
	mkdir -p build/top_logic
	$(SIM) $(SIM_OPTIONS) --timescale 1ps/1ps -f tests/top_logic/top_logic_tb.f --top top_logic_tb \
	  > build/top_logic/logic.log 2>&1
	$(call bench_verdict,build/top_logic/logic.log)
	$(SIM) $(SIM_OPTIONS) --timescale 1ps/1ps -f tests/top_logic/egress_fifo_tb.f --top egress_fifo_tb \
	  > build/top_logic/fifo.log 2>&1
	$(call bench_verdict,build/top_logic/fifo.log)

# The conditioner's chain outputs read 0 through every reset, with beats on the chain when it falls
cond-reset-test:
	mkdir -p build/cond_reset
	$(SIM) $(SIM_OPTIONS) --timescale 1ps/1ps -f tests/cond_reset/cond_reset_tb.f --top cond_reset_tb \
	  > build/cond_reset/run.log 2>&1
	grep -qx 'RESET CHECK PASS' build/cond_reset/run.log

# cw_out_last marks LLR sub-blocks only, checked on the conditioner bench's runs with responses and forwarded beats
CHAIN_FIELDS_RUNS := config random
chain-fields-test:
	mkdir -p build/chain_fields
	status=0; \
	for test in $(CHAIN_FIELDS_RUNS); do \
	  $(SIM) $(SIM_OPTIONS) -f tests/chain_fields/chain_fields_tb.f --top llr_cond_tb +test=$$test \
	    > build/chain_fields/$$test.log 2>&1 || status=1; \
	  grep -qx 'CHAIN FIELDS CHECK PASS' build/chain_fields/$$test.log || status=1; \
	done; \
	exit $$status

# CI
.PHONY: ci
ci:
	scripts/ci.sh
