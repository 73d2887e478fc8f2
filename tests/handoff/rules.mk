# ==============================================================
# rules.mk  virus activity and BIST runs for the hand-off
# ==============================================================

HANDOFF_TESTS := $(REPO_ROOT)/tests/handoff
HANDOFF_RUNS   = $(BUILD_DIR)/handoff
VIRUS_BUILD    = $(HANDOFF_RUNS)/virus
BIST_BUILD     = $(HANDOFF_RUNS)/bist

# The final netlists may be taken from another build by setting these paths
PARTITION_FINAL_NETLIST ?= $(PARTITION_BUILD)/final/final.v
TOP_FINAL_NETLIST       ?= $(TOP_BUILD)/final/final.v

BENCH_MODELS = $(REPO_ROOT)/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(REPO_ROOT)/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Two build jobs and one simulation thread
VERILATOR_RUN = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD --build-jobs 2 \
                --output-split 20000 --output-split-cfuncs 1000

.PHONY: virus-activity virus-activity-fails bist-final bist-final-fault bist-final-fails

# --------------------------------------------------------------
# Cell models for Verilator
# --------------------------------------------------------------
# Verilator skips specify blocks, so the kit's delayed_ nets, which
# only $setuphold drives, are tied to their pins in a copy made in the
# build folder. The flop outputs of that copy also take 100 ps, because
# zero-delay UDP flops behind clock buffers see data of the same edge.
VERILATOR_CELLS = $(HANDOFF_RUNS)/cells/sg13g2_stdcell_verilator.v

$(VERILATOR_CELLS): $(KIT_CELLS)
	mkdir -p $(dir $@)
	perl $(HANDOFF_TESTS)/verilator_cells.pl $< > $@.part
	test $$(grep -c 'wire delayed_' $<) -gt 0
	test $$(grep -c 'wire delayed_\w* = ' $@.part) -eq $$(grep -c 'wire delayed_' $<)
	flops=$$(grep -c '^\s*ihp_dff_' $<) && outputs=$$(grep -c '^\s*\(buf\|not\) #0.1 (Q' $@.part) && \
	  test $$flops -gt 0 && test $$outputs -ge $$flops
	mv $@.part $@

# --------------------------------------------------------------
# Virus activity
# --------------------------------------------------------------
# The testbench's virus run is made twice from one build. The first run
# gives the verdict and the window (FIGURE virus_from_ns, virus_to_ns),
# the second writes the VCD of that window and stops at its end. The dump
# starts ten cycles early, so that the summary sees the bank reads behind
# the first writes of the window.
VIRUS_BENCH = $(VIRUS_BUILD)/obj/vbench
VIRUS_VCD   = $(VIRUS_BUILD)/virus.vcd
VIRUS_ARGS  = +test=virus +period_ns=10
VIRUS_LEAD  = 100
SIGNOFF_POWER_TOP       = $(BUILD_DIR)/signoff/rasterizer/power
SIGNOFF_POWER_PARTITION = $(BUILD_DIR)/signoff/raster_partition/power

VIRUS_SOURCES = $(HANDOFF_TESTS)/virus_trace.vlt $(HANDOFF_TESTS)/virus_window_tb.sv $(SIM_RTL) \
                $(VERILATOR_CELLS) $(KIT_UDPS) $(BENCH_MODELS) $(REPO_ROOT)/tb/rasterizer_tb.sv

