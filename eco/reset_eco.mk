# EGRESS RESET ECO
# Release 1.3 puts the egress reset fix onto the routed tops of release 1.2 of both revisions. The RTL
# and bench change is a patch that is applied to a copy of the tree, after the final drop's patch for the
# final revision. The partitions stay as released, and the ECO stage works on the released top's
# database. The final drop had already rewritten the completed-packet count, so the final revision takes
# the same change in a patch of its own.
ECO_BUILD := build/eco
ECO_REVISIONS := base final
ECO_PATCHES_base := eco/egress_reset.patch
ECO_PATCHES_final := $(FINAL_PATCH) eco/egress_reset_final.patch

# The released layouts that each revision starts from
ECO_RELEASED_base := build
ECO_RELEASED_final := $(FINAL_SRC)/build
ECO_PARTITION_BUILD_base := ldpc_dec=build llr_cond=build
ECO_PARTITION_BUILD_final := ldpc_dec=$(FINAL_SRC)/build llr_cond=build

eco_dir = $(ECO_BUILD)/$(1)
eco_src = $(ECO_BUILD)/$(1)/src
eco_part = $(patsubst $(2)=%,%,$(filter $(2)=%,$(ECO_PARTITION_BUILD_$(1))))/$(2)/pnr
eco_lefs = $(foreach part,$(PARTITIONS),$(abspath $(call eco_part,$(1),$(part)))/$(part).lef)
eco_libs = $(foreach part,$(PARTITIONS),$(abspath $(call eco_part,$(1),$(part)))/$(part)_slow.lib)
eco_gds = $(foreach part,$(PARTITIONS),$(abspath $(call eco_part,$(1),$(part)))/final.gds)

ECO_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: eco-flow eco-bench $(addprefix eco-src-,$(ECO_REVISIONS)) $(addprefix eco-flow-,$(ECO_REVISIONS))
.PHONY: $(addprefix eco-bench-,$(ECO_REVISIONS)) $(addprefix eco-handoff-,$(ECO_REVISIONS)) eco-handoff
.PHONY: $(addprefix eco-checks-,$(ECO_REVISIONS)) $(addprefix eco-layout-,$(ECO_REVISIONS)) eco-checks
.PHONY: signoff-eco signoff-final-eco

define eco_rules
# PATCHED COPY
# The whole tracked tree, each patch applied exactly where it was made, and the partitions' routed views
# reached through links, so that the copy synthesizes the top against the released partitions.
eco-src-$(1): $(ECO_PATCHES_$(1))
	@stage=$(call eco_dir,$(1))/stage.$$$$$$$$; \
	rm -rf $$$$stage && mkdir -p $$$$stage $(call eco_src,$(1))/build && \
	git ls-files -z | xargs -0 cp --parents -p -t $$$$stage && \
	for patch in $(ECO_PATCHES_$(1)); do \
	  echo "patch -d $$$$stage -p1 < $$$$patch"; \
	  patch -d $$$$stage -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$$$patch \
	    || { echo "ECO PATCH FAIL: $$$$patch does not apply"; exit 1; }; \
	done && \
	( $$(call copy_sync,$$$$stage,$(call eco_src,$(1))) ) && \
	rm -rf $$$$stage
	$(foreach part,$(PARTITIONS),mkdir -p $(call eco_src,$(1))/build/$(part) && \
	  ln -sfn $(abspath $(call eco_part,$(1),$(part))) $(call eco_src,$(1))/build/$(part)/pnr && \
	  ln -sfn $(abspath $(call eco_part,$(1),$(part))/../synth) $(call eco_src,$(1))/build/$(part)/synth &&) true
	$(PYTHON) eco/final_design.py --root $(call eco_src,$(1)) --out $(call eco_dir,$(1)) design.json

# CONES
# The released and the patched netlist of the top give the cells and connections of the patch. The file
# is rewritten only when its content changes.
$(call eco_dir,$(1))/cones.tcl: eco-src-$(1) scripts/eco_cones.py
	$(MAKE) -C $(call eco_src,$(1)) synth-ibanda
	$(PYTHON) scripts/eco_cones.py --released $(ECO_RELEASED_$(1))/ibanda/synth/synth.v \
	  --patched $(call eco_src,$(1))/build/ibanda/synth/synth.v $(addprefix --cells ,$(ECO_CELL_LIBS)) \
	  $(addprefix --lib ,$(MACRO_LIBS) $(call eco_libs,$(1))) --out $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# ECO STAGE
