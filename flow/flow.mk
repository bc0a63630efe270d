# Implementation flow

FLOW_HOME ?= /opt/orfs/flow

# Threads of each level
# A stage's result depends on its thread count, so the count is part of
# the stage's key. NUM_CORES overrides every level's.
THREADS_lsu_slice := $(or $(NUM_CORES),8)
THREADS_lsu_frontend := $(or $(NUM_CORES),4)
THREADS_tarland_lsu := $(or $(NUM_CORES),4)

REVISION ?= base
PLACE_DENSITY ?= 0.60
# Global placement's target density per level
# The top's timing-driven placement diverged at 0.60 (GPL-0305) once the
# wider slices of the restructured serializer moved its partitions: its
# HPWL grew tenfold after the timing-driven reweighting and the overflow
# stuck near 0.8. At 0.55 it converged, as did a placement at 0.60 by
# wirelength alone (runs/flow-11.rst).
PLACE_DENSITY_lsu_slice ?= $(PLACE_DENSITY)
PLACE_DENSITY_lsu_frontend ?= $(PLACE_DENSITY)
PLACE_DENSITY_tarland_lsu ?= 0.55

# fail stops a level's global placement on an unconstrained endpoint; report only lists them
UNCONSTRAINED_ENDPOINTS_lsu_slice ?= fail
UNCONSTRAINED_ENDPOINTS_lsu_frontend ?= fail
UNCONSTRAINED_ENDPOINTS_tarland_lsu ?= fail

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_SCRIPTS := $(FLOW_DIR)/scripts
BUILD_ROOT := $(PROJECT_ROOT)/build
SHELL := /bin/bash

DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS_$(1))

# Key each stage on content
# A stage leaves a stamp named after a hash of its scripts, its settings
# and the stamp before it, and runs again only when that hash changes,
# never because a file's date moved. Stamps are order-only prerequisites.
hash = $(shell cat $(1) /dev/null | { cat; echo '$(2)'; } | sha256sum | cut -c1-16)

# Sources of each level
RTL_lsu_slice := $(sort $(wildcard $(PROJECT_ROOT)/rtl/lsu_slice*.v) $(wildcard $(PROJECT_ROOT)/rtl/lsu_secded_*.v)) \
                 $(PROJECT_ROOT)/rtl/lsu_sram_64x256.v $(PROJECT_ROOT)/rtl/lsu_clock_gate.v
RTL_lsu_frontend := $(sort $(wildcard $(PROJECT_ROOT)/rtl/lsu_frontend*.v)) $(PROJECT_ROOT)/rtl/lsu_clock_gate.v
RTL_tarland_lsu := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))

# The implementation SDC leaves the scan enable free; the mode SDCs are for sign-off
sdc_of = $(firstword $(wildcard $(PROJECT_ROOT)/flow/sdc/$(1).sdc) $(PROJECT_ROOT)/flow/sdc/$(1).func.sdc)

SCRIPTS_floorplan := floorplan.tcl scan_swap.tcl load.tcl plan.tcl
SCRIPTS_macros := macros.tcl check_macros.tcl load.tcl plan.tcl
SCRIPTS_pins := pins.tcl load.tcl plan.tcl
SCRIPTS_pdn := pdn.tcl check_supply.tcl load.tcl plan.tcl
SCRIPTS_global := global_place.tcl scan_stitch.tcl constraints.tcl load.tcl plan.tcl
SCRIPTS_place := place.tcl load.tcl plan.tcl clock_hang.tcl
SCRIPTS_cts := cts.tcl clock_hang.tcl clone_gates.tcl load.tcl plan.tcl
# The top hangs its partitions on the tree by arrival, in a script of its own
CTS_SCRIPT_lsu_slice := cts.tcl
CTS_SCRIPT_lsu_frontend := cts.tcl
CTS_SCRIPT_tarland_lsu := cts_top.tcl
SCRIPTS_cts_lsu_slice := $(SCRIPTS_cts)
SCRIPTS_cts_lsu_frontend := $(SCRIPTS_cts)
SCRIPTS_cts_tarland_lsu := cts_top.tcl clock_hang.tcl clone_gates.tcl load.tcl plan.tcl
SCRIPTS_groute := global_route.tcl load.tcl plan.tcl
SCRIPTS_droute := detail_route.tcl load.tcl
SCRIPTS_eco := eco.tcl eco_route.tcl eco_report.tcl eco_edit.tcl extract.tcl load.tcl plan.tcl clock_hang.tcl
SCRIPTS_resize := resize.tcl eco_route.tcl eco_report.tcl eco_edit.tcl load.tcl plan.tcl clock_hang.tcl
SCRIPTS_final := final.tcl load.tcl
SCRIPTS_views := views.tcl load.tcl
SCRIPTS_abstract := abstract.tcl load.tcl

# Detailed routing rounds of each level, and the kit's files for the GDS
# The first round takes 25 to 30 minutes on a partition, and each later
# one about 20 on the congested slice, so the rounds are capped to fit a
# run. ROUTE_ROUNDS overrides every level's.
ROUTE_ROUNDS_lsu_slice := $(or $(ROUTE_ROUNDS),3)
ROUTE_ROUNDS_lsu_frontend := $(or $(ROUTE_ROUNDS),3)
ROUTE_ROUNDS_tarland_lsu := $(or $(ROUTE_ROUNDS),5)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LEF_CELLS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# One level's stages
# $(1) level, $(2) levels whose abstracts it reads
define level_rules
$(1)_DIR := $(BUILD_ROOT)/$(1)
$(1)_STAGE_DIR := $(BUILD_ROOT)/$(1)/$(REVISION)
$(1)_SDC := $(call sdc_of,$(1))

$(1)_HASH_synth := $$(call hash,$(FLOW_DIR)/$(1)/config.mk $$(RTL_$(1)),$(DONT_USE_CELLS))
$(1)_HASH_floorplan := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_floorplan)),$$($(1)_HASH_synth) $(REVISION) $$(foreach b,$(2),$$($$(b)_HASH_early)))
$(1)_HASH_macros := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_macros)),$$($(1)_HASH_floorplan))
$(1)_HASH_pins := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_pins)),$$($(1)_HASH_macros))
$(1)_HASH_pdn := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_pdn)),$$($(1)_HASH_pins))
$(1)_HASH_global := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_global)) $$($(1)_SDC),$$($(1)_HASH_pdn) $(THREADS_$(1)) $(PLACE_DENSITY_$(1)) $(UNCONSTRAINED_ENDPOINTS_$(1)))
$(1)_HASH_place := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_place)),$$($(1)_HASH_global))
$(1)_HASH_abstract := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_abstract)) $$($(1)_SDC),$$($(1)_HASH_place))
$(1)_HASH_cts := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_cts_$(1))) $$($(1)_SDC),$$($(1)_HASH_place)$$(foreach b,$(2), $$($$(b)_HASH_views)))
$(1)_HASH_groute := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_groute)) $$($(1)_SDC),$$($(1)_HASH_cts))
$(1)_HASH_droute := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_droute)),$$($(1)_HASH_groute) $(THREADS_$(1)) $(ROUTE_ROUNDS_$(1)))
$(1)_HASH_eco := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_eco)) $$($(1)_SDC),$$($(1)_HASH_droute) $(THREADS_$(1)))
$(1)_HASH_resize := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_resize)) $$($(1)_SDC),$$($(1)_HASH_eco) $(THREADS_$(1)))
$(1)_HASH_final := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_final)) $$($(1)_SDC),$$($(1)_HASH_resize))
$(1)_HASH_gds := $$(call hash,$(FLOW_DIR)/flow.mk,$$($(1)_HASH_final) $$(foreach b,$(2),$$($$(b)_HASH_gds)))
$(1)_HASH_views := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_views)) $$($(1)_SDC),$$($(1)_HASH_final))
$(1)_HASH_early := $$(call hash,$$(addprefix $(FLOW_SCRIPTS)/,$(SCRIPTS_views)) $$($(1)_SDC),$$($(1)_HASH_cts))

$(1)_STAMP_synth := $$($(1)_DIR)/.synth.$$($(1)_HASH_synth)
$(1)_STAMP_floorplan := $$($(1)_STAGE_DIR)/.floorplan.$$($(1)_HASH_floorplan)
$(1)_STAMP_macros := $$($(1)_STAGE_DIR)/.macros.$$($(1)_HASH_macros)
$(1)_STAMP_pins := $$($(1)_STAGE_DIR)/.pins.$$($(1)_HASH_pins)
$(1)_STAMP_pdn := $$($(1)_STAGE_DIR)/.pdn.$$($(1)_HASH_pdn)
$(1)_STAMP_global := $$($(1)_STAGE_DIR)/.global.$$($(1)_HASH_global)
$(1)_STAMP_place := $$($(1)_STAGE_DIR)/.place.$$($(1)_HASH_place)
$(1)_STAMP_abstract := $$($(1)_STAGE_DIR)/.abstract.$$($(1)_HASH_abstract)
$(1)_STAMP_cts := $$($(1)_STAGE_DIR)/.cts.$$($(1)_HASH_cts)
$(1)_STAMP_groute := $$($(1)_STAGE_DIR)/.groute.$$($(1)_HASH_groute)
$(1)_STAMP_droute := $$($(1)_STAGE_DIR)/.droute.$$($(1)_HASH_droute)
$(1)_STAMP_eco := $$($(1)_STAGE_DIR)/.eco.$$($(1)_HASH_eco)
$(1)_STAMP_resize := $$($(1)_STAGE_DIR)/.resize.$$($(1)_HASH_resize)
$(1)_STAMP_final := $$($(1)_STAGE_DIR)/.final.$$($(1)_HASH_final)
$(1)_STAMP_gds := $$($(1)_STAGE_DIR)/.gds.$$($(1)_HASH_gds)
$(1)_STAMP_views := $$($(1)_STAGE_DIR)/.views.$$($(1)_HASH_views)
$(1)_STAMP_early := $$($(1)_STAGE_DIR)/.early.$$($(1)_HASH_early)

$(1)_ENV := LEVEL=$(1) BUILD_DIR=$$($(1)_STAGE_DIR) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_HOME=$(FLOW_HOME) \
            NETLIST=$$($(1)_DIR)/synth.v SDC_FILE=$$($(1)_SDC) REVISION=$(REVISION) \
            BLOCKS_DIR=$(BUILD_ROOT)/early PLACE_DENSITY=$(PLACE_DENSITY_$(1)) UNCONSTRAINED_ENDPOINTS=$(UNCONSTRAINED_ENDPOINTS_$(1)) \
            ROUTE_ROUNDS=$(ROUTE_ROUNDS_$(1))

.PHONY: $(1)-synth $(1)-floorplan $(1)-macros $(1)-pins $(1)-pdn $(1)-global $(1)-place $(1)-abstract
.PHONY: $(1)-cts $(1)-groute $(1)-droute $(1)-eco $(1)-resize $(1)-final $(1)-gds $(1)-views $(1)-early
$(1)-synth: $$($(1)_STAMP_synth)
$(1)-floorplan: $$($(1)_STAMP_floorplan)
$(1)-macros: $$($(1)_STAMP_macros)
$(1)-pins: $$($(1)_STAMP_pins)
$(1)-pdn: $$($(1)_STAMP_pdn)
$(1)-global: $$($(1)_STAMP_global)
$(1)-place: $$($(1)_STAMP_place)
$(1)-abstract: $$($(1)_STAMP_abstract)
$(1)-cts: $$($(1)_STAMP_cts)
$(1)-groute: $$($(1)_STAMP_groute)
$(1)-droute: $$($(1)_STAMP_droute)
$(1)-eco: $$($(1)_STAMP_eco)
$(1)-resize: $$($(1)_STAMP_resize)
$(1)-final: $$($(1)_STAMP_final)
$(1)-gds: $$($(1)_STAMP_gds)
$(1)-views: $$($(1)_STAMP_views)
$(1)-early: $$($(1)_STAMP_early)

# Synthesize in ORFS, from a clean work area
$$($(1)_STAMP_synth):
	@echo "flow: synthesizing $(1)"
	rm -rf $$($(1)_DIR)/orfs $$($(1)_DIR)/.synth.*
	mkdir -p $$($(1)_DIR)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$$($(1)_DIR)/orfs \
	  FLOW_HOME=$(FLOW_HOME) PLATFORM=asap7 NUM_CORES=$(THREADS_$(1)) SDC_FILE=$$($(1)_SDC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $$($(1)_DIR)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$($(1)_DIR)/synth.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/synth.log; exit 1; }
	cp $$($(1)_DIR)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$($(1)_DIR)/synth.v
	cp $$($(1)_DIR)/orfs/reports/asap7/$(1)/base/synth_stat.txt $$($(1)_DIR)/synth_stat.txt
	grep -E "cells$$$$|Chip area" $$($(1)_DIR)/synth_stat.txt
	touch $$@

# Run one Tcl stage
# $$(1) stage, $$(2) script
$(1)_session = mkdir -p $$($(1)_STAGE_DIR)/logs && rm -f $$($(1)_STAGE_DIR)/.$$(1).* && \
	echo "flow: $(1) $$(1)" && \
	$$($(1)_ENV) $$(3) $(OPENROAD) $(FLOW_SCRIPTS)/$$(2) 2>&1 | grep --line-buffered -v STA-1212 > $$($(1)_STAGE_DIR)/logs/$$(1).log; \
	status=$$$${PIPESTATUS[0]}; grep -E "^(flow|floorplan|macros|pins|pdn|check_[a-z]+|constraints|place|abstract|global|scan_[a-z]+|cts|route|extract|eco|resize|final|views):" $$($(1)_STAGE_DIR)/logs/$$(1).log; \
	if [ $$$$status -ne 0 ]; then tail -5 $$($(1)_STAGE_DIR)/logs/$$(1).log; exit $$$$status; fi
$(1)_run = $$(call $(1)_session,$$(1),$$(2),$$(3)); touch $$@

# Time the partitions on their routed views from the tree on
# The views after their trees put the partitions' clock to output 25 to
# 37 ps after the routed blocks' at FF (run flow-12), and a top whose tree
# was balanced to them read -0.026 ns of hold in run flow-11, where
# sign-off read -0.038 ns on the routed views. The top's floorplan and
# placement read the early views, so that they can run beside the
# partitions' routing.
$(1)_ROUTED_VIEWS := $(if $(2),BLOCKS_DIR=$(BUILD_ROOT))

$$($(1)_STAMP_floorplan): | $$($(1)_STAMP_synth) $$(foreach b,$(2),$$($$(b)_STAMP_early))
	@$$(call $(1)_run,floorplan,floorplan.tcl)
$$($(1)_STAMP_macros): | $$($(1)_STAMP_floorplan)
	@$$(call $(1)_run,macros,macros.tcl)
$$($(1)_STAMP_pins): | $$($(1)_STAMP_macros)
	@$$(call $(1)_run,pins,pins.tcl)
$$($(1)_STAMP_pdn): | $$($(1)_STAMP_pins)
	@$$(call $(1)_run,pdn,pdn.tcl)
$$($(1)_STAMP_global): | $$($(1)_STAMP_pdn)
	@$$(call $(1)_run,global,global_place.tcl)
$$($(1)_STAMP_place): | $$($(1)_STAMP_global)
	@$$(call $(1)_run,place,place.tcl)
$$($(1)_STAMP_abstract): | $$($(1)_STAMP_place)
	@$$(call $(1)_run,abstract,abstract.tcl)
$$($(1)_STAMP_cts): | $$($(1)_STAMP_place) $$(foreach b,$(2),$$($$(b)_STAMP_views))
	@$$(call $(1)_run,cts,$(CTS_SCRIPT_$(1)),$$($(1)_ROUTED_VIEWS))
$$($(1)_STAMP_groute): | $$($(1)_STAMP_cts)
	@$$(call $(1)_run,groute,global_route.tcl,$$($(1)_ROUTED_VIEWS))
$$($(1)_STAMP_droute): | $$($(1)_STAMP_groute)
	@$$(call $(1)_run,droute,detail_route.tcl,$$($(1)_ROUTED_VIEWS))
# Repair the routed block, then route it in detail in up to three passes
# Extraction and each pass of the router have sessions of their own. A
# pass routes again the nets that the pass before left in violations or
# on a pin without access, and has nothing to do once a pass ends clean.
$$($(1)_STAMP_eco): | $$($(1)_STAMP_droute)
	@rm -f $$($(1)_STAGE_DIR)/.eco.*
	@$$(call $(1)_session,eco_extract,extract.tcl,EXTRACT_SOURCE=9_route)
	@$$(call $(1)_session,eco,eco.tcl,$$($(1)_ROUTED_VIEWS))
	@$$(call $(1)_session,eco_route_1,eco_route.tcl,ECO_PASS=1 ECO_LAST_PASS=3 $$($(1)_ROUTED_VIEWS))
	@$$(call $(1)_session,eco_route_2,eco_route.tcl,ECO_PASS=2 ECO_LAST_PASS=3 $$($(1)_ROUTED_VIEWS))
	@$$(call $(1)_session,eco_route_3,eco_route.tcl,ECO_PASS=3 ECO_LAST_PASS=3 $$($(1)_ROUTED_VIEWS))
	@touch $$@
# Repair again on the routed wires, and route the changed nets in up to three passes
$$($(1)_STAMP_resize): | $$($(1)_STAMP_eco)
	@rm -f $$($(1)_STAGE_DIR)/.resize.*
	@$$(call $(1)_session,resize,resize.tcl,$$($(1)_ROUTED_VIEWS))
	@$$(call $(1)_session,resize_route_1,eco_route.tcl,ECO_STAGE=resize ECO_PASS=1 ECO_LAST_PASS=3 $$($(1)_ROUTED_VIEWS))
	@$$(call $(1)_session,resize_route_2,eco_route.tcl,ECO_STAGE=resize ECO_PASS=2 ECO_LAST_PASS=3 $$($(1)_ROUTED_VIEWS))
	@$$(call $(1)_session,resize_route_3,eco_route.tcl,ECO_STAGE=resize ECO_PASS=3 ECO_LAST_PASS=3 $$($(1)_ROUTED_VIEWS))
	@touch $$@
$$($(1)_STAMP_final): | $$($(1)_STAMP_resize)
	@$$(call $(1)_session,final,final.tcl,$$($(1)_ROUTED_VIEWS))
	@touch $$@

# Write one timing view a session, then the abstract
$$($(1)_STAMP_views): | $$($(1)_STAMP_final)
	@rm -f $$($(1)_STAGE_DIR)/.views.*
	@$$(call $(1)_session,views_slow,views.tcl,VIEW_CORNER=slow)
	@$$(call $(1)_session,views_typical,views.tcl,VIEW_CORNER=typical)
	@$$(call $(1)_session,views_fast,views.tcl,VIEW_CORNER=fast)
	@touch $$@

# Write the early views from the block after its tree, for the top
# The top's stages read them from their own folder (BLOCKS_DIR), so the
# top can be built while the partitions are routed.
$(1)_EARLY_DIR := $(BUILD_ROOT)/early/$(1)/$(REVISION)
$$($(1)_STAMP_early): | $$($(1)_STAMP_cts)
	@rm -f $$($(1)_STAGE_DIR)/.early.*
	@$$(call $(1)_session,early_slow,views.tcl,VIEW_SOURCE=cts VIEW_DIR=$$($(1)_EARLY_DIR) VIEW_CORNER=slow)
	@$$(call $(1)_session,early_typical,views.tcl,VIEW_SOURCE=cts VIEW_DIR=$$($(1)_EARLY_DIR) VIEW_CORNER=typical)
	@$$(call $(1)_session,early_fast,views.tcl,VIEW_SOURCE=cts VIEW_DIR=$$($(1)_EARLY_DIR) VIEW_CORNER=fast)
	@touch $$@

# Stream the GDS, with the cells' and blocks' layouts merged
# The technology file names the LEFs by absolute path, since KLayout
# would otherwise look for them beside the DEF.
$$($(1)_STAMP_gds): | $$($(1)_STAMP_final) $$(foreach b,$(2),$$($$(b)_STAMP_gds))
	@echo "flow: $(1) gds"
	@rm -f $$($(1)_STAGE_DIR)/.gds.*
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_STAGE_DIR)/klayout.lyt --reference-dir $$($(1)_STAGE_DIR) \
	  --lef-files $(LEF_CELLS) $$(foreach b,$(2),$(BUILD_ROOT)/$$(b)/$(REVISION)/$$(b).lef) > $$($(1)_STAGE_DIR)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$$($(1)_STAGE_DIR)/final.def \
	  -rd in_files="$(GDS_CELLS) $$(foreach b,$(2),$(BUILD_ROOT)/$$(b)/$(REVISION)/final.gds)" \
	  -rd seal_file="" -rd out_file=$$($(1)_STAGE_DIR)/final.gds -rd tech_file=$$($(1)_STAGE_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $$($(1)_STAGE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $$($(1)_STAGE_DIR)/logs/gds.log; exit 1; }
	@grep -E "ERROR|Error" $$($(1)_STAGE_DIR)/logs/gds.log && exit 1 || true
	@ls -l $$($(1)_STAGE_DIR)/final.gds
	@touch $$@
endef

$(eval $(call level_rules,lsu_slice,))
$(eval $(call level_rules,lsu_frontend,))
$(eval $(call level_rules,tarland_lsu,lsu_slice lsu_frontend))

.PHONY: flow-place
flow-place: lsu_slice-place lsu_frontend-place tarland_lsu-place

# Pictures of the placed levels
# $(1) level
define image_rules
.PHONY: $(1)-image
$(1)-image: $$($(1)_STAMP_place)
	@echo "flow: picture of $(1)"
	@$$($(1)_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/picture_data.tcl > $$($(1)_STAGE_DIR)/logs/image.log 2>&1
	@mkdir -p $(PROJECT_ROOT)/doc/images
	@BOXES_FILE=$$($(1)_STAGE_DIR)/6_place.boxes IMAGE_FILE=$(PROJECT_ROOT)/doc/images/$(1)_placed.png \
	  klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py >> $$($(1)_STAGE_DIR)/logs/image.log 2>&1
	@BOXES_FILE=$$($(1)_STAGE_DIR)/6_place.boxes IMAGE_FILE=$(PROJECT_ROOT)/doc/images/$(1)_congestion.png \
	  CONGESTION_REPORT=$$($(1)_STAGE_DIR)/reports/place_congestion.rpt \
	  klayout -zz -r $(FLOW_SCRIPTS)/layout_image.py >> $$($(1)_STAGE_DIR)/logs/image.log 2>&1
	@grep "layout_image:" $$($(1)_STAGE_DIR)/logs/image.log

# Picture of the routed level from its GDS: signal metals M2 to M5 only,
# since the grid's M6 and M7 straps would cover the rest
.PHONY: $(1)-routed-image
$(1)-routed-image: $$($(1)_STAMP_gds)
	@mkdir -p $(PROJECT_ROOT)/doc/images
	@GDS_FILE=$$($(1)_STAGE_DIR)/final.gds LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp SHOWN_LAYERS="M2 M3 M4 M5" \
	  IMAGE_FILE=$(PROJECT_ROOT)/doc/images/$(1)_routed.png \
	  klayout -zz -r $(FLOW_SCRIPTS)/routed_image.py > $$($(1)_STAGE_DIR)/logs/routed_image.log 2>&1
	@grep "routed_image:" $$($(1)_STAGE_DIR)/logs/routed_image.log
endef

$(eval $(call image_rules,lsu_slice))
$(eval $(call image_rules,lsu_frontend))
$(eval $(call image_rules,tarland_lsu))