$(VIRUS_BENCH): $(VIRUS_SOURCES) $(wildcard $(REPO_ROOT)/tb/*.svh)
	rm -rf $(VIRUS_BUILD)/obj
	mkdir -p $(VIRUS_BUILD)
	$(VERILATOR_RUN) --trace --top-module virus_window_tb -I$(REPO_ROOT)/tb -Mdir $(VIRUS_BUILD)/obj -o vbench \
	  $(VIRUS_SOURCES) > $(VIRUS_BUILD)/build.log 2>&1 || { tail -20 $(VIRUS_BUILD)/build.log; exit 1; }

virus-activity: $(VIRUS_BENCH)
	rm -f $(VIRUS_VCD) $(VIRUS_BUILD)/virus_run.log $(VIRUS_BUILD)/window_run.log $(VIRUS_BUILD)/virus_summary.txt
	cd $(REPO_ROOT) && $(VIRUS_BENCH) $(VIRUS_ARGS) > $(VIRUS_BUILD)/virus_run.log 2>&1
	grep -q '^BENCH PASS' $(VIRUS_BUILD)/virus_run.log
	! grep -q '^BENCH FAIL\|^ERROR\|%Error' $(VIRUS_BUILD)/virus_run.log
	from=$$(awk '$$1 == "FIGURE" && $$2 == "virus_from_ns" { print $$3 }' $(VIRUS_BUILD)/virus_run.log) && \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "virus_to_ns" { print $$3 }' $(VIRUS_BUILD)/virus_run.log) && \
	  test -n "$$from" && test -n "$$to" && \
	  cd $(REPO_ROOT) && $(VIRUS_BENCH) $(VIRUS_ARGS) +activity_from_ns=$$((from - $(VIRUS_LEAD))) +activity_to_ns=$$to \
	    +activity_file=$(VIRUS_VCD) > $(VIRUS_BUILD)/window_run.log 2>&1 && \
	  grep -q "^FIGURE virus_from_ns $$from\$$" $(VIRUS_BUILD)/window_run.log && \
	  grep -q "^ACTIVITY from $$((from - $(VIRUS_LEAD)))\.000 ns" $(VIRUS_BUILD)/window_run.log && \
	  grep -q '^ACTIVITY to ' $(VIRUS_BUILD)/window_run.log && \
	  ! grep -q '^ERROR\|%Error' $(VIRUS_BUILD)/window_run.log && \
	  python3 $(HANDOFF_TESTS)/virus_summary.py --vcd $(VIRUS_VCD) --log $(VIRUS_BUILD)/virus_run.log \
	    --from-ns $$from --to-ns $$to --source "RTL, Verilator testbench run test=virus" \
	    --power-top $(SIGNOFF_POWER_TOP) --power-partition $(SIGNOFF_POWER_PARTITION) \
	    --config-top signoff/rasterizer.toml --config-partition signoff/raster_partition.toml \
	    --out $(VIRUS_BUILD)/virus_summary.txt

# The summary must refuse a window that the VCD does not cover
virus-activity-fails:
	test -f $(VIRUS_VCD)
	from=$$(awk '$$1 == "FIGURE" && $$2 == "virus_from_ns" { print $$3 }' $(VIRUS_BUILD)/virus_run.log) && \
	  to=$$(awk '$$1 == "FIGURE" && $$2 == "virus_to_ns" { print $$3 }' $(VIRUS_BUILD)/virus_run.log) && \
	  ! python3 $(HANDOFF_TESTS)/virus_summary.py --vcd $(VIRUS_VCD) --log $(VIRUS_BUILD)/virus_run.log \
	    --from-ns $$from --to-ns $$((to + 10000)) --source "wrong window" \
	    --power-top $(SIGNOFF_POWER_TOP) --power-partition $(SIGNOFF_POWER_PARTITION) \
	    --config-top signoff/rasterizer.toml --config-partition signoff/raster_partition.toml \
	    --out $(VIRUS_BUILD)/wrong_window.txt > $(VIRUS_BUILD)/wrong_window.log 2>&1
	cat $(VIRUS_BUILD)/wrong_window.log
	grep -q 'not the window' $(VIRUS_BUILD)/wrong_window.log

# --------------------------------------------------------------
# BIST on the final netlists
# --------------------------------------------------------------
# The top netlist, the partition netlist under each of its four
# instances, the kit cells and the bench's SRAM models. The fault run
# plants a stuck bit in capture RAM 2 through the model's +fault and
# one in bank 1 of partition 2 (slot 4P + b = 9) through the bank
# model's run-time stuck bits.
BIST_BENCH      = $(BIST_BUILD)/obj/vbench
BIST_FAULT_ARGS = +fault=u_capture_control.u_capture_ram2 +stuck_slot=9 +stuck_bit=9

# Every register and bench variable starts from a random value
BIST_START = +verilator+rand+reset+2 +verilator+seed+1

$(BIST_BENCH): $(HANDOFF_TESTS)/bist_final_tb.sv $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST) \
               $(VERILATOR_CELLS) $(BENCH_MODELS)
	rm -rf $(BIST_BUILD)/obj
	mkdir -p $(BIST_BUILD)
	$(VERILATOR_RUN) --x-initial unique --x-assign unique --top-module bist_final_tb -Mdir $(BIST_BUILD)/obj -o vbench \
	  $(HANDOFF_TESTS)/bist_final_tb.sv $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST) \
	  $(VERILATOR_CELLS) $(KIT_UDPS) $(BENCH_MODELS) > $(BIST_BUILD)/build.log 2>&1 || { tail -20 $(BIST_BUILD)/build.log; exit 1; }
	ls -l --time-style=+%F_%H:%M $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST) > $(BIST_BUILD)/netlists.txt
	sha256sum $(TOP_FINAL_NETLIST) $(PARTITION_FINAL_NETLIST) >> $(BIST_BUILD)/netlists.txt

# $(call bist_run,NAME,PLUSARGS) runs the bench into NAME.log and fails unless it passes
define bist_run
	cd $(REPO_ROOT) && { time $(BIST_BENCH) $(BIST_START) $(2) ; } > $(BIST_BUILD)/$(1).log 2>&1 || { cat $(BIST_BUILD)/$(1).log; exit 1; }
	cat $(BIST_BUILD)/$(1).log
	grep -q '^BIST PASS' $(BIST_BUILD)/$(1).log
	! grep -q '^BIST FAIL\|^ERROR\|%Error' $(BIST_BUILD)/$(1).log
endef

bist-final: $(BIST_BENCH)
	$(call bist_run,bist_final,)
	test $$(grep -c '^MODEL .* stuck at 1' $(BIST_BUILD)/bist_final.log) -eq 0

bist-final-fault: $(BIST_BENCH)
	$(call bist_run,bist_final_fault,$(BIST_FAULT_ARGS))
	test $$(grep -c '^MODEL .* stuck at 1' $(BIST_BUILD)/bist_final_fault.log) -eq 1
	test $$(awk '$$1 == "FLAG" && $$(NF - 1) == "FAIL"' $(BIST_BUILD)/bist_final_fault.log | wc -l) -eq 2

# The same faults judged against a clean expectation must fail the run
bist-final-fails: $(BIST_BENCH)
	cd $(REPO_ROOT) && { $(BIST_BENCH) $(BIST_START) $(BIST_FAULT_ARGS) +expect_fail=0 > $(BIST_BUILD)/bist_final_fails.log 2>&1 || true; }
	cat $(BIST_BUILD)/bist_final_fails.log
	grep -q '^BIST FAIL' $(BIST_BUILD)/bist_final_fails.log
	test $$(grep -c '^ERROR .* FAIL bit' $(BIST_BUILD)/bist_final_fails.log) -eq 2
