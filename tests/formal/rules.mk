# ==============================================================
# rules.mk  equivalence proof of the partition's surviving mutant
# ==============================================================

FORMAL_DIR   := $(REPO_ROOT)/tests/formal
FORMAL_BUILD  = $(BUILD_DIR)/formal
SPLITTER_RTL  = $(REPO_ROOT)/rtl/partition/stripe_splitter.v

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

mutant-proof:
	$(call splitter_copy,mutant6,segment_row_low[2:0])
	cd $(FORMAL_BUILD)/mutant6 && sby -f splitter.sby
	grep -q '^PASS' $(FORMAL_BUILD)/mutant6/splitter/status

# A copy that loads the high offset instead must fail the proof
mutant-proof-fails:
	$(call splitter_copy,wrong_offset,segment_row_high[2:0])
	cd $(FORMAL_BUILD)/wrong_offset && ! sby -f splitter.sby
	grep -q '^FAIL' $(FORMAL_BUILD)/wrong_offset/splitter/status
