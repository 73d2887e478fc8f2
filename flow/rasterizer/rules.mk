# ==============================================================
# rules.mk  top flow stages, included by the flow Makefile
# ==============================================================

TOP_FLOW        = $(FLOW_DIR)/rasterizer
TOP_BUILD       = $(BUILD_DIR)/rasterizer
TOP_SYNTH       = $(TOP_BUILD)/orfs/results/ihp-sg13g2/rasterizer/base/1_synth.odb
TOP_RTL         = $(REPO_ROOT)/rtl/top $(REPO_ROOT)/rtl/common
PARTITION_VIEWS ?= $(BUILD_DIR)/raster_partition/views
CAPTURE_LEF     = $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
VIEW_FILES      = $(PARTITION_VIEWS)/raster_partition.lef $(PARTITION_VIEWS)/raster_partition_slow.lib \
                  $(PARTITION_VIEWS)/raster_partition_typ.lib $(PARTITION_VIEWS)/raster_partition_fast.lib

export PARTITION_VIEWS

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-route top-route-fails top-eco top-eco2 \
        top-spef-fails top-final top-ir top-clean

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------
top-synth: partition-views
	$(STAGE) $(TOP_SYNTH) $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(VIEW_FILES) -- \
	  bash -o pipefail -c 'rm -rf $(TOP_BUILD)/orfs && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk synth'

top-floorplan: top-synth
	$(STAGE) $(TOP_BUILD)/floorplan.odb $(TOP_SYNTH) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/session.tcl -- \
	  bash -o pipefail -c 'mkdir -p $(TOP_BUILD) && $(OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log'

top-scan: top-floorplan
	$(STAGE) $(TOP_BUILD)/scan.odb $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/scan.tcl -- \
	  bash -o pipefail -c '$(OPENROAD) $(TOP_FLOW)/scan.tcl 2>&1 | tee $(TOP_BUILD)/scan.log'

top-pdn: top-scan
	$(STAGE) $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/scan.odb $(TOP_FLOW)/pdn.tcl -- \
	  bash -o pipefail -c '$(OPENROAD) $(TOP_FLOW)/pdn.tcl 2>&1 | tee $(TOP_BUILD)/pdn.log'

top-place: top-pdn
	$(STAGE) $(TOP_BUILD)/placed.odb $(TOP_BUILD)/pdn.odb $(TOP_FLOW)/place.tcl \
	  $(TOP_FLOW)/session.tcl $(TOP_FLOW)/func.sdc $(PARTITION_FLOW)/chains.tcl $(FLOW_DIR)/ties.tcl -- \
	  bash -o pipefail -c '$(OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log'
	$(STAGE) $(TOP_BUILD)/reports/placed.png $(TOP_BUILD)/placed.odb $(PARTITION_FLOW)/layout_image.py -- \
	  env DEF_FILE=$(TOP_BUILD)/placed.def IMAGE_FILE=$(TOP_BUILD)/reports/placed.png \
	  LEF_FILES="$(KIT_LEFS) $(CAPTURE_LEF) $(PARTITION_VIEWS)/raster_partition.lef" \
	  LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	  klayout -zz -r $(PARTITION_FLOW)/layout_image.py

top-cts: top-place
	$(STAGE) $(TOP_BUILD)/cts.odb $(TOP_BUILD)/placed.odb $(TOP_FLOW)/cts.tcl \
	  $(TOP_FLOW)/session.tcl $(TOP_FLOW)/func.sdc $(VIEW_FILES) -- \
	  bash -o pipefail -c '$(OPENROAD) $(TOP_FLOW)/cts.tcl 2>&1 | tee $(TOP_BUILD)/cts.log'

# Violations that the routing session leaves are routed again in a
# session of their own (reroute.tcl), from the database it writes
top-route: top-cts
	$(STAGE) $(TOP_BUILD)/route.odb $(TOP_BUILD)/cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/reroute.tcl \
	  $(FLOW_DIR)/macro_diodes.tcl $(TOP_FLOW)/session.tcl $(TOP_FLOW)/func.sdc $(VIEW_FILES) -- \
	  bash -o pipefail -c 'rm -f $(TOP_BUILD)/route_violations.odb; \
	    $(OPENROAD) $(TOP_FLOW)/route.tcl 2>&1 | tee $(TOP_BUILD)/route.log || \
	    { test -f $(TOP_BUILD)/route_violations.odb && \
	      $(OPENROAD) $(TOP_FLOW)/reroute.tcl 2>&1 | tee -a $(TOP_BUILD)/route.log; }'

# A tree database stripped of the keep-out obstructions must stop the
# routing stage, and the real one must pass its check
top-route-fails: top-cts
	mkdir -p $(TOP_BUILD)/faults
	echo 'read_db $(TOP_BUILD)/cts.odb; foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $$obstruction }; write_db $(TOP_BUILD)/faults/no_keepout.odb' \
	  | openroad -no_init -threads $(NUM_CORES)
	env ROUTE_DB=$(TOP_BUILD)/cts.odb ROUTE_CHECK_ONLY=1 $(OPENROAD) $(TOP_FLOW)/route.tcl
	! env ROUTE_DB=$(TOP_BUILD)/faults/no_keepout.odb ROUTE_CHECK_ONLY=1 $(OPENROAD) $(TOP_FLOW)/route.tcl

# The stream-out reads the LEFs relative to the DEF's folder, so the
# layer technology is written into the final folder itself. The
# partition enters as the GDS of its own final stage.
TOP_FINAL     = $(TOP_BUILD)/final
CAPTURE_GDS   = $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
PARTITION_GDS = $(PARTITION_FINAL)/final.gds
TOP_LEFS      = $(KIT_LEFS) $(CAPTURE_LEF) $(PARTITION_VIEWS)/raster_partition.lef

# Violations that an ECO round's routing leaves are routed again in a
# session of their own, as the routing stage's are, from the database
# that eco.tcl writes when it stops on them (eco_reroute.tcl, which runs
# reroute.tcl and then repairs antennas).
# $(call eco_reroute,NAME) runs it for round NAME (eco or eco2).
ECO_REROUTE = $(TOP_FLOW)/eco_reroute.tcl $(TOP_FLOW)/reroute.tcl
eco_reroute = { test -f $(TOP_BUILD)/$(1)_violations.odb && \
  env REROUTE_INPUT=$(TOP_BUILD)/$(1)_violations.odb REROUTE_OUTPUT=$(TOP_BUILD)/$(1).odb \
    REROUTE_DRC=$(TOP_BUILD)/reports/$(1)_drc.rpt ECO_ANTENNAS=$(TOP_BUILD)/reports/$(1)_antennas.txt \
    $(OPENROAD) $(TOP_FLOW)/eco_reroute.tcl 2>&1 | tee -a $(TOP_BUILD)/$(1).log; }

top-eco: top-route
	$(STAGE) $(TOP_BUILD)/route.spef $(TOP_BUILD)/route.odb $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/session.tcl -- \
	  env EXTRACT_DB=$(TOP_BUILD)/route.odb EXTRACT_SPEF=$(TOP_BUILD)/route.spef \
	  $(OPENROAD) $(TOP_FLOW)/extract.tcl
	$(STAGE) $(TOP_BUILD)/eco.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef \
	  $(TOP_FLOW)/eco.tcl $(ECO_REROUTE) $(TOP_FLOW)/session.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc \
	  $(TOP_FLOW)/capture.sdc $(TOP_FLOW)/mbist.sdc $(VIEW_FILES) -- \
	  bash -o pipefail -c 'rm -f $(TOP_BUILD)/eco_violations.odb; \
	    $(OPENROAD) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco.log || $(call eco_reroute,eco)'

# A second round of the same ECO on the extracted first round: the
# first round of run R18 rerouted 845 nets and its routed result lost
# 0.16 ns of setup and 0.09 ns of hold against its repair (-0.100 and
# -0.012 ns at sign-off); the second, on R18's database, rerouted 26
# nets and ended at +0.178 and +0.080 ns (run R19).
top-eco2: top-eco
	$(STAGE) $(TOP_BUILD)/eco.spef $(TOP_BUILD)/eco.odb $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/session.tcl -- \
	  env EXTRACT_DB=$(TOP_BUILD)/eco.odb EXTRACT_SPEF=$(TOP_BUILD)/eco.spef \
	  $(OPENROAD) $(TOP_FLOW)/extract.tcl
	$(STAGE) $(TOP_BUILD)/eco2.odb $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef \
	  $(TOP_FLOW)/eco.tcl $(ECO_REROUTE) $(TOP_FLOW)/session.tcl $(TOP_FLOW)/func.sdc $(TOP_FLOW)/shift.sdc \
	  $(TOP_FLOW)/capture.sdc $(TOP_FLOW)/mbist.sdc $(VIEW_FILES) -- \
	  bash -o pipefail -c 'rm -f $(TOP_BUILD)/eco2_violations.odb; \
	    env ECO_INPUT=$(TOP_BUILD)/eco.odb ECO_SPEF=$(TOP_BUILD)/eco.spef ECO_OUTPUT=$(TOP_BUILD)/eco2.odb \
	    $(OPENROAD) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco2.log || $(call eco_reroute,eco2)'

