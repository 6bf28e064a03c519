# SIMULATOR
# SIM_RTL_RUN and SIM_GATE_RUN come from the tool settings in tools/.
SIM_PYTHON ?= python3 -B

# INPUTS
# The chains are checked on the final layout of each level.
SIM_BUILD := build/simchecks
SIM_STAGE ?= 10_final
SIM_LEVELS := ldpc_dec llr_cond ibanda
SIM_PARTITIONS := ldpc_dec llr_cond

sim_env = SIM_RTL_RUN='$(SIM_RTL_RUN)' SIM_GATE_RUN='$(SIM_GATE_RUN)'
sim_parts = $(if $(filter ibanda,$(1)),$(SIM_PARTITIONS))
sim_blocks = $(foreach part,$(call sim_parts,$(1)),$(SIM_BUILD)/$(part)/stitched.v)
sim_stitched = $(SIM_BUILD)/$(1)/stitched.v $(call sim_blocks,$(1))
sim_synthesized = $(foreach level,$(1) $(call sim_parts,$(1)),build/$(level)/synth/synth.v)
sim_abstracts = $(foreach part,$(call sim_parts,$(1)),$(abspath build/$(part)/pnr/$(part).lef))

# NETLIST FROM THE LAYOUT
define sim_netlist_rule
$(SIM_BUILD)/$(1)/stitched.v: build/$(1)/pnr/$(SIM_STAGE).odb scripts/sim/write_netlist.tcl \
                              $(foreach part,$(call sim_parts,$(1)),build/$(part)/pnr/$(part).lef)
	mkdir -p $$(@D)
	DEF=build/$(1)/pnr/$(SIM_STAGE).def NETLIST=$$@ ABSTRACT_LEFS="$(call sim_abstracts,$(1))" \
	  $(PNR) scripts/sim/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1 || (tail -5 $$(@D)/write_netlist.log; exit 1)
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call sim_netlist_rule,$(level))))

# CHECKS
# Every view and level runs to the end, and the target fails if any of them failed.
define sim_level_rules
.PHONY: sim-reset-$(1) sim-shift-$(1) sim-chains-$(1) sim-checks-$(1)
sim-reset-$(1): $(call sim_synthesized,$(1)) $(call sim_stitched,$(1))
	status=0; \
	for view in rtl synth stitched; do \
	  $(sim_env) $(SIM_PYTHON) scripts/sim/reset_sim.py --level $(1) --view $$$$view --work $(SIM_BUILD)/$(1) \
	    || status=1; \
	done; \
	exit $$$$status

sim-shift-$(1): $(call sim_stitched,$(1))
	$(sim_env) $(SIM_PYTHON) scripts/sim/scan_shift.py --level $(1) --netlist $(SIM_BUILD)/$(1)/stitched.v \
	  $(addprefix --block ,$(call sim_blocks,$(1))) --work $(SIM_BUILD)/$(1)

sim-chains-$(1): $(call sim_stitched,$(1))
	$(SIM_PYTHON) scripts/sim/chain_count.py --level $(1) --netlist $(SIM_BUILD)/$(1)/stitched.v \
	  $(addprefix --block ,$(call sim_blocks,$(1)))

sim-checks-$(1): sim-reset-$(1) sim-shift-$(1) sim-chains-$(1)
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call sim_level_rules,$(level))))

.PHONY: sim-checks sim-cases
sim-checks: $(foreach level,$(SIM_LEVELS),sim-checks-$(level))

# Each check must fail on its damaged input
sim-cases: $(SIM_BUILD)/llr_cond/stitched.v
	$(sim_env) bash tests/cases/sim_cases.sh
