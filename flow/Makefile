# ==============================================================
# Makefile  flow stages of both levels
# ==============================================================

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(REPO_ROOT)/build
NUM_CORES ?= 4

export BUILD_DIR
export NUM_CORES

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

STAGE        = $(REPO_ROOT)/scripts/stage.sh
OPENROAD     = openroad -exit -no_init -threads $(NUM_CORES)
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# SPEF reader messages (STA-1640 to STA-1658) in a stage log mean that
# parasitics were read onto nets that they do not match, so a stage
# that reads a SPEF fails on any of them
SPEF_MESSAGES = grep -m 5 -E "\[(WARNING|ERROR) STA-16(4[0-9]|5[0-8])\]"

# Stages run again when the content of an input changes. The stage
# script keeps a key of the inputs beside each result, so a fresh
# checkout over a kept build folder reruns nothing that is current.

# --------------------------------------------------------------
# Partition
# --------------------------------------------------------------
PARTITION_FLOW  = $(FLOW_DIR)/raster_partition
PARTITION_BUILD = $(BUILD_DIR)/raster_partition
PARTITION_SYNTH = $(PARTITION_BUILD)/orfs/results/ihp-sg13g2/raster_partition/base/1_synth.odb
PARTITION_RTL   = $(REPO_ROOT)/rtl/partition $(REPO_ROOT)/rtl/common

.PHONY: partition-synth partition-floorplan partition-scan partition-pdn partition-place \
        partition-cts partition-route partition-eco partition-final partition-views partition-check \
        partition-check-fails partition-clean

PARTITION_FINAL = $(PARTITION_BUILD)/final
BANK_LEF        = $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
BANK_GDS        = $(SRAM_DIR)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
EMPTY_CELLS     = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

partition-synth:
	$(STAGE) $(PARTITION_SYNTH) $(PARTITION_RTL) $(PARTITION_FLOW)/config.mk $(PARTITION_FLOW)/func.sdc -- \
	  bash -c 'rm -rf $(PARTITION_BUILD)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PARTITION_FLOW)/config.mk synth'

partition-floorplan: partition-synth
	$(STAGE) $(PARTITION_BUILD)/floorplan.odb $(PARTITION_SYNTH) $(PARTITION_FLOW)/floorplan.tcl $(PARTITION_FLOW)/session.tcl -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/floorplan.tcl 2>&1 | tee $(PARTITION_BUILD)/floorplan.log'

partition-scan: partition-floorplan
	$(STAGE) $(PARTITION_BUILD)/scan.odb $(PARTITION_BUILD)/floorplan.odb $(PARTITION_FLOW)/scan.tcl $(PARTITION_FLOW)/chains.tcl -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/scan.tcl 2>&1 | tee $(PARTITION_BUILD)/scan.log'

partition-pdn: partition-scan
	$(STAGE) $(PARTITION_BUILD)/pdn.odb $(PARTITION_BUILD)/scan.odb $(PARTITION_FLOW)/pdn.tcl -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/pdn.tcl 2>&1 | tee $(PARTITION_BUILD)/pdn.log'

partition-place: partition-pdn
	$(STAGE) $(PARTITION_BUILD)/placed.odb $(PARTITION_BUILD)/pdn.odb $(PARTITION_FLOW)/place.tcl $(PARTITION_FLOW)/chains.tcl $(FLOW_DIR)/ties.tcl \
	  $(PARTITION_FLOW)/session.tcl $(PARTITION_FLOW)/func.sdc -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/place.tcl 2>&1 | tee $(PARTITION_BUILD)/place.log'
	$(STAGE) $(PARTITION_BUILD)/reports/placed.png $(PARTITION_BUILD)/placed.odb $(PARTITION_FLOW)/layout_image.py -- \
	  env DEF_FILE=$(PARTITION_BUILD)/placed.def IMAGE_FILE=$(PARTITION_BUILD)/reports/placed.png \
	  LEF_FILES="$(KIT_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef" \
	  LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	  klayout -zz -r $(PARTITION_FLOW)/layout_image.py

partition-cts: partition-place
	$(STAGE) $(PARTITION_BUILD)/cts.odb $(PARTITION_BUILD)/placed.odb $(PARTITION_FLOW)/cts.tcl \
	  $(PARTITION_FLOW)/session.tcl $(PARTITION_FLOW)/func.sdc -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/cts.tcl 2>&1 | tee $(PARTITION_BUILD)/cts.log'

partition-route: partition-cts
	$(STAGE) $(PARTITION_BUILD)/route.odb $(PARTITION_BUILD)/cts.odb $(PARTITION_FLOW)/route.tcl \
	  $(FLOW_DIR)/macro_diodes.tcl $(PARTITION_FLOW)/session.tcl $(PARTITION_FLOW)/func.sdc -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/route.tcl 2>&1 | tee $(PARTITION_BUILD)/route.log'