# A SPEF with one net renamed must stop the read and show in the log
# check, and the extracted one must pass both
TOP_FAULTS = $(TOP_BUILD)/faults
SPEF_FAULT_STAGE = top-eco
SPEF_FAULT_DB    = $(TOP_BUILD)/route.odb
SPEF_FAULT_SPEF  = $(TOP_BUILD)/route
top-spef-fails: $(SPEF_FAULT_STAGE)
	mkdir -p $(TOP_FAULTS)
	for corner in slow fast; do \
	  sed -e '0,/^\*1 /s/^\*1 .*/&_renamed/' $(SPEF_FAULT_SPEF)_$$corner.spef > $(TOP_FAULTS)/renamed_$$corner.spef || exit 1; \
	done
	echo 'source $(TOP_FLOW)/session.tcl; read_db $(SPEF_FAULT_DB); read_corner_spefs $$::env(SPEF_FILE)' \
	  > $(TOP_FAULTS)/read_spef.tcl
	env SPEF_FILE=$(SPEF_FAULT_SPEF).spef $(OPENROAD) $(TOP_FAULTS)/read_spef.tcl 2>&1 | tee $(TOP_FAULTS)/extracted.log
	! $(SPEF_MESSAGES) $(TOP_FAULTS)/extracted.log
	! env SPEF_FILE=$(TOP_FAULTS)/renamed.spef $(OPENROAD) $(TOP_FAULTS)/read_spef.tcl 2>&1 | tee $(TOP_FAULTS)/renamed.log
	$(SPEF_MESSAGES) $(TOP_FAULTS)/renamed.log

define top_stream
	@test -f $(PARTITION_GDS) || { echo "top-final: no partition GDS at $(PARTITION_GDS), run partition-final first" >&2; exit 1; }
	$(STAGE) $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.odb $(PARTITION_GDS) -- \
	  bash -o pipefail -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(TOP_FINAL)/klayout.lyt --lef-files $(TOP_LEFS) \
	    --reference-dir $(TOP_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY="$(EMPTY_CELLS)" klayout -zz -rd design_name=rasterizer \
	    -rd in_def=$(TOP_FINAL)/final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CAPTURE_GDS) $(PARTITION_GDS)" \
	    -rd seal_file= -rd out_file=$(TOP_FINAL)/final.gds -rd tech_file=$(TOP_FINAL)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/stream.log'
	$(STAGE) $(TOP_BUILD)/reports/routed.png $(TOP_FINAL)/final.odb $(PARTITION_FLOW)/layout_image.py -- \
	  env DEF_FILE=$(TOP_FINAL)/final.def IMAGE_FILE=$(TOP_BUILD)/reports/routed.png \
	  LEF_FILES="$(KIT_LEFS) $(CAPTURE_LEF) $(PARTITION_VIEWS)/raster_partition.lef" \
	  LAYER_PROPERTIES=$(PLATFORM_DIR)/sg13g2.lyp \
	  klayout -zz -r $(PARTITION_FLOW)/layout_image.py
endef

top-final: top-eco2
	$(STAGE) $(TOP_FINAL)/final.odb $(TOP_BUILD)/eco2.odb $(TOP_FLOW)/final.tcl \
	  $(TOP_FLOW)/session.tcl $(TOP_FLOW)/func.sdc $(VIEW_FILES) -- \
	  bash -o pipefail -c '$(OPENROAD) $(TOP_FLOW)/final.tcl 2>&1 | tee $(TOP_BUILD)/final.log && \
	    test -s $(TOP_BUILD)/final.log && ! $(SPEF_MESSAGES) $(TOP_BUILD)/final.log'
	$(call top_stream)

# --------------------------------------------------------------
# Flat IR estimate of the die
# --------------------------------------------------------------
top-ir: partition-views
	mkdir -p $(TOP_BUILD)/reports
	python3 $(FLOW_DIR)/ir/flat_ir.py --partition-lef $(PARTITION_VIEWS)/raster_partition.lef \
	  | tee $(TOP_BUILD)/reports/flat_ir.txt

top-clean:
	rm -rf $(TOP_BUILD)
