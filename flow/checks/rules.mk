# ==============================================================
# rules.mk  own sign-off checks, included by the flow Makefile
# ==============================================================

CHECKS_FLOW  = $(FLOW_DIR)/checks
CHECKS_BUILD = $(BUILD_DIR)/checks
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
STA          = sta -no_init -exit
SRAM_LIB     = $(SRAM_DIR)/lib/RM_IHPSG13_2P

.PHONY: flat-timing flat-timing-fails flat-ir flat-ir-fails final-targets final-targets-fails \
        port-registers port-registers-fails strict-antenna strict-antenna-partition strict-antenna-top \
        strict-antenna-fails

# --------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------
# Inputs are those of whole sign-off runs of both levels. A SPEF path
# holds CORNER where the file of the sign-off corner is meant.
FLAT_DESIGN      ?= rasterizer
FLAT_INSTANCES   ?= u_partition0 u_partition1 u_partition2 u_partition3
FLAT_SDC_DIR     ?= $(FLOW_DIR)/rasterizer
FLAT_MODES       ?= func shift mbist capture
FLAT_CORNERS     ?= slow fast
FLAT_NETLISTS    ?= $(SIGNOFF_OUT)/rasterizer/layout/final.v $(SIGNOFF_OUT)/raster_partition/layout/final.v
FLAT_SPEF        ?= $(SIGNOFF_OUT)/rasterizer/parasitics/CORNER.spef
FLAT_BLOCK_SPEF  ?= $(SIGNOFF_OUT)/raster_partition/parasitics/CORNER.spef
FLAT_REPORTS     ?= $(CHECKS_BUILD)/flat_timing
# Port registers of the copies against the mean of all copies: the port
# budgets' 0.30 ns in the clk_smp modes, and the 1.5 ns setup uncertainty
# of tck in shift and capture, where scan_en makes every scan flop a port
# register
FLAT_SKEW_LIMIT_func    ?= 0.30
FLAT_SKEW_LIMIT_mbist   ?= 0.30
FLAT_SKEW_LIMIT_shift   ?= 1.50
FLAT_SKEW_LIMIT_capture ?= 1.50
FLAT_DERATE      ?= 0.05
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
FLAT_LIBERTY_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_LIB)_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SRAM_LIB)_256x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBERTY_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_LIB)_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(SRAM_LIB)_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# One session a mode and corner, each with that corner's Liberty only
define flat_session
env FLAT_DESIGN=$(FLAT_DESIGN) FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  FLAT_SPEF=$(subst CORNER,$(SIGNOFF_CORNER_$(2)),$(FLAT_SPEF)) \
  FLAT_BLOCK_SPEF=$(subst CORNER,$(SIGNOFF_CORNER_$(2)),$(FLAT_BLOCK_SPEF)) \
  FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) \
  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT_$(1)) FLAT_DERATE=$(FLAT_DERATE) FLAT_REPORT=$(4)/$(1)_$(2).txt \
  $(STA) $(CHECKS_FLOW)/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1
endef

