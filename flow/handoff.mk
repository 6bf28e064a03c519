# HAND-OFF VIEWS
# Each revision's views go to build/handoff/REVISION/LEVEL/ under fixed names. The base revision takes
# the layouts that the flow above builds, and the final revision those that make final-flow builds in
# the patched copy, whose conditioner is the base's. A folder given by its absolute path matches no
# layout rule, so make takes the layouts in it as they are and rebuilds none of them.
REVISION ?= base
HANDOFF_BUILD_base := $(BUILD)
HANDOFF_BUILD_final ?= $(abspath $(BUILD))/final/src/build
HANDOFF_BUILD = $(HANDOFF_BUILD_$(REVISION))
HANDOFF_DIR := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := $(BUILD)/handoff/work/$(REVISION)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_FLAT_CORNERS := slow fast

# Vectorless power for the drop analysis: the share of core clock cycles in which an input toggles
HANDOFF_ACTIVITY ?= 0.1

handoff_pnr = $(HANDOFF_BUILD)/$(1)/pnr
handoff_lefs = $(if $(filter ibanda,$(1)),$(foreach part,$(PARTITIONS),$(call handoff_pnr,$(part))/$(part).lef))
handoff_libs = $(if $(filter ibanda,$(1)),$(foreach part,$(PARTITIONS),$(call handoff_pnr,$(part))/$(part)_slow.lib))
handoff_env = LEVEL=$(1) RESULTS=$(abspath $(call handoff_pnr,$(1))) ABSTRACT_LEFS="$(abspath $(call handoff_lefs,$(1)))" \
  ABSTRACT_LIBS="$(abspath $(call handoff_libs,$(1)))"
handoff_constraints = $(wildcard constraints/$(1)_$(2).sdc constraints/$(1).sdc) \
  $(if $(filter ibanda,$(1)),,constraints/partition_ports.sdc)
handoff_run = $(PNR) $(FLOW_DIR)/$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(2).log; exit 1)

# SIGN-OFF'S TIMER
# Parasitics and timing reports come from OpenROAD, as sign-off's do, and not from the router. The
# router's extraction gives about 5% more wire capacitance, and its timer counts an output budget from
# the reference register's early clock arrival where sign-off's takes the late one.
HANDOFF_STA ?= openroad -no_init -exit -threads $(PNR_THREADS)
handoff_sta_run = $(HANDOFF_STA) $(FLOW_DIR)/$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(2).log; exit 1)

# Flop views for the timer, without the condition on the clock gates' clock arc that stops the gated
# registers' clock in the shift mode. Each copy must lose exactly one condition per clock gate.
HANDOFF_LIBS := $(HANDOFF_WORK)/lib
handoff_seq_libs = $(foreach vt,RVT LVT SLVT,$(HANDOFF_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(HANDOFF_LIBS)/asap7sc7p5t_SEQ_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	gates=$$(grep -c clock_gating_integrated_cell $<); dropped=$$(diff $< $@.new | grep -c '^<'); \
	  test $$gates -gt 0 && test $$dropped -eq $$gates || { echo "$@: $$dropped conditions dropped for $$gates clock gates"; exit 1; }
	mv $@.new $@

# SRAM power that the drop analysis adds to each instance, in mW, as the level's limits give it
handoff_macro_mw = $(shell $(PYTHON) -c 'import sys, tomllib; \
  print(" ".join(f"{name} {mw}" for name, mw in tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("macro_mw", {}).items()))' \
  signoff/$(1).limits.toml)

# VIEWS OF EACH LEVEL
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.odb .def .gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode)_setup_slow.rpt _$(mode)_hold_fast.rpt) _ir.rpt)
HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS), \
  $(HANDOFF_DIR)/ibanda/ibanda_flat_$(mode)_$(corner).rpt))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_views,$(level))) $(HANDOFF_FLAT)

$(HANDOFF_WORK):
	mkdir -p $@

define handoff_level_rules
$(HANDOFF_DIR)/$(1):
	mkdir -p $$@

