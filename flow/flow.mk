# SETTINGS
# The tool settings in tools/ set these for the project. The defaults run the open tools.
PNR_THREADS ?= 4
PNR ?= openroad -no_init -exit -threads $(PNR_THREADS)
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PYTHON ?= python3
KLAYOUT ?= klayout
ROUTE_THREADS ?= 8

BUILD ?= build
FLOW_DIR := flow
PARTITIONS := ldpc_dec llr_cond
LEVELS := $(PARTITIONS) ibanda
VIEW_CORNERS := slow fast typical

# Inputs of each level, from synthesis and the constraints
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth/synth.v))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/$(level)_func.sdc))
$(foreach level,$(PARTITIONS),$(eval VIEW_SDC_$(level) ?= constraints/$(level)_view.sdc))

pnr_dir = $(BUILD)/$(1)/pnr
level_files = $(FLOW_DIR)/common.tcl $(wildcard $(FLOW_DIR)/$(1)/*.tcl)
stage_script_1_floorplan := floorplan
stage_script_2_pdn := pdn
stage_script_3_scan := scan_swap
stage_script_4_global := place_global
stage_script_5_stitch := scan_stitch
stage_script_6_place := place_detail
stage_script_7_cts := clock_tree
stage_script_8_grt := global_route
stage_script_9_route := detail_route
stage_script_9_eco := eco
stage_script_9_eco2 := eco
stage_script_10_final := final

# The top reads the routed partitions as blocks
ABSTRACT_LEFS_ibanda = $(foreach part,$(PARTITIONS),$(abspath $(call pnr_dir,$(part))/$(part).lef))
ABSTRACT_LIBS_ibanda = $(foreach part,$(PARTITIONS),$(abspath $(call pnr_dir,$(part))/$(part)_slow.lib))
ABSTRACT_FILES_ibanda = $(foreach part,$(PARTITIONS),$(call pnr_dir,$(part))/11_abstract.sum)
PARTITION_GDS_ibanda = $(foreach part,$(PARTITIONS),$(call pnr_dir,$(part))/final.gds)
CLOCK_SKEW_ibanda = $(call pnr_dir,ibanda)/clock_skew.rpt

# PIN_DEF_<level> names the DEF of an earlier layout whose pins the floorplan keeps, in place of the
# level's pin script. FLOORPLAN_<level> names one of the outlines in the level's floorplans.tcl. Left
# unset, either adds nothing to the stage checksums.
stage_env = LEVEL=$(1) RESULTS=$(abspath $(call pnr_dir,$(1))) NETLIST=$(abspath $(NETLIST_$(1))) \
  SDC=$(abspath $(SDC_$(1))) ABSTRACT_LEFS="$(ABSTRACT_LEFS_$(1))" ABSTRACT_LIBS="$(ABSTRACT_LIBS_$(1))" \
  ROUTE_THREADS=$(ROUTE_THREADS)$(if $(PIN_DEF_$(1)), PIN_DEF=$(PIN_DEF_$(1)))$(if $(FLOORPLAN_$(1)), FLOORPLAN=$(FLOORPLAN_$(1)))

# The level's SDC and the files that it sources
constraint_files = $(SDC_$(1)) $(wildcard constraints/$(1).sdc constraints/partition_ports.sdc)

# STAGES
# A stage runs again only when the content of its inputs changes. Each stage keeps a list of the
# checksums of its inputs, rewritten only when it differs, and the list of the stage before it is
# one of those inputs.
define stage_rules
$(call pnr_dir,$(1))/$(2).sum: FORCE $(3) | $(call pnr_dir,$(1))
	@sha256sum $(call level_files,$(1)) $(FLOW_DIR)/$(stage_script_$(2)).tcl $(wildcard $(FLOW_DIR)/grid_*.tcl) $(4) > $$@.new
	@echo "$(call stage_env,$(1))" | sed 's|$(abspath .)/||g' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call pnr_dir,$(1))/$(2).odb: $(call pnr_dir,$(1))/$(2).sum
	$(call stage_env,$(1)) STAGE=$(2) /usr/bin/time -v $(PNR) $(FLOW_DIR)/$(stage_script_$(2)).tcl \
	  > $(call pnr_dir,$(1))/$(2).log 2>&1 || (tail -20 $(call pnr_dir,$(1))/$(2).log; exit 1)
endef

define level_rules
$(call pnr_dir,$(1)):
	mkdir -p $$@

$(eval $(call stage_rules,$(1),1_floorplan,$(ABSTRACT_FILES_$(1)) $(NETLIST_$(1)),$(NETLIST_$(1)) $(ABSTRACT_FILES_$(1)) $(PIN_DEF_$(1))))
$(eval $(call stage_rules,$(1),2_pdn,$(call pnr_dir,$(1))/1_floorplan.odb,$(call pnr_dir,$(1))/1_floorplan.sum))
$(eval $(call stage_rules,$(1),3_scan,$(call pnr_dir,$(1))/2_pdn.odb,$(call pnr_dir,$(1))/2_pdn.sum))
$(eval $(call stage_rules,$(1),4_global,$(call pnr_dir,$(1))/3_scan.odb,$(call pnr_dir,$(1))/3_scan.sum $(call constraint_files,$(1))))
$(eval $(call stage_rules,$(1),5_stitch,$(call pnr_dir,$(1))/4_global.odb,$(call pnr_dir,$(1))/4_global.sum))
$(eval $(call stage_rules,$(1),6_place,$(call pnr_dir,$(1))/5_stitch.odb,$(call pnr_dir,$(1))/5_stitch.sum $(call constraint_files,$(1))))
$(eval $(call stage_rules,$(1),7_cts,$(call pnr_dir,$(1))/6_place.odb,$(call pnr_dir,$(1))/6_place.sum $(call constraint_files,$(1))))
$(eval $(call stage_rules,$(1),8_grt,$(call pnr_dir,$(1))/7_cts.odb,$(call pnr_dir,$(1))/7_cts.sum))
$(eval $(call stage_rules,$(1),9_route,$(call pnr_dir,$(1))/8_grt.odb,$(call pnr_dir,$(1))/8_grt.sum))
$(eval $(call stage_rules,$(1),9_eco,$(call pnr_dir,$(1))/9_route.odb,$(call pnr_dir,$(1))/9_route.sum $(call constraint_files,$(1))))
$(eval $(call stage_rules,$(1),9_eco2,$(call pnr_dir,$(1))/9_eco.odb,$(call pnr_dir,$(1))/9_eco.sum $(call constraint_files,$(1))))
$(eval $(call stage_rules,$(1),10_final,$(call pnr_dir,$(1))/9_eco2.odb,$(call pnr_dir,$(1))/9_eco2.sum))

.PHONY: pnr-$(1) floorplan-$(1) place-$(1) route-$(1) final-$(1) gds-$(1) check-floorplan-$(1) check-gds-repeat-$(1) congestion-map-$(1)
floorplan-$(1): $(call pnr_dir,$(1))/2_pdn.odb
place-$(1): $(call pnr_dir,$(1))/6_place.odb
pnr-$(1): place-$(1) $(call pnr_dir,$(1))/6_place_timing.rpt runs/$(1)_placed.png
route-$(1): $(call pnr_dir,$(1))/9_route.odb
final-$(1): $(call pnr_dir,$(1))/10_final.odb $(call pnr_dir,$(1))/summary.txt runs/$(1)_routed.png
gds-$(1): $(call pnr_dir,$(1))/final.gds

# GDS
# The routed DEF with the kit's cells and, at the top, the partitions' own GDS
$(call pnr_dir,$(1))/final.gds: $(call pnr_dir,$(1))/10_final.odb $(FLOW_DIR)/gds.py $(PARTITION_GDS_$(1))
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd routed_def=$(call pnr_dir,$(1))/final.def -rd gds=$$@ \
	  -rd lefs="$(ABSTRACT_LEFS_$(1))" -rd blocks="$(abspath $(PARTITION_GDS_$(1)))" \
	  > $(call pnr_dir,$(1))/gds.log 2>&1 || (tail -20 $(call pnr_dir,$(1))/gds.log; exit 1)

# REPEATED GDS
# The GDS is written twice from the routed DEF into a scratch folder, and the two files must be equal
# byte for byte. The partitions' GDS are read as they stand, so that this check never starts a layout run.
check-gds-repeat-$(1): $(call pnr_dir,$(1))/final.def $(FLOW_DIR)/gds.py
	rm -rf $(BUILD)/gds_repeat/$(1)
	mkdir -p $(BUILD)/gds_repeat/$(1)
	for run in first second; do \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd routed_def=$(call pnr_dir,$(1))/final.def \
	    -rd gds=$(BUILD)/gds_repeat/$(1)/$$$$run.gds -rd lefs="$(ABSTRACT_LEFS_$(1))" \
	    -rd blocks="$(abspath $(PARTITION_GDS_$(1)))" > $(BUILD)/gds_repeat/$(1)/$$$$run.log 2>&1 \
	    || { tail -20 $(BUILD)/gds_repeat/$(1)/$$$$run.log; exit 1; }; \
	done
	cmp $(BUILD)/gds_repeat/$(1)/first.gds $(BUILD)/gds_repeat/$(1)/second.gds

# SUMMARY
$(call pnr_dir,$(1))/summary.txt: $(call pnr_dir,$(1))/10_final.odb $(call pnr_dir,$(1))/6_place_timing.rpt \
                                  scripts/pnr_summary.py $(CLOCK_SKEW_$(1))
	$(PYTHON) scripts/pnr_summary.py --level $(1) --results $(call pnr_dir,$(1)) > $$@

runs/$(1)_routed.png: $(call pnr_dir,$(1))/10_final.odb $(FLOW_DIR)/picture.tcl
	DEF=$(call pnr_dir,$(1))/final.def IMAGE=$$@ IMAGE_WIDTH=$(if $(filter ibanda,$(1)),3200,1200) \
	  ABSTRACT_LEFS="$(ABSTRACT_LEFS_$(1))" $(PICTURE) $(FLOW_DIR)/picture.tcl > $(call pnr_dir,$(1))/picture_routed.log 2>&1 \
	  || (tail -20 $(call pnr_dir,$(1))/picture_routed.log; exit 1)

$(call pnr_dir,$(1))/6_place_timing.rpt: $(call pnr_dir,$(1))/6_place.odb $(FLOW_DIR)/report_timing.tcl
	$(call stage_env,$(1)) $(PNR) $(FLOW_DIR)/report_timing.tcl > $(call pnr_dir,$(1))/6_place_timing.log 2>&1 \
	  || (tail -20 $(call pnr_dir,$(1))/6_place_timing.log; exit 1)

runs/$(1)_placed.png: $(call pnr_dir,$(1))/6_place.odb $(FLOW_DIR)/picture.tcl
	DEF=$(call pnr_dir,$(1))/6_place.def IMAGE=$$@ IMAGE_WIDTH=$(if $(filter ibanda,$(1)),3200,1200) \
	  ABSTRACT_LEFS="$(ABSTRACT_LEFS_$(1))" $(PICTURE) $(FLOW_DIR)/picture.tcl > $(call pnr_dir,$(1))/picture.log 2>&1 \
	  || (tail -20 $(call pnr_dir,$(1))/picture.log; exit 1)

# CONGESTION MAP
# The cells before global routing and the gcells that its first routes overflowed, which the report keeps
# also when the stage fails
congestion-map-$(1): $(call pnr_dir,$(1))/7_cts.odb
	$(PYTHON) scripts/congestion_map.py --def $(call pnr_dir,$(1))/7_cts.def \
	  --congestion $(call pnr_dir,$(1))/8_grt_congestion.rpt $(foreach lef,$(MAP_LEFS) $(ABSTRACT_LEFS_$(1)),--lef $(lef)) \
	  $(foreach mark,$(MAP_MARKS_$(1)),--mark '$(mark)') --out $(call pnr_dir,$(1))/congestion.png

check-floorplan-$(1): $(call pnr_dir,$(1))/6_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(call pnr_dir,$(1))/6_place.def \
	  $(foreach lef,$(ABSTRACT_LEFS_$(1)),--lef $(lef))
endef

MAP_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef)
MAP_MARKS_llr_cond := u_transfer.* chain_* cw_out_*

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# From the routed database, one session for each corner, so that every view keeps its own
# clock-to-output.
define view_rules
$(call pnr_dir,$(1))/11_abstract.sum: FORCE $(call pnr_dir,$(1))/10_final.odb
	@sha256sum $(call pnr_dir,$(1))/10_final.sum $(FLOW_DIR)/abstract.tcl $(VIEW_SDC_$(1)) \
	  $(wildcard constraints/$(1).sdc constraints/partition_ports.sdc) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call pnr_dir,$(1))/$(1).lef: $(call pnr_dir,$(1))/11_abstract.sum
	$(foreach corner,$(VIEW_CORNERS),$(call stage_env,$(1)) CORNER=$(corner) VIEW_SDC=$(abspath $(VIEW_SDC_$(1))) \
	  $(PNR) $(FLOW_DIR)/abstract.tcl > $(call pnr_dir,$(1))/11_abstract_$(corner).log 2>&1 &&) true

.PHONY: views-$(1)
views-$(1): $(call pnr_dir,$(1))/$(1).lef
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

$(call pnr_dir,ibanda)/1_floorplan.sum: $(foreach part,$(PARTITIONS),$(call pnr_dir,$(part))/$(part).lef)

# BLOCK PICTURE
# The whole strip at a width that a page can show
runs/ibanda_block.png: $(call pnr_dir,ibanda)/10_final.odb $(FLOW_DIR)/picture.tcl
	DEF=$(call pnr_dir,ibanda)/final.def IMAGE=$@ IMAGE_WIDTH=1200 ABSTRACT_LEFS="$(ABSTRACT_LEFS_ibanda)" \
	  $(PICTURE) $(FLOW_DIR)/picture.tcl > $(call pnr_dir,ibanda)/picture_block.log 2>&1 \
	  || (tail -20 $(call pnr_dir,ibanda)/picture_block.log; exit 1)

final-ibanda: runs/ibanda_block.png

# CLOCK SKEW AT THE PARTITION PINS
$(call pnr_dir,ibanda)/clock_skew.rpt: $(call pnr_dir,ibanda)/10_final.odb $(FLOW_DIR)/clock_skew.tcl
	$(call stage_env,ibanda) STAGE=10_final $(PNR) $(FLOW_DIR)/clock_skew.tcl > $(call pnr_dir,ibanda)/clock_skew.log 2>&1 \
	  || (tail -20 $(call pnr_dir,ibanda)/clock_skew.log; exit 1)

# LAYOUT CHECKS
.PHONY: pnr route final gds check-floorplan check-utilization check-final check-slvt check-channels check-cases FORCE
pnr: $(foreach level,$(LEVELS),pnr-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# UTILIZATION
# Each level's utilization_band, as the plan defines it: the whole band on the final design, the band's
# ceiling alone on the placed one. Every level is judged, and the run fails if any failed.
utilization_runs = status=0; $(foreach level,$(2),$(PYTHON) scripts/check_utilization.py $(3) --level $(level) \
	  --def $(call pnr_dir,$(level))/$(1).def $(foreach lef,$(ABSTRACT_LEFS_$(level)),--lef $(lef)) || status=1;) \
	  exit $$status

check-utilization: $(foreach level,$(LEVELS),$(call pnr_dir,$(level))/6_place.odb)
	$(call utilization_runs,6_place,$(LEVELS),--placed)

# The partitions, whose bands are targets of the requirements, on the final designs
BAND_LEVELS := ldpc_dec llr_cond
.PHONY: check-utilization-band
check-utilization-band: $(foreach level,$(BAND_LEVELS),$(call pnr_dir,$(level))/10_final.odb)
	$(call utilization_runs,final,$(BAND_LEVELS))

# Utilization and threshold share again on the final designs
check-final: $(foreach level,$(LEVELS),$(call pnr_dir,$(level))/10_final.odb)
	status=0; ( $(call utilization_runs,final,$(LEVELS)) ) || status=1; \
	$(foreach level,$(LEVELS),$(PYTHON) scripts/check_slvt.py --level $(level) \
	  --def $(call pnr_dir,$(level))/final.def $(foreach lef,$(ABSTRACT_LEFS_$(level)),--lef $(lef)) || status=1;) \
	exit $$status

check-slvt: $(foreach level,$(LEVELS),$(call pnr_dir,$(level))/6_place.odb)
	$(foreach level,$(LEVELS),$(PYTHON) scripts/check_slvt.py --level $(level) \
	  --def $(call pnr_dir,$(level))/6_place.def $(foreach lef,$(ABSTRACT_LEFS_$(level)),--lef $(lef)) &&) true

check-channels: $(call pnr_dir,ibanda)/6_place.odb
	$(PYTHON) scripts/check_channels.py --def $(call pnr_dir,ibanda)/6_place.def \
	  $(foreach lef,$(ABSTRACT_LEFS_ibanda),--lef $(lef))

# Each check must fail on its bad input
check-cases:
	$(PYTHON) scripts/run_cases.py tests/cases/layout_checks.txt

FORCE:
