# ==============================================================
# rules.mk  four-state and scan shift simulations
# ==============================================================

SIM_DIR   := $(REPO_ROOT)/tests/sim
SIM_BUILD  = $(BUILD_DIR)/sims
KIT_LIBS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The kit's SRAM models hold every word at X until it is written, which
# is what a four-state check needs. The bench models start from noise.
KIT_CELLS  = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_UDPS   = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAMS  = $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
             $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS = $(KIT_CELLS) $(KIT_UDPS) $(KIT_SRAMS)

# Icarus cannot take ifnone on edge paths and says so once per cell,
# so those lines are dropped from the log and every other line is kept.
IVERILOG = iverilog -g2012 -DFUNCTIONAL -I $(SIM_DIR)
SIM_RTL  = $(wildcard $(REPO_ROOT)/rtl/common/*.v $(REPO_ROOT)/rtl/partition/*.v $(REPO_ROOT)/rtl/top/*.v)

.PHONY: xcheck xcheck-fails scan-sim scan-sim-partition scan-sim-top scan-sim-fails \
        scan-sim-final scan-sim-final-partition scan-sim-final-top scan-sim-final-fails bench-edge-fails

# --------------------------------------------------------------
# Four-state check of the RTL
# --------------------------------------------------------------
xcheck:
	mkdir -p $(SIM_BUILD)/xcheck
	$(IVERILOG) -s xcheck_tb -o $(SIM_BUILD)/xcheck/xcheck.vvp $(SIM_DIR)/xcheck_tb.v $(SIM_RTL) $(KIT_MODELS) \
	  2>&1 | { grep -v 'sorry: ifnone' || true; }
	vvp -n $(SIM_BUILD)/xcheck/xcheck.vvp | tee $(SIM_BUILD)/xcheck/xcheck.log

# A copy of the RTL whose join register in the readout merge has lost
# its reset must fail the check.
XCHECK_FAULT = $(SIM_BUILD)/xcheck-fault

xcheck-fails:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r $(REPO_ROOT)/rtl $(XCHECK_FAULT)/rtl
	perl -0pi -e 's/(if \(!reset_n\) begin\n)\s*join_valid <= 1.b0;\n/$$1/' $(XCHECK_FAULT)/rtl/top/readout_merge.v
	! cmp -s $(REPO_ROOT)/rtl/top/readout_merge.v $(XCHECK_FAULT)/rtl/top/readout_merge.v
	$(IVERILOG) -s xcheck_tb -o $(XCHECK_FAULT)/xcheck.vvp $(SIM_DIR)/xcheck_tb.v \
	  $(subst $(REPO_ROOT)/rtl,$(XCHECK_FAULT)/rtl,$(SIM_RTL)) $(KIT_MODELS) 2>&1 | { grep -v 'sorry: ifnone' || true; }
	! vvp -n $(XCHECK_FAULT)/xcheck.vvp > $(XCHECK_FAULT)/xcheck.log 2>&1
	cat $(XCHECK_FAULT)/xcheck.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(XCHECK_FAULT)/xcheck.log

# --------------------------------------------------------------
# First-edge checks of the testbench moved by one edge
# --------------------------------------------------------------
# The resets run with +edge_shift=-1 and +1 must fail on both hresetn
# entries: the SCALE switch after hresetn alone and the STATUS reads
# after all three resets released on one edge. The cell copy and the
# Verilator command are those of the hand-off rules. The C++ is built
# at -O0, because the bench's main sequence becomes one function of
# about 16 MB that takes some 15 minutes at -O1, while a run at -O0
# still ends within a minute.
EDGE_BUILD   = $(SIM_BUILD)/edge-shift
EDGE_BENCH   = $(EDGE_BUILD)/obj/vbench
EDGE_SOURCES = $(SIM_RTL) $(REPO_ROOT)/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(REPO_ROOT)/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(REPO_ROOT)/tb/rasterizer_tb.sv

$(EDGE_BENCH): $(EDGE_SOURCES) $(wildcard $(REPO_ROOT)/tb/*.svh)
	$(MAKE) --no-print-directory $(VERILATOR_CELLS)
	rm -rf $(EDGE_BUILD)/obj
	mkdir -p $(EDGE_BUILD)
	$(VERILATOR_RUN) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module rasterizer_tb -I$(REPO_ROOT)/tb \
	  -Mdir $(EDGE_BUILD)/obj -o vbench $(EDGE_SOURCES) $(VERILATOR_CELLS) $(KIT_UDPS) \
	  > $(EDGE_BUILD)/build.log 2>&1 || { tail -20 $(EDGE_BUILD)/build.log; exit 1; }

bench-edge-fails: $(EDGE_BENCH)
	for shift in -1 1; do \
	  log=$(EDGE_BUILD)/resets_shift$$shift.log; \
	  ( cd $(REPO_ROOT) && $(EDGE_BENCH) +test=resets +edge_shift=$$shift +period_ns=10 ) > $$log 2>&1; \
	  grep '^ERROR' $$log | head -20; \
	  grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && \
	    grep -q '^ERROR .*hresetn alone: word of clk_smp edge' $$log && \
	    grep -q '^ERROR .*all resets on one edge: STATUS read on hclk edge' $$log || exit 1; \
	done

# --------------------------------------------------------------
# Scan shift of the placed and final netlists
# --------------------------------------------------------------
SCAN_BUILD       = $(SIM_BUILD)/scan
PARTITION_CHAINS = $(PARTITION_BUILD)/reports/scan_chains.txt
TOP_CHAINS       = $(TOP_BUILD)/reports/scan_chains.txt

# Icarus lets a zero-delay flop change Q before a flop deeper in the
# clock tree has seen the same edge, so a chain behind clock buffers
# or clock gates loses bits. The scan benches therefore read a copy of
# the cell models, made in the build folder, whose flops take 100 ps
# from clock to Q.
DELAYED_CELLS = $(SCAN_BUILD)/sg13g2_stdcell_delayed.v
SCAN_MODELS   = $(DELAYED_CELLS) $(KIT_UDPS) $(KIT_SRAMS)

$(DELAYED_CELLS): $(KIT_CELLS)
	mkdir -p $(SCAN_BUILD)
	sed -E 's/^(\s*ihp_dff_[a-z0-9_]+) \(/\1 #0.1 (/' $< > $@.part
	flops=$$(grep -c 'ihp_dff_[a-z0-9_]* (' $<) && \
	  test $$flops -gt 0 && test $$(grep -c 'ihp_dff_[a-z0-9_]* #0.1 (' $@.part) -eq $$flops
	mv $@.part $@

# $(call scan_netlist,DATABASE,NAME) writes NAME.v and the chain records NAME.chains
define scan_netlist
	mkdir -p $(SCAN_BUILD)
	env NETLIST_DB=$(1) NETLIST_FILE=$(SCAN_BUILD)/$(2).v $(OPENROAD) $(SIM_DIR)/write_netlist.tcl
	env NETLIST_DB=$(1) RECORD_FILE=$(SCAN_BUILD)/$(2).chains SCAN_INSERTS=$(3) $(OPENROAD) $(SIM_DIR)/scan_records.tcl
endef

# $(call scan_compile,BENCH,NAME,NETLISTS) compiles NAME.vvp
define scan_compile
	$(IVERILOG) -s $(1) -o $(SCAN_BUILD)/$(2).vvp $(SIM_DIR)/$(1).v $(3) $(SCAN_MODELS) \
	  2>&1 | { grep -v 'sorry: ifnone' || true; }
endef

# --------------------------------------------------------------
# Placed netlists
# --------------------------------------------------------------
scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition: partition-place $(DELAYED_CELLS)
	$(call scan_netlist,$(PARTITION_BUILD)/placed.odb,raster_partition_placed)
	$(call scan_compile,scan_partition_tb,scan_partition,$(SCAN_BUILD)/raster_partition_placed.v)
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_placed.chains $(PARTITION_CHAINS)) && \
	  vvp -n $(SCAN_BUILD)/scan_partition.vvp $$lengths | tee $(SCAN_BUILD)/scan_partition.log

scan-sim-top: top-place scan-sim-partition
	$(call scan_netlist,$(TOP_BUILD)/placed.odb,rasterizer_placed)
	$(call scan_compile,scan_top_tb,scan_top,$(SCAN_BUILD)/rasterizer_placed.v $(SCAN_BUILD)/raster_partition_placed.v)
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/rasterizer_placed.chains $(TOP_CHAINS) \
	  $(SCAN_BUILD)/raster_partition_placed.chains $(PARTITION_CHAINS)) && \
	  vvp -n $(SCAN_BUILD)/scan_top.vvp $$lengths | tee $(SCAN_BUILD)/scan_top.log

# A partition netlist with two scan inputs swapped and the true netlist
# against a chain one bit longer than stitched must fail the shift. The
# records must fail against a chain report that differs from them, on
# a database without chains, and as a top whose chains follow nothing.
scan-sim-fails: scan-sim-partition
	env NETLIST_DB=$(PARTITION_BUILD)/placed.odb NETLIST_FILE=$(SCAN_BUILD)/swapped_inputs.v \
	  $(OPENROAD) $(SIM_DIR)/swap_scan_inputs.tcl
	$(call scan_compile,scan_partition_tb,swapped_inputs,$(SCAN_BUILD)/swapped_inputs.v)
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_placed.chains $(PARTITION_CHAINS)) && \
	  ! vvp -n $(SCAN_BUILD)/swapped_inputs.vvp $$lengths > $(SCAN_BUILD)/swapped_inputs.log 2>&1
	cat $(SCAN_BUILD)/swapped_inputs.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(SCAN_BUILD)/swapped_inputs.log
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_placed.chains $(PARTITION_CHAINS) | \
	  awk '{ for (i = 1; i <= NF; i++) if (split($$i, field, "=") == 2 && field[1] == "+length0") $$i = "+length0=" field[2] + 1; print }') && \
	  ! vvp -n $(SCAN_BUILD)/scan_partition.vvp $$lengths > $(SCAN_BUILD)/wrong_length.log 2>&1
	cat $(SCAN_BUILD)/wrong_length.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(SCAN_BUILD)/wrong_length.log
	awk '/^Scan chain .chain_1. has/ { $$5 = $$5 - 1 } { print }' $(PARTITION_CHAINS) > $(SCAN_BUILD)/wrong_report.txt
	! cmp -s $(PARTITION_CHAINS) $(SCAN_BUILD)/wrong_report.txt
	! python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_placed.chains $(SCAN_BUILD)/wrong_report.txt \
	  > $(SCAN_BUILD)/wrong_report.log 2>&1
	cat $(SCAN_BUILD)/wrong_report.log
	grep -q '^chain 1: [0-9]* bits in' $(SCAN_BUILD)/wrong_report.log
	! env NETLIST_DB=$(PARTITION_BUILD)/floorplan.odb RECORD_FILE=$(SCAN_BUILD)/unstitched.chains \
	  $(OPENROAD) $(SIM_DIR)/scan_records.tcl > $(SCAN_BUILD)/unstitched.log 2>&1
	cat $(SCAN_BUILD)/unstitched.log
	grep -q 'no scan chain records' $(SCAN_BUILD)/unstitched.log
	! python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_placed.chains $(PARTITION_CHAINS) \
	  $(SCAN_BUILD)/raster_partition_placed.chains $(PARTITION_CHAINS) > $(SCAN_BUILD)/no_entry.log 2>&1
	cat $(SCAN_BUILD)/no_entry.log
	grep -q '^chain 0 of .* follows no partition chain' $(SCAN_BUILD)/no_entry.log

# --------------------------------------------------------------
# Final netlists
# --------------------------------------------------------------
# The final databases may be taken from another build by setting these
# paths. Their chain reports are read from that same build, and every
# output stays in this one. A final stage is built here only for a
# database of this build.
PARTITION_FINAL_DB    ?= $(PARTITION_BUILD)/final/final.odb
TOP_FINAL_DB          ?= $(TOP_BUILD)/final/final.odb
PARTITION_FINAL_CHAINS = $(abspath $(dir $(PARTITION_FINAL_DB))../reports/scan_chains.txt)
TOP_FINAL_CHAINS       = $(abspath $(dir $(TOP_FINAL_DB))../reports/scan_chains.txt)

TOP_SCAN_INSERTS ?=

ifeq ($(PARTITION_FINAL_DB),$(PARTITION_BUILD)/final/final.odb)
scan-sim-final-partition: partition-final
endif
ifeq ($(TOP_FINAL_DB),$(TOP_BUILD)/final/final.odb)
scan-sim-final-top: top-final
endif

scan-sim-final: scan-sim-final-partition scan-sim-final-top

scan-sim-final-partition: $(DELAYED_CELLS)
	$(call scan_netlist,$(PARTITION_FINAL_DB),raster_partition_final)
	$(call scan_compile,scan_partition_tb,scan_partition_final,$(SCAN_BUILD)/raster_partition_final.v)
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_final.chains $(PARTITION_FINAL_CHAINS)) && \
	  vvp -n $(SCAN_BUILD)/scan_partition_final.vvp $$lengths | tee $(SCAN_BUILD)/scan_partition_final.log

scan-sim-final-top: scan-sim-final-partition
	$(call scan_netlist,$(TOP_FINAL_DB),rasterizer_final,$(TOP_SCAN_INSERTS))
	$(call scan_compile,scan_top_tb,scan_top_final,$(SCAN_BUILD)/rasterizer_final.v $(SCAN_BUILD)/raster_partition_final.v)
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/rasterizer_final.chains $(TOP_FINAL_CHAINS) \
	  $(SCAN_BUILD)/raster_partition_final.chains $(PARTITION_FINAL_CHAINS)) && \
	  vvp -n $(SCAN_BUILD)/scan_top_final.vvp $$lengths | tee $(SCAN_BUILD)/scan_top_final.log

# The final partition netlist, with hold buffers on its scan paths, must
# fail with two scan inputs swapped and against a chain one bit longer.
scan-sim-final-fails: scan-sim-final-partition
	env NETLIST_DB=$(PARTITION_FINAL_DB) NETLIST_FILE=$(SCAN_BUILD)/swapped_inputs_final.v \
	  $(OPENROAD) $(SIM_DIR)/swap_scan_inputs.tcl
	$(call scan_compile,scan_partition_tb,swapped_inputs_final,$(SCAN_BUILD)/swapped_inputs_final.v)
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_final.chains $(PARTITION_FINAL_CHAINS)) && \
	  ! vvp -n $(SCAN_BUILD)/swapped_inputs_final.vvp $$lengths > $(SCAN_BUILD)/swapped_inputs_final.log 2>&1
	cat $(SCAN_BUILD)/swapped_inputs_final.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(SCAN_BUILD)/swapped_inputs_final.log
	lengths=$$(python3 $(SIM_DIR)/chain_lengths.py $(SCAN_BUILD)/raster_partition_final.chains $(PARTITION_FINAL_CHAINS) | \
	  awk '{ for (i = 1; i <= NF; i++) if (split($$i, field, "=") == 2 && field[1] == "+length1") $$i = "+length1=" field[2] + 1; print }') && \
	  ! vvp -n $(SCAN_BUILD)/scan_partition_final.vvp $$lengths > $(SCAN_BUILD)/wrong_length_final.log 2>&1
	cat $(SCAN_BUILD)/wrong_length_final.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(SCAN_BUILD)/wrong_length_final.log