# The stream-out reads the LEFs relative to the DEF's folder, so the
# layer technology is written into the final folder itself.
partition-eco: partition-route
	$(STAGE) $(PARTITION_BUILD)/route.spef $(PARTITION_BUILD)/route.odb $(PARTITION_FLOW)/extract.tcl -- \
	  env EXTRACT_DB=$(PARTITION_BUILD)/route.odb EXTRACT_SPEF=$(PARTITION_BUILD)/route.spef \
	  $(OPENROAD) $(PARTITION_FLOW)/extract.tcl
	$(STAGE) $(PARTITION_BUILD)/eco.odb $(PARTITION_BUILD)/route.odb $(PARTITION_BUILD)/route.spef \
	  $(PARTITION_FLOW)/eco.tcl $(PARTITION_FLOW)/session.tcl $(PARTITION_FLOW)/func.sdc -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/eco.tcl 2>&1 | tee $(PARTITION_BUILD)/eco.log && \
	    test -s $(PARTITION_BUILD)/eco.log && ! $(SPEF_MESSAGES) $(PARTITION_BUILD)/eco.log'

partition-final: partition-eco
	$(STAGE) $(PARTITION_FINAL)/final.odb $(PARTITION_BUILD)/eco.odb $(PARTITION_FLOW)/final.tcl \
	  $(PARTITION_FLOW)/session.tcl $(PARTITION_FLOW)/func.sdc -- \
	  bash -c '$(OPENROAD) $(PARTITION_FLOW)/final.tcl 2>&1 | tee $(PARTITION_BUILD)/final.log && \
	    test -s $(PARTITION_BUILD)/final.log && ! $(SPEF_MESSAGES) $(PARTITION_BUILD)/final.log'
	$(STAGE) $(PARTITION_FINAL)/final.gds $(PARTITION_FINAL)/final.odb -- \
	  bash -c 'set -o pipefail && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(PARTITION_FINAL)/klayout.lyt --lef-files $(KIT_LEFS) $(BANK_LEF) \
	    --reference-dir $(PARTITION_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY="$(EMPTY_CELLS)" klayout -zz -rd design_name=raster_partition \
	    -rd in_def=$(PARTITION_FINAL)/final.def -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(BANK_GDS)" \
	    -rd seal_file= -rd out_file=$(PARTITION_FINAL)/final.gds -rd tech_file=$(PARTITION_FINAL)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PARTITION_BUILD)/stream.log'
	$(STAGE) $(PARTITION_BUILD)/reports/routed.png $(PARTITION_FINAL)/final.odb $(PARTITION_FLOW)/layout_image.py -- \
	  env DEF_FILE=$(PARTITION_FINAL)/final.def IMAGE_FILE=$(PARTITION_BUILD)/reports/routed.png \
	  LEF_FILES="$(KIT_LEFS) $(BANK_LEF)" \
	  LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	  klayout -zz -r $(PARTITION_FLOW)/layout_image.py

# Views for the top, one corner a session. The early flow reads those
# of the placed partition, and the signed-off top those of the routed
# one (VIEWS_FROM = final). Those of the built tree (VIEWS_FROM = cts)
# let the top's placement and tree start before the partition is routed.
VIEWS_FROM ?= placed
ifeq ($(VIEWS_FROM),final)
PARTITION_VIEWS := $(PARTITION_BUILD)/views-final
VIEW_SOURCE = partition-final
VIEW_INPUTS = $(PARTITION_FINAL)/final.odb $(PARTITION_FINAL)/final.spef
VIEW_ENV    = VIEW_DB=$(PARTITION_FINAL)/final.odb VIEW_SPEF=$(PARTITION_FINAL)/final.spef
else ifeq ($(VIEWS_FROM),cts)
PARTITION_VIEWS := $(PARTITION_BUILD)/views-cts
VIEW_SOURCE = partition-cts
VIEW_INPUTS = $(PARTITION_BUILD)/cts.odb
VIEW_ENV    = VIEW_DB=$(PARTITION_BUILD)/cts.odb VIEW_PROPAGATED=1
else
PARTITION_VIEWS := $(PARTITION_BUILD)/views
VIEW_SOURCE = partition-place
VIEW_INPUTS = $(PARTITION_BUILD)/placed.odb
VIEW_ENV    = VIEW_DB=$(PARTITION_BUILD)/placed.odb
endif
export PARTITION_VIEWS

partition-views: $(VIEW_SOURCE)
	for corner in slow typ fast; do \
	  $(STAGE) $(PARTITION_VIEWS)/raster_partition_$$corner.lib \
	    $(VIEW_INPUTS) $(PARTITION_FLOW)/views.tcl $(PARTITION_FLOW)/func.sdc $(FLOW_DIR)/antenna_abstract.py -- \
	    env VIEW_CORNER=$$corner $(VIEW_ENV) VIEW_DIR=$(PARTITION_VIEWS) \
	    $(OPENROAD) $(PARTITION_FLOW)/views.tcl || exit 1; \
	done

partition-check: partition-place
	$(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# A database with one bank turned must fail the floorplan check
partition-check-fails: partition-place
	$(OPENROAD) $(FLOW_DIR)/faults/turn_bank.tcl
	! env CHECK_DB=$(PARTITION_BUILD)/faults/turned_bank.odb $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

partition-clean:
	rm -rf $(PARTITION_BUILD)

# --------------------------------------------------------------
# Top level
# --------------------------------------------------------------
include $(FLOW_DIR)/rasterizer/rules.mk
include $(FLOW_DIR)/checks/rules.mk
include $(FLOW_DIR)/handoff/rules.mk