# Run again only when the content of an input changes
$(call eco_dir,$(1))/pnr/eco.sum: FORCE $(call eco_dir,$(1))/cones.tcl
	@mkdir -p $$(@D)
	@sha256sum $(FLOW_DIR)/eco_functional.tcl $(FLOW_DIR)/scan_eco.tcl $(call level_files,ibanda) \
	  $(call eco_dir,$(1))/cones.tcl $(ECO_RELEASED_$(1))/ibanda/pnr/final.odb \
	  $(call eco_src,$(1))/constraints/ibanda_func.sdc $(call eco_src,$(1))/constraints/ibanda.sdc \
	  $(call eco_lefs,$(1)) $(call eco_libs,$(1)) > $$@.new
	@echo "ROUTE_THREADS=$(ROUTE_THREADS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call eco_dir,$(1))/pnr/final.odb: $(call eco_dir,$(1))/pnr/eco.sum
	LEVEL=ibanda RESULTS=$(abspath $(call eco_dir,$(1))/pnr) SDC=$(abspath $(call eco_src,$(1))/constraints/ibanda_func.sdc) \
	  ABSTRACT_LEFS="$(call eco_lefs,$(1))" ABSTRACT_LIBS="$(call eco_libs,$(1))" ROUTE_THREADS=$(ROUTE_THREADS) \
	  START_ODB=$(abspath $(ECO_RELEASED_$(1))/ibanda/pnr/final.odb) ECO_CONES=$(abspath $(call eco_dir,$(1))/cones.tcl) \
	  /usr/bin/time -v $(PNR) $(FLOW_DIR)/eco_functional.tcl > $(call eco_dir,$(1))/pnr/eco.log 2>&1 \
	  || (tail -20 $(call eco_dir,$(1))/pnr/eco.log; exit 1)
	ln -f $(call eco_dir,$(1))/pnr/final.odb $(call eco_dir,$(1))/pnr/10_final.odb
	ln -f $(call eco_dir,$(1))/pnr/final.def $(call eco_dir,$(1))/pnr/10_final.def

$(call eco_dir,$(1))/pnr/final.gds: $(call eco_dir,$(1))/pnr/final.odb $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd routed_def=$(call eco_dir,$(1))/pnr/final.def -rd gds=$$@ \
	  -rd lefs="$(call eco_lefs,$(1))" -rd blocks="$(call eco_gds,$(1))" \
	  > $(call eco_dir,$(1))/pnr/gds.log 2>&1 || (tail -20 $(call eco_dir,$(1))/pnr/gds.log; exit 1)

eco-flow-$(1): $(call eco_dir,$(1))/pnr/final.gds

# OWN CHECKS
# Flat timing of the block in both modes at both corners, on a build folder of links (below), and the
# reset and scan flush simulations in the patched copy. Make in the copy takes every routed layout as it
# stands (-o), so that it never starts a layout run there. The ECO stage leaves its database also under
# the names of the flow's last stage, which these checks read.
eco-checks-$(1): eco-layout-$(1)
	status=0; \
	$(MAKE) flat-timing BUILD=$(call eco_dir,$(1))/layout || status=1; \
	$(MAKE) -C $(call eco_src,$(1)) $(foreach level,$(LEVELS),-o build/$(level)/pnr/10_final.odb) \
	  $(foreach part,$(PARTITIONS),-o build/$(part)/pnr/$(part).lef -o build/$(part)/synth/synth.v) \
	  sim-checks-ibanda || status=1; \
	exit $$$$status

eco-layout-$(1): eco-flow-$(1)
	$(foreach part,$(PARTITIONS),mkdir -p $(call eco_dir,$(1))/layout/$(part) && \
	  ln -sfn $(abspath $(call eco_part,$(1),$(part))) $(call eco_dir,$(1))/layout/$(part)/pnr &&) true
	mkdir -p $(call eco_dir,$(1))/layout/ibanda $(call eco_src,$(1))/build/ibanda
	ln -sfn $(abspath $(call eco_dir,$(1))/pnr) $(call eco_dir,$(1))/layout/ibanda/pnr
	ln -sfn $(abspath $(call eco_dir,$(1))/pnr) $(call eco_src,$(1))/build/ibanda/pnr

# HAND-OFF
# The hand-off rules read the build folder of links, the released partitions beside the ECO's top, as they
# read any revision's layouts.
eco-handoff-$(1): eco-layout-$(1)
	$(MAKE) handoff REVISION=$(ECO_HANDOFF_$(1))

