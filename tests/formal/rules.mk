# ==============================================================
# rules.mk  equivalence proofs of surviving mutants
# ==============================================================

FORMAL_DIR   := $(REPO_ROOT)/tests/formal
FORMAL_BUILD  = $(BUILD_DIR)/formal
SPLITTER_RTL  = $(REPO_ROOT)/rtl/partition/stripe_splitter.v
BANK_RTL      = $(REPO_ROOT)/rtl/partition/bank_pipeline.v
BANK_SOURCES  = $(BANK_RTL) $(REPO_ROOT)/rtl/common/sram_bank.v $(REPO_ROOT)/rtl/common/clock_gate.v
BANK_PROOF    = $(addprefix $(FORMAL_DIR)/,clock_source.v gate_cell_model.v bank_macro_model.v bank_miter.sv bank_read.sby)

.PHONY: mutant-proof mutant-proof-fails

# $(call splitter_copy,NAME,EXPRESSION) writes a copy of the splitter
# whose low_offset loads EXPRESSION on every clock, as mutant 6 of the
# sign-off draw does with segment_row_low[2:0], beside the proof files
define splitter_copy
	rm -rf $(FORMAL_BUILD)/$(1)
	mkdir -p $(FORMAL_BUILD)/$(1)
	cp $(SPLITTER_RTL) $(FORMAL_DIR)/splitter_miter.sv $(FORMAL_DIR)/splitter.sby $(FORMAL_BUILD)/$(1)/
	perl -0pe 's/module stripe_splitter \(/module stripe_splitter_mutant (/; \
	  s/\n(\s*)low_offset  <= segment_row_low\[2:0\];//; \
	  s/(  \/\/ Segment fields)/  always \@(posedge clock)\n    low_offset <= $(2);\n\n$$1/' \
	  $(SPLITTER_RTL) > $(FORMAL_BUILD)/$(1)/stripe_splitter_mutant.v
	grep -qF 'low_offset <= $(2);' $(FORMAL_BUILD)/$(1)/stripe_splitter_mutant.v
	! grep -qF 'low_offset  <= segment_row_low' $(FORMAL_BUILD)/$(1)/stripe_splitter_mutant.v
endef

# $(call bank_copy,NAME,PIN,SIGNAL) writes a copy of the bank pipeline
# whose read gate takes SIGNAL inverted at PIN, as mutant 10 of the top's
# draw does with test_enable, beside the proof files
define bank_copy
	rm -rf $(FORMAL_BUILD)/$(1)
	mkdir -p $(FORMAL_BUILD)/$(1)
	cp $(BANK_SOURCES) $(BANK_PROOF) $(FORMAL_BUILD)/$(1)/
	perl -0pe 's/module bank_pipeline \(/module bank_pipeline_mutant (/; \
	  s/(clock_gate u_read_gate \([^;]*?\.$(2)\s*\()$(3)\)/$$1~$(3))/' \
	  $(BANK_RTL) > $(FORMAL_BUILD)/$(1)/bank_pipeline_mutant.v
	test $$(diff $(BANK_RTL) $(FORMAL_BUILD)/$(1)/bank_pipeline_mutant.v | grep -c '^>') -eq 2
	grep -qF '(~$(3))' $(FORMAL_BUILD)/$(1)/bank_pipeline_mutant.v
endef

mutant-proof:
	$(call splitter_copy,mutant6,segment_row_low[2:0])
	cd $(FORMAL_BUILD)/mutant6 && sby -f splitter.sby
	grep -q '^PASS' $(FORMAL_BUILD)/mutant6/splitter/status
	$(call bank_copy,mutant10,test_enable,test_enable)
	cd $(FORMAL_BUILD)/mutant10 && sby -f bank_read.sby
	grep -q '^PASS' $(FORMAL_BUILD)/mutant10/bank_read/status

# A splitter that loads the high offset instead, and a bank whose read
# gate opens on the wrong cycles, must fail the proofs
mutant-proof-fails:
	$(call splitter_copy,wrong_offset,segment_row_high[2:0])
	cd $(FORMAL_BUILD)/wrong_offset && ! sby -f splitter.sby
	grep -q '^FAIL' $(FORMAL_BUILD)/wrong_offset/splitter/status
	$(call bank_copy,inverted_read_enable,enable,read_sampled)
	cd $(FORMAL_BUILD)/inverted_read_enable && ! sby -f bank_read.sby
	grep -q '^FAIL' $(FORMAL_BUILD)/inverted_read_enable/bank_read/status