# Copies of the routed results
$(HANDOFF_DIR)/$(1)/$(1).odb: $(call handoff_pnr,$(1))/10_final.odb | $(HANDOFF_DIR)/$(1)
	cp $(call handoff_pnr,$(1))/final.odb $$@

$(HANDOFF_DIR)/$(1)/$(1).def: $(call handoff_pnr,$(1))/10_final.odb | $(HANDOFF_DIR)/$(1)
	cp $(call handoff_pnr,$(1))/final.def $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_pnr,$(1))/10_final.odb | $(HANDOFF_DIR)/$(1)
	cp $(call handoff_pnr,$(1))/final.v $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_pnr,$(1))/final.gds | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_pnr,$(1))/$(1).lef | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): \
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call handoff_pnr,$(1))/$(1).lef | $(HANDOFF_DIR)/$(1)
	cp $(call handoff_pnr,$(1))/$(1)_$$*.lib $$@

# Parasitics, one extraction for all corners
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) &: \
    $(call handoff_pnr,$(1))/10_final.odb $(FLOW_DIR)/handoff_spef.tcl $(FLOW_DIR)/handoff_read.tcl \
    $(call handoff_lefs,$(1)) | $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)
	$(call handoff_env,$(1)) OUT=$(abspath $(HANDOFF_DIR)/$(1)) $(call handoff_sta_run,handoff_spef.tcl,$(1)_spef)

# Drop on both supplies at the typical corner. The top loads each partition with the power that the
# partition's own report gives.
$(HANDOFF_DIR)/$(1)/$(1)_ir.rpt: $(HANDOFF_DIR)/$(1)/$(1)_typical.spef $(FLOW_DIR)/handoff_ir.tcl \
    $(call handoff_constraints,$(1),func) signoff/$(1).limits.toml \
    $(if $(filter ibanda,$(1)),$(foreach part,$(PARTITIONS),$(HANDOFF_DIR)/$(part)/$(part)_ir.rpt))
	$(call handoff_env,$(1)) CORNER=typical SDC=$(abspath constraints/$(1)_func.sdc) \
	  SPEF=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_typical.spef) ACTIVITY=$(HANDOFF_ACTIVITY) \
	  MACRO_MW="$$(call handoff_macro_mw,$(1))" REPORT=$(abspath $$@) \
	  PARTITION_REPORTS="$(if $(filter ibanda,$(1)),$(foreach part,$(PARTITIONS),$(part) $(abspath $(HANDOFF_DIR)/$(part)/$(part)_ir.rpt)))" \
	  $(call handoff_run,handoff_ir.tcl,$(1)_ir)
endef

# Setup at the slow corner, which also writes the mode's SDC as it was read, and hold at the fast one
define handoff_timing_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_setup_slow.rpt $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc &: \
    $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(FLOW_DIR)/handoff_timing.tcl $(FLOW_DIR)/handoff_read.tcl \
    $(call handoff_constraints,$(1),$(2)) $(call handoff_lefs,$(1)) $(call handoff_seq_libs,SS)
	$(call handoff_env,$(1)) CORNER=slow MODE=$(2) SDC=$(abspath constraints/$(1)_$(2).sdc) SEQ_LIB_DIR=$(abspath $(HANDOFF_LIBS)) \
	  SPEF=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_slow.spef) REPORT=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_$(2)_setup_slow.rpt) \
	  SDC_OUT=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc) $(call handoff_sta_run,handoff_timing.tcl,$(1)_$(2)_slow)

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_hold_fast.rpt: \
    $(HANDOFF_DIR)/$(1)/$(1)_fast.spef $(FLOW_DIR)/handoff_timing.tcl $(FLOW_DIR)/handoff_read.tcl \
    $(call handoff_constraints,$(1),$(2)) $(call handoff_lefs,$(1)) $(call handoff_seq_libs,FF)
	$(call handoff_env,$(1)) CORNER=fast MODE=$(2) SDC=$(abspath constraints/$(1)_$(2).sdc) SEQ_LIB_DIR=$(abspath $(HANDOFF_LIBS)) \
	  SPEF=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_fast.spef) REPORT=$(abspath $$@) \
	  $(call handoff_sta_run,handoff_timing.tcl,$(1)_$(2)_fast)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_timing_rules,$(level),$(mode)))))