flat-timing:
	mkdir -p $(FLAT_REPORTS)
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_session,$(mode),$(corner),$(FLAT_SDC_DIR)/$(mode).sdc,$(FLAT_REPORTS)) || status=1; \
	  grep -E '^(pass|FAIL) ' $(FLAT_REPORTS)/$(mode)_$(corner).log || true; \
	  grep -E '^Error' $(FLAT_REPORTS)/$(mode)_$(corner).log || true;)) \
	if [ $$status -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; echo "FLAT TIMING PASS"

# The functional clock cut to 4 ns must give negative setup slack
flat-timing-fails:
	mkdir -p $(CHECKS_BUILD)/faults/flat_timing
	sed -E '/create_clock -name clk_smp/s/-period 10(\.0)?/-period 4.0/' $(FLAT_SDC_DIR)/func.sdc \
	  > $(CHECKS_BUILD)/faults/flat_timing/func.sdc
	! cmp -s $(FLAT_SDC_DIR)/func.sdc $(CHECKS_BUILD)/faults/flat_timing/func.sdc
	! $(call flat_session,func,slow,$(CHECKS_BUILD)/faults/flat_timing/func.sdc,$(CHECKS_BUILD)/faults/flat_timing)
	grep -E '^FAIL +func +slow +setup worst slack -' $(CHECKS_BUILD)/faults/flat_timing/func_slow.log
	@echo "flat timing fails on the tightened clock, as it must"

# --------------------------------------------------------------
# Flat static IR
# --------------------------------------------------------------
# Each database is the copy that its sign-off run wrote beside the
# power table, so the two hold the same instances. Power and supply
# are those of the typical corner, as in the sign-off power check.
IR_TOP_DB          ?= $(SIGNOFF_OUT)/rasterizer/layout/final.odb
IR_PARTITION_DB    ?= $(SIGNOFF_OUT)/raster_partition/layout/final.odb
IR_TOP_POWER       ?= $(SIGNOFF_OUT)/rasterizer/power/instances.tsv
IR_PARTITION_POWER ?= $(SIGNOFF_OUT)/raster_partition/power/instances.tsv
IR_REPORTS         ?= $(CHECKS_BUILD)/flat_ir
IR_SUPPLY          ?= 1.2
IR_SCALE           ?= 1.25
IR_LIMIT_PCT       ?= 2.0
IR_TAPS            ?= 5
IR_LIBERTY          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(SRAM_LIB)_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                      $(SRAM_LIB)_256x32_c2_bm_bist_typ_1p20V_25C.lib

define flat_ir_session
env IR_TOP_DB=$(IR_TOP_DB) IR_PARTITION_DB=$(IR_PARTITION_DB) IR_BANK_LEF=$(BANK_LEF) \
  IR_LIBERTY="$(IR_LIBERTY)" IR_TOP_POWER=$(IR_TOP_POWER) IR_PARTITION_POWER=$(1) \
  IR_SUPPLY=$(IR_SUPPLY) IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_TAPS=$(IR_TAPS) \
  IR_REPORT_DIR=$(2) IR_MERGED_DB=$(2)/merged.odb \
  $(OPENROAD) $(FLOW_DIR)/ir/flat_ir.tcl > $(2)/flat_ir.log 2>&1
endef

flat-ir:
	mkdir -p $(IR_REPORTS)
	$(call flat_ir_session,$(IR_PARTITION_POWER),$(IR_REPORTS)) || \
	  { grep -E '^(pass|FAIL|Error|FLAT)' $(IR_REPORTS)/flat_ir.log; exit 1; }
	cat $(IR_REPORTS)/flat_ir.txt

# Twenty times the partition's virus power must break the limit
flat-ir-fails:
	mkdir -p $(CHECKS_BUILD)/faults/flat_ir
	awk 'BEGIN { FS = OFS = "\t" } NR == 1 { for (i = 1; i <= NF; i++) if ($$i ~ /^(total|power)/) column = i; print; next } \
	  { $$column = 20 * $$column; print }' $(IR_PARTITION_POWER) > $(CHECKS_BUILD)/faults/flat_ir/partition_power.tsv
	! $(call flat_ir_session,$(CHECKS_BUILD)/faults/flat_ir/partition_power.tsv,$(CHECKS_BUILD)/faults/flat_ir)
	grep -E '^FAIL  (VDD|VSS) worst static drop' $(CHECKS_BUILD)/faults/flat_ir/flat_ir.txt
	@echo "flat IR fails on twenty times the partition power, as it must"

# --------------------------------------------------------------
# Partition port registers
# --------------------------------------------------------------
# Each port register of the partition stays within PORT_BOUND of the
# mean of its port registers at both corners, which leaves 0.10 ns of
# the flat rule to the copies' clock arrivals at the top. The flat
# timing session times the partition alone, and only its port register
# verdict counts here, since sign-off times the rest.
PORT_BOUND   ?= 0.20
PORT_REPORTS ?= $(CHECKS_BUILD)/port_registers
PORT_NETLIST ?= $(SIGNOFF_OUT)/raster_partition/layout/final.v
PORT_SPEF    ?= $(SIGNOFF_OUT)/raster_partition/parasitics/CORNER.spef

define port_session
env FLAT_DESIGN=raster_partition FLAT_INSTANCES= FLAT_NETLISTS=$(PORT_NETLIST) \
  FLAT_SPEF=$(subst CORNER,$(SIGNOFF_CORNER_$(1)),$(PORT_SPEF)) FLAT_BLOCK_SPEF= \
  FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_MODE=func FLAT_CORNER=$(1) FLAT_SDC=$(2) \
  FLAT_SKEW_LIMIT=$(PORT_BOUND) FLAT_DERATE=$(FLAT_DERATE) FLAT_REPORT=$(3)/func_$(1).txt \
  $(STA) $(CHECKS_FLOW)/flat_timing.tcl > $(3)/func_$(1).log 2>&1
endef
PORT_VERDICT = port registers, insertion

port-registers:
	mkdir -p $(PORT_REPORTS)
	status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	  $(call port_session,$(corner),$(PARTITION_FLOW)/func.sdc,$(PORT_REPORTS)) || true; \
	  grep -E '^(pass|FAIL) +func +$(corner) +raster_partition: .*$(PORT_VERDICT)' $(PORT_REPORTS)/func_$(corner).log || \
	    { echo "port registers at $(corner): no verdict"; status=1; }; \
	  grep -qE '^pass +func +$(corner) +raster_partition: .*$(PORT_VERDICT)' $(PORT_REPORTS)/func_$(corner).log || status=1;) \
	if [ $$status -ne 0 ]; then echo "PORT REGISTERS FAIL"; exit 1; fi; echo "PORT REGISTERS PASS"

# One port register clocked 0.6 ns late must break the bound
port-registers-fails:
	mkdir -p $(CHECKS_BUILD)/faults/port_registers
	! env PORT_FAULT_BASE_SDC=$(PARTITION_FLOW)/func.sdc \
	  $(call port_session,slow,$(FLOW_DIR)/faults/late_port_register.sdc,$(CHECKS_BUILD)/faults/port_registers)
	grep -E '^FAIL +func +slow +raster_partition: .*$(PORT_VERDICT)' $(CHECKS_BUILD)/faults/port_registers/func_slow.log
	@echo "the port register bound fails on the late register, as it must"

# --------------------------------------------------------------
# Physical targets
# --------------------------------------------------------------
TARGET_TOP_DB       ?= $(BUILD_DIR)/rasterizer/final/final.odb
TARGET_PARTITION_DB ?= $(PARTITION_BUILD)/final/final.odb
TARGET_REPORTS      ?= $(CHECKS_BUILD)/final_targets

define targets_session
env TARGET_TOP_DB=$(1) TARGET_PARTITION_DB=$(TARGET_PARTITION_DB) TARGET_REPORT=$(2)/final_targets.txt \
  $(OPENROAD) $(CHECKS_FLOW)/final_targets.tcl > $(2)/final_targets.log 2>&1
endef

final-targets:
	mkdir -p $(TARGET_REPORTS)
	status=0; \
	$(call targets_session,$(TARGET_TOP_DB),$(TARGET_REPORTS)) || \
	  { grep -E '^(pass|FAIL|Error|FINAL)' $(TARGET_REPORTS)/final_targets.log; status=1; }; \
	cat $(TARGET_REPORTS)/final_targets.txt; \
	$(MAKE) --no-print-directory port-registers || status=1; \
	exit $$status

# A top copy with a partition moved east and a cell and a wire in the
# keep-out must fail on all three
final-targets-fails:
	mkdir -p $(CHECKS_BUILD)/faults/final_targets
	env FAULT_SOURCE_DB=$(TARGET_TOP_DB) FAULT_DB=$(CHECKS_BUILD)/faults/final_targets/moved_partition.odb \
	  $(OPENROAD) $(CHECKS_FLOW)/moved_partition.tcl
	! $(call targets_session,$(CHECKS_BUILD)/faults/final_targets/moved_partition.odb,$(CHECKS_BUILD)/faults/final_targets)
	grep -E '^FAIL  channel u_partition0 to u_partition1 east 60' $(CHECKS_BUILD)/faults/final_targets/final_targets.txt
	grep -E '^FAIL  1 instances in the keep-out' $(CHECKS_BUILD)/faults/final_targets/final_targets.txt
	grep -E '^FAIL  1 signal nets wired below TopMetal2' $(CHECKS_BUILD)/faults/final_targets/final_targets.txt
	@echo "final targets fail on the moved partition and the keep-out intrusion, as they must"

