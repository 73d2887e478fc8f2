# ==============================================================
# Makefile  build, test and hand-off targets of the rasterizer
# ==============================================================

BUILD_DIR ?= $(CURDIR)/build
NUM_CORES ?= 4
SIGNOFF_J ?= 6

export BUILD_DIR
export NUM_CORES

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/Makefile
include tests/sim/rules.mk

SIGNOFF_OUT = $(BUILD_DIR)/signoff

.PHONY: ci ci-function ci-flow model-test cases-check bench bench-partition mutants coverage \
        early-partition early-rasterizer

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------
# The function checks and the flow run side by side: the bench, its
# coverage and the mutants of both levels take about twelve minutes on
# six cores, the flow four threads.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

# Coverage runs from the RTL freeze on
ci-function: model-test
	signoff run signoff/rasterizer.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/ci-rasterizer
	signoff run signoff/raster_partition.toml --only lock,design,bench,mutants -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/ci-partition

ci-flow: partition-check partition-check-fails early-partition early-rasterizer xcheck xcheck-fails mutant-proof mutant-proof-fails \
         scan-sim-partition scan-sim-fails bench-edge-fails strict-antenna-fails

# --------------------------------------------------------------
# Reference model and cases
# --------------------------------------------------------------
model-test:
	python3 model/test_raster_model.py
	python3 model/make_cases.py --check

# --------------------------------------------------------------
# Function
# --------------------------------------------------------------
bench:
	signoff run signoff/rasterizer.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-partition:
	signoff run signoff/raster_partition.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench-partition

mutants:
	signoff run signoff/rasterizer.toml --only mutants -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/rasterizer.toml --only coverage --out $(SIGNOFF_OUT)/coverage

# --------------------------------------------------------------
# Constraints before routing
# --------------------------------------------------------------
early-partition: partition-place
	signoff run signoff/raster_partition.toml --early $(BUILD_DIR)/raster_partition/placed.odb --out $(SIGNOFF_OUT)/early-partition

# The top is not placed in CI, so its early run reads the synthesized netlist
early-rasterizer: top-synth
	signoff run signoff/rasterizer.toml -D views=$(BUILD_DIR)/raster_partition/views --early $(BUILD_DIR)/rasterizer/orfs/results/ihp-sg13g2/rasterizer/base/1_2_yosys.v --out $(SIGNOFF_OUT)/early-rasterizer

early-rasterizer-placed: top-place
	signoff run signoff/rasterizer.toml -D views=$(BUILD_DIR)/raster_partition/views --early $(BUILD_DIR)/rasterizer/placed.odb --out $(SIGNOFF_OUT)/early-rasterizer-placed

# --------------------------------------------------------------
# Placed trial of both levels
# --------------------------------------------------------------
.PHONY: place
place: partition-check top-place top-ir early-partition early-rasterizer-placed

# --------------------------------------------------------------
# Sign-off of both levels
# --------------------------------------------------------------
# Every level is rebuilt to GDS, the partition first, since the top
# reads its routed views.
SIGNOFF_STEPS = signoff-top flat-timing flat-ir final-targets \
                scan-sim-final-partition scan-sim-final-top xcheck top-spef-fails handoff bist-final
SIGNOFF_MAKE  = $(MAKE) --no-print-directory VIEWS_FROM=final

.PHONY: signoff signoff-build signoff-partition signoff-top

# The partition's sign-off and its strict antenna reading run beside the
# top's flow, which reads only its views, and the top's strict antenna
# reading beside the later steps, which run one after another. Every
# step runs even when one fails, and the target fails at the end if any
# did.
signoff:
	$(SIGNOFF_MAKE) partition-final partition-views
	status=0; \
	$(SIGNOFF_MAKE) -j3 -k signoff-partition signoff-build strict-antenna-partition || status=1; \
	$(SIGNOFF_MAKE) -j2 -k strict-antenna-top signoff-steps || status=1; \
	exit $$status

.PHONY: signoff-steps
signoff-steps:
	$(SIGNOFF_MAKE) -j1 -k $(SIGNOFF_STEPS)

signoff-build: partition-final partition-views top-final

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
PARTITION_REPORT = $(SIGNOFF_OUT)/raster_partition/report.json

signoff-partition: partition-final
	signoff run signoff/raster_partition.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/raster_partition

# The top's levels check reads the partition's report, which a
# sign-off run of the partition writes first
signoff-top: top-final
	@test -f $(PARTITION_REPORT) || $(MAKE) --no-print-directory signoff-partition
	signoff run signoff/rasterizer.toml -D views=$(PARTITION_VIEWS) -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rasterizer

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------
# The views are built from the final databases by flow/handoff, which
# starts no flow stage of its own.
.PHONY: handoff

handoff: handoff-views

include $(REPO_ROOT)/tests/handoff/rules.mk
include $(REPO_ROOT)/tests/formal/rules.mk