# TOP VIEWS
# The block's own LEF and Liberty, written by the partitions' script, one session for each corner. Its
# view SDC is the functional one without driving cells, which would be counted into every arc.
$(HANDOFF_WORK)/view/ibanda_func.sdc: constraints/ibanda_func.sdc constraints/ibanda.sdc | $(HANDOFF_WORK)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/ibanda.sdc > $(@D)/ibanda.sdc
	sed '/^set_driving_cell/d' constraints/ibanda_func.sdc > $@
	! grep -q set_driving_cell $@ $(@D)/ibanda.sdc

$(call handoff_pnr,ibanda)/ibanda.lef: $(call handoff_pnr,ibanda)/10_final.odb $(FLOW_DIR)/abstract.tcl \
    $(HANDOFF_WORK)/view/ibanda_func.sdc $(call handoff_lefs,ibanda)
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_env,ibanda) CORNER=$(corner) \
	  VIEW_SDC=$(abspath $(HANDOFF_WORK)/view/ibanda_func.sdc) $(call handoff_run,abstract.tcl,ibanda_view_$(corner)) &&) true

# FLAT TIMING
# The block flat, as scripts/flat times it, on the handed-over netlists and parasitics, each mode at
# both corners. Every run loads both corners.
handoff_flat_inputs = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v \
  $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef))

define handoff_flat_rules
$(HANDOFF_DIR)/ibanda/ibanda_flat_$(1)_$(2).rpt: $(handoff_flat_inputs) scripts/flat/flat_timing.tcl \
    $(call handoff_constraints,ibanda,$(1)) | $(HANDOFF_WORK)
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF_WORK)/flat/$(level)/pnr/spef && \
	  ln -sfn $(abspath $(HANDOFF_DIR)/$(level)/$(level).v) $(HANDOFF_WORK)/flat/$(level)/pnr/final.v && \
	  $(foreach corner,$(HANDOFF_FLAT_CORNERS),ln -sfn $(abspath $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) \
	    $(HANDOFF_WORK)/flat/$(level)/pnr/spef/$(level)_$(corner).spef &&)) mkdir -p $(HANDOFF_WORK)/flat_$(1)
	MODE=$(1) CORNER=$(2) BUILD=$(abspath $(HANDOFF_WORK)/flat) FLAT_DIR=$(abspath $(HANDOFF_WORK)/flat_$(1)) \
	  SDC=$(abspath constraints/ibanda_$(1).sdc) $(PNR) scripts/flat/flat_timing.tcl \
	  > $(HANDOFF_WORK)/flat_$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/flat_$(1)_$(2).log; exit 1)
	(echo "Mode $(1), constraints/ibanda_$(1).sdc"; cat $(HANDOFF_WORK)/flat_$(1)/flat_$(1)_$(2).rpt) > $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(eval $(call handoff_flat_rules,$(mode),$(corner)))))

# CHECK AND MANIFEST
define handoff_check
status=0; \
for file in $(HANDOFF_FILES); do \
  test -s $$file || { echo "missing or empty: $$file"; status=1; }; \
done; \
test $$status = 0 && echo "hand-off $(REVISION): all $(words $(HANDOFF_FILES)) views present"; \
exit $$status
endef

.PHONY: handoff check-handoff
handoff: $(HANDOFF_FILES)
	@$(handoff_check)
	@commit=$$(git rev-parse --short HEAD); \
	test -z "$$(git status --porcelain --untracked-files=no)" || commit="$$commit with uncommitted changes"; \
	cd $(HANDOFF_DIR) && { \
	  echo "# Ibanda-LDPC hand-off, revision $(REVISION), commit $$commit"; \
	  echo "# file, size in bytes, sha256"; \
	  for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	  done; \
	} > MANIFEST.txt.new && mv MANIFEST.txt.new MANIFEST.txt
	@echo "manifest: $(HANDOFF_DIR)/MANIFEST.txt"

check-handoff:
	@$(handoff_check)