# --------------------------------------------------------------
# Strict antenna reading
# --------------------------------------------------------------
# The kit's antenna deck counts a gate as protected once any diode or
# driver lies on its net, even where only a higher metal joins them.
# Its strict copy, written into the build folder at each run, counts a
# driver or diode only from the metal layer that joins it, by three
# edits; each must take, or the run stops. The kit's rule Ant.b gives
# the limit; a ratio up to ANTENNA_STAND may stand. One level's run on
# four threads takes over half an hour.
ANTENNA_DECKS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RULES   = $(ANTENNA_DECKS)/sg13g2_tech_default.json
ANTENNA_BUILD  ?= $(CHECKS_BUILD)/strict_antenna
ANTENNA_THREADS ?= 4
ANTENNA_STAND  ?= 220
ANTENNA_LIMIT   = $(shell python3 -c "import json; print(json.load(open('$(ANTENNA_RULES)'))['drc_rules']['Ant_b'])")

# $(1) GDS, $(2) top cell, $(3) folder of the run, $(4) database or
# empty; one shell command
define antenna_run
mkdir -p $(3) && \
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(3)/strict.drc && \
grep -q "put('has_diode', 0)" $(3)/strict.drc && \
grep -qF '{ "d" => diode, var =>' $(3)/strict.drc && \
grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" $(3)/strict.drc && \
grep -qF "script_dir = '$(ANTENNA_DECKS)'" $(3)/strict.drc && \
test -n "$(ANTENNA_LIMIT)" && test -f $(1) && \
klayout -b -r $(3)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(3)/$(2).lyrdb \
  -rd threads=$(ANTENNA_THREADS) > $(3)/$(2).log 2>&1 && \
$(if $(4),openroad -python -no_init -exit -threads 1,python3) $(CHECKS_FLOW)/strict_antenna.py \
  --report $(3)/$(2).lyrdb --log $(3)/$(2).log --top $(2) --limit $(ANTENNA_LIMIT) --stand $(ANTENNA_STAND) \
  $(if $(4),--database $(4) --gds $(1)) --out $(3)/$(2).txt
endef

strict-antenna-partition:
	$(call antenna_run,$(PARTITION_FINAL)/final.gds,raster_partition,$(ANTENNA_BUILD)/raster_partition,$(PARTITION_FINAL)/final.odb)

strict-antenna-top:
	$(call antenna_run,$(TOP_FINAL)/final.gds,rasterizer,$(ANTENNA_BUILD)/rasterizer,$(TOP_FINAL)/final.odb)

strict-antenna:
	$(MAKE) --no-print-directory -j2 -k strict-antenna-partition strict-antenna-top

# Two gates on long Metal1 wires: the verdict must fail on the one at
# about 300 and let the one at about 210 stand
strict-antenna-fails:
	mkdir -p $(CHECKS_BUILD)/faults/strict_antenna
	python3 $(FLOW_DIR)/faults/antenna_gates.py $(CHECKS_BUILD)/faults/strict_antenna/antenna_gates.gds
	! { $(call antenna_run,$(CHECKS_BUILD)/faults/strict_antenna/antenna_gates.gds,antenna_gates,$(CHECKS_BUILD)/faults/strict_antenna,); }
	grep -E '^FAIL  ratio +299\.6 reached on Metal1' $(CHECKS_BUILD)/faults/strict_antenna/antenna_gates.txt
	grep -E '^stand ratio +209\.6 reached on Metal1' $(CHECKS_BUILD)/faults/strict_antenna/antenna_gates.txt
	grep -E '^STRICT ANTENNA FAIL \(1 of 2 markers' $(CHECKS_BUILD)/faults/strict_antenna/antenna_gates.txt
	@echo "the strict antenna verdict fails on the long wire, as it must"