# BENCHES
# The top bench of the patched copy, with the release's runs and the reset phase run
eco-bench-$(1): eco-src-$(1)
	@$$(call copy_runs,$(call eco_dir,$(1))/logs,$(call eco_src,$(1)),ibanda_tb,$(ECO_TOP_TESTS),tb/ibanda/ibanda_tb.f,$(1))
endef

# Hand-off revisions of the ECO layouts, whose build folders flow/handoff.mk names
ECO_HANDOFF_base := eco
ECO_HANDOFF_final := final_eco

ECO_TOP_TESTS := workload codes early_stop backpressure parity_columns core_reset egress_reset pilots credits \
                 cut_codeword config ordering reset_phases

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_rules,$(revision))))

# Each revision starts from its own released layouts, which are built first
eco-flow:
	$(MAKE) final-ibanda gds-ibanda
	$(MAKE) final-flow
	$(MAKE) eco-flow-base eco-flow-final runs/eco_ibanda_top.png runs/final_eco_ibanda_top.png

eco-handoff: eco-handoff-base eco-handoff-final

# RELEASED RTL
# The base copy's bench on release 1.2's RTL, with every RTL file that the patch touches taken back from
# the tree. reset_phases must fail here: the target passes when the run's verdict is BENCH FAIL.
ECO_RTL_FILES = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/egress_reset.patch)
.PHONY: eco-bench-released
eco-bench-released: eco-src-base
	rm -rf $(ECO_BUILD)/released
	mkdir -p $(ECO_BUILD)/released
	cp -a $(call eco_src,base) $(ECO_BUILD)/released/src
	$(foreach file,$(ECO_RTL_FILES),cp $(file) $(ECO_BUILD)/released/src/$(file) &&) true
	( cd $(ECO_BUILD)/released/src && $(SIM) $(SIM_OPTIONS) -f tb/ibanda/ibanda_tb.f --top ibanda_tb +test=reset_phases ) \
	  > $(ECO_BUILD)/released/reset_phases.log 2>&1 || true
	grep -E '^(load window|run reset_phases)' $(ECO_BUILD)/released/reset_phases.log
	grep -E '^BENCH (PASS|FAIL)' $(ECO_BUILD)/released/reset_phases.log | sort -u | grep -qx 'BENCH FAIL'

# Both revisions run to their end, and the target fails if either failed
eco-checks:
	@status=0; \
	$(MAKE) eco-checks-base || status=1; \
	$(MAKE) eco-checks-final || status=1; \
	exit $$status

eco-bench:
	@status=0; \
	$(MAKE) eco-bench-base || status=1; \
	$(MAKE) eco-bench-final || status=1; \
	exit $$status

# PATCH PICTURES
# The top's region at the east end, with the patch's logic in red, its registers in blue and the cells
# that its repair added in green
ECO_PICTURE_AREA := 1030 0 1146.528 233.28
runs/eco_ibanda_top.png: $(call eco_dir,base)/pnr/final.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $(call eco_dir,base)/pnr/final.def \
	  $(foreach lef,$(MAP_LEFS) $(call eco_lefs,base),--lef $(lef)) --area $(ECO_PICTURE_AREA) --scale 4 \
	  --mark 'eco_[0-9]*' --mark '*core_reset_egress_hold*' --mark 'eco_*' --mark '*count_last*' --out $@

runs/final_eco_ibanda_top.png: $(call eco_dir,final)/pnr/final.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $(call eco_dir,final)/pnr/final.def \
	  $(foreach lef,$(MAP_LEFS) $(call eco_lefs,final),--lef $(lef)) --area $(ECO_PICTURE_AREA) --scale 4 \
	  --mark 'eco_[0-9]*' --mark '*core_reset_egress_hold*' --mark 'eco_*' --mark '*count_last*' --out $@

# Router violations and negative slack of both ECO layouts fail, as they do at every level
.PHONY: check-route-eco
check-route-eco:
	status=0; \
	for revision in $(ECO_REVISIONS); do \
	  $(PYTHON) scripts/check_route.py --level ibanda-eco-$$revision --figures $(ECO_BUILD)/$$revision/pnr/eco.figures \
	    || status=1; \
	done; \
	exit $$status

# SIGN-OFF RUNS
signoff-eco:
	$(SIGNOFF) run signoff/ibanda_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ibanda_eco

signoff-final-eco:
	$(SIGNOFF) run signoff/ibanda_final_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ibanda_final_eco
