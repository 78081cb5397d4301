# dmt_encoder build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
VARIANT ?= base
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/dmt_encoder/$(VARIANT)
# The repaired variant eco shares synthesis and placement with base.
BASE_RESULTS := $(WORK)/results/ihp-sg13g2/dmt_encoder/base
REPORTS := $(WORK)/reports/ihp-sg13g2/dmt_encoder/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/dmt_encoder/$(VARIANT)
EARLY ?= $(CURDIR)/build/signoff-early

# The source list is design.json's, else every file in rtl/.
RTL := $(or $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard $(CURDIR)/rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) BLOCK_RTL="$(RTL)"

VIEWS := $(CURDIR)/build/views
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/dmt_encoder
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIG ?= signoff/dmt_encoder.toml
DESIGN_JSON ?= design.json
PLACED_DB ?= $(BASE_RESULTS)/3_place.odb

.PHONY: synth floorplan place place-report place-image check-floorplan early clean-place clean-flow
.PHONY: cts grt route final extract clock-report unit-image routed-image views eco signoff signoff-checks
.PHONY: chip-feed check-chip-feed

# Renew the flow's constraints when the mode files change, since the flow
# tracks only its own SDC.
flow/flow.sdc: constraints/func.sdc flow/strict_names.tcl
	touch $@

synth: flow/flow.sdc
	$(ORFS) synth

floorplan: flow/flow.sdc
	$(ORFS) floorplan

place: flow/flow.sdc
	$(ORFS) place
	$(MAKE) --no-print-directory place-report place-image check-floorplan

cts: flow/flow.sdc
	$(ORFS) cts

grt: flow/flow.sdc
	$(ORFS) grt

route: flow/flow.sdc
	$(ORFS) route

final: flow/flow.sdc
	$(ORFS) finish
	$(MAKE) --no-print-directory extract
	$(MAKE) --no-print-directory routed-image

# Extract the final database at both corners as sign-off does, and time
# each corner in a session of its own.
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

extract:
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb SPEF_STEM=$(RESULTS)/6_final RCX_RULES=$(RCX_RULES) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit flow/extract.tcl > $(LOGS)/6_5_extract.log 2>&1
	cd $(CURDIR) && for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(RESULTS)/6_final.odb SPEF_STEM=$(RESULTS)/6_final SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit flow/corner_timing.tcl > $(REPORTS)/6_timing_$$corner.rpt 2>&1 || exit 1; \
	  grep -A3 "worst slack" $(REPORTS)/6_timing_$$corner.rpt; \
	done

# Insertion and skew at the port registers and macros, each corner on its
# own extraction. Both corners are reported before the target fails.
clock-report:
	cd $(CURDIR) && for corner in slow fast; do \
	  CORNER=$$corner DB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final_$$corner.spef \
	  openroad -no_init -exit scripts/clock_report.tcl; \
	done 2>&1 | tee $(REPORTS)/clock_report.txt
	test $$(grep -c "^clock_report: port registers within the allowance" $(REPORTS)/clock_report.txt) -eq 2

# Cells coloured by unit on the final database, for the README.
unit-image:
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb UNIT_MAP=$(REPORTS)/unit_map.txt SPARE_PATCH=$(SPARE_PATCH) openroad -no_init -exit flow/unit_map.tcl
	cd $(CURDIR) && UNIT_MAP=$(REPORTS)/unit_map.txt IMAGE=$(RESULTS)/units.png klayout -zz -r flow/render_units.py

routed-image:
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) IMAGE_STAGE=6_final IMAGE_NAME=routed \
	  klayout -zz -r flow/render_image.py

# Hand-off views. Each timing view is written in an OpenROAD session of
# its own with one corner loaded and timed on that corner's extraction, max
# RC for slow and min RC for fast. The abstract is checked as written.
views: $(RESULTS)/6_final.gds
	@for corner in slow fast; do \
	  test -f $(RESULTS)/6_final_$$corner.spef || { echo "views: $(RESULTS)/6_final_$$corner.spef is missing, extract both corners first"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/dmt_encoder.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/dmt_encoder.v
	cp $(RESULTS)/6_final_slow.spef $(VIEWS)/dmt_encoder_slow.spef
	cp $(RESULTS)/6_final_fast.spef $(VIEWS)/dmt_encoder_fast.spef
	cp constraints/func.sdc $(VIEWS)/dmt_encoder_func.sdc
	cp constraints/shift.sdc $(VIEWS)/dmt_encoder_shift.sdc
	for corner in slow fast; do \
	  cd $(CURDIR) && CORNER=$$corner RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) BLOCK_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/write_views.tcl > $(LOGS)/7_views_$$corner.log 2>&1 || { tail -20 $(LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	tclsh scripts/check_lef.tcl $(VIEWS)/dmt_encoder.lef $(VIEWS)/dmt_encoder.v
	ls -l $(VIEWS)

# Compare each Liberty view arc by arc with flat timing of the routed block
# at the same corner and extraction.
.PHONY: check-views
check-views:
	mkdir -p $(REPORTS) $(LOGS)
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) REPORTS_DIR=$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(NUM_CORES) -exit scripts/check_views.tcl 2>&1 | tee $(LOGS)/7_check_views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

$(RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory final

# Repair the routed database at its extraction, route the changed nets
# again and write the result as the flow variant eco.
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/dmt_encoder/eco
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) BLOCK_RTL="$(RTL)"

eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(RESULTS)/6_final.odb
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory VARIANT=eco extract

# Release 1.3 is a metal-only change on release 1.2's routed database. The
# base is rebuilt from release 1.2's own commit, so that its RTL and scripts
# stay exactly as signed off, and its GDS digest is held to the one that
# release 1.2's run recorded.
RELEASE_1_2 := $(shell cat eco/release_1_2.commit 2>/dev/null)
BASE_TREE := $(CURDIR)/build/release-1.2
BASE_FINAL := $(BASE_TREE)/build/flow/results/ihp-sg13g2/dmt_encoder/eco
MECO_SOURCE := $(CURDIR)/build/meco/source
MECO_RESULTS := $(WORK)/results/ihp-sg13g2/dmt_encoder/meco
MECO_REPORTS := $(WORK)/reports/ihp-sg13g2/dmt_encoder/meco
MECO_LOGS := $(WORK)/logs/ihp-sg13g2/dmt_encoder/meco
MECO_SYNTH := $(WORK)/results/ihp-sg13g2/dmt_encoder/meco_synth

.PHONY: base-1.2 check-base-1.2 check-meco-connections meco-source meco-synth meco patch-paths

# Build release 1.2 to its repaired GDS from its commit, in a tree of its own.
base-1.2:
	test -n "$(RELEASE_1_2)" || { echo "base-1.2: eco/release_1_2.commit is missing"; exit 1; }
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git archive $(RELEASE_1_2) | tar -x -C $(BASE_TREE)
	$(MAKE) --no-print-directory -C $(BASE_TREE) place NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory -C $(BASE_TREE) final NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory -C $(BASE_TREE) eco NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory check-base-1.2

# The rebuilt base must be release 1.2's layout, byte for byte but for the
# stream's dates.
check-base-1.2:
	scripts/gds_digest.py $(BASE_FINAL)/6_final.gds | tee $(CURDIR)/build/release-1.2.gds.sha256
	@test "$$(cut -d' ' -f1 build/release-1.2.gds.sha256)" = "$$(cut -d' ' -f1 eco/release_1_2.gds.sha256)" \
	  && echo "check-base-1.2: GDS digest equals release 1.2's" \
	  || { echo "check-base-1.2: FAIL GDS digest differs from eco/release_1_2.gds.sha256"; exit 1; }

# The committed patch must name the cells and nets of the rebuilt base.
check-meco-connections:
	python3 eco/write_connections.py $(BASE_FINAL)/6_final.v $(BASE_FINAL)/6_final.def > $(CURDIR)/build/meco_connections.tcl
	@cmp eco/meco_connections.tcl build/meco_connections.tcl \
	  && echo "check-meco-connections: eco/meco_connections.tcl matches release 1.2's netlist" \
	  || { echo "check-meco-connections: FAIL eco/meco_connections.tcl differs, see build/meco_connections.tcl"; exit 1; }

# Apply the change to a copy of the RTL, model, bench and design description.
meco-source:
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)
	cp -r rtl model tb tests design.json $(MECO_SOURCE)
	patch -d $(MECO_SOURCE) -p1 --no-backup-if-mismatch < eco/release_1_3.patch
	python3 scripts/relocate_design.py $(MECO_SOURCE)/design.json build/meco/source > build/meco/design.json

# Synthesize the changed RTL, for sign-off's equivalence proof of the patch.
MECO_RTL = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("build/meco/design.json"))["files"]))')

meco-synth: meco-source
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=meco_synth \
	  NUM_CORES=$(NUM_CORES) BLOCK_RTL="$(MECO_RTL)" synth

# Connect the spares as eco/meco_connections.tcl lists, route the changed
# nets and write the result as the flow variant meco.
ORFS_MECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=meco \
	NUM_CORES=$(NUM_CORES) BLOCK_RTL="$(RTL)"

meco:
	mkdir -p $(MECO_RESULTS) $(MECO_REPORTS) $(MECO_LOGS)
	cp $(BASE_FINAL)/6_1_fill.sdc $(MECO_RESULTS)/6_1_fill.sdc
	$(ORFS_MECO) run RUN_SCRIPT=$(CURDIR)/flow/meco.tcl RUN_LOG_NAME_STEM=5_5_meco \
	  MECO_INPUT=$(BASE_FINAL)/6_final.odb MECO_PATCH=$(CURDIR)/eco/meco_connections.tcl
	test -f $(MECO_RESULTS)/6_1_fill.odb
	$(ORFS_MECO) do-6_report do-gds
	$(MAKE) --no-print-directory VARIANT=meco extract

# Worst setup and hold paths through the patch, at slow and fast.
patch-paths:
	cd $(CURDIR) && for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(MECO_RESULTS)/6_final.odb SPEF_STEM=$(MECO_RESULTS)/6_final SDC=constraints/func.sdc \
	    PATCH=eco/meco_connections.tcl FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit scripts/patch_paths.tcl > $(MECO_REPORTS)/patch_paths_$$corner.rpt 2>&1 || exit 1; \
	  grep "^patch_paths" $(MECO_REPORTS)/patch_paths_$$corner.rpt; \
	done

# Rebuild release 1.2 from its commit, make the metal-only change of
# release 1.3 on it, write the views, then run sign-off and the project's
# own checks on the changed layout.
signoff:
	rm -rf $(WORK) $(VIEWS) $(CURDIR)/build/meco $(BASE_TREE)
	$(MAKE) --no-print-directory base-1.2
	$(MAKE) --no-print-directory check-meco-connections
	$(MAKE) --no-print-directory meco-synth
	$(MAKE) --no-print-directory meco
	$(MAKE) --no-print-directory VARIANT=meco SIGNOFF_CONFIG=signoff/dmt_encoder_meco.toml \
	  SIGNOFF_OUT=$(CURDIR)/build/signoff/dmt_encoder-meco DESIGN_JSON=build/meco/design.json \
	  PLACED_DB=$(BASE_TREE)/build/flow/results/ihp-sg13g2/dmt_encoder/base/3_place.odb SPARE_PATCH=$(CURDIR)/eco/meco_connections.tcl signoff-checks

# Every step runs, and any failure fails the target at the end. The run's
# main figures are written to runs/signoff.csv, to be committed with the
# run's record.
signoff-checks:
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	PLACED_ODB=$(PLACED_DB) FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	scripts/run_model_kat.sh || status=1; \
	scripts/scan_flush.sh $(RESULTS)/6_final.odb || status=1; \
	scripts/xcheck.sh $(RESULTS)/6_final.v || status=1; \
	DESIGN=$(RESULTS)/6_final.odb openroad -no_init -exit scripts/gating_share.tcl || status=1; \
	$(MAKE) --no-print-directory check-ties || status=1; \
	DESIGN_JSON=$(DESIGN_JSON) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) scripts/power_loads.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-chip-feed || status=1; \
	DB=$(RESULTS)/6_final.odb openroad -no_init -exit scripts/cell_breakdown.tcl > $(REPORTS)/cell_breakdown.txt 2>&1 || status=1; \
	grep "^cell_breakdown:\|^CELL BREAKDOWN" $(REPORTS)/cell_breakdown.txt; \
	$(MAKE) --no-print-directory unit-image || status=1; \
	scripts/gds_digest.py $(RESULTS)/6_final.gds | tee $(REPORTS)/gds_digest.txt; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Hold every tie net of the final database to the flow's bounds, since
# lock-up latches join tie nets after the tree.
.PHONY: check-ties
check-ties:
	DB=$(RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_ties.tcl

# Write the IR check's feed points, where the chip's TopMetal2 grid crosses
# the TopMetal1 straps of the final database.
chip-feed:
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb OUT=signoff/dmt_encoder.feed.toml \
	  openroad -no_init -exit scripts/chip_feed.tcl

# Hold the committed feed points to the straps of the final database.
check-chip-feed:
	mkdir -p $(REPORTS)
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb OUT=$(REPORTS)/chip_feed.toml \
	  openroad -no_init -exit scripts/chip_feed.tcl
	@cmp signoff/dmt_encoder.feed.toml $(REPORTS)/chip_feed.toml \
	  && echo "check-chip-feed: signoff/dmt_encoder.feed.toml matches the straps" \
	  || { echo "check-chip-feed: FAIL signoff/dmt_encoder.feed.toml differs, run make chip-feed"; exit 1; }

place-report:
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) BLOCK_FLOW=$(CURDIR)/flow BLOCK_ROOT=$(CURDIR) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/report_place.tcl 2>&1 | tee $(LOGS)/3_6_place_report.log

place-image:
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/save_image.tcl > $(LOGS)/3_7_place_image.log 2>&1
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/render_image.py

check-floorplan:
	cd $(CURDIR) && PLACED_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# Constraints and taps on the placed database, as CI runs them.
early:
	signoff run signoff/dmt_encoder.toml --early $(RESULTS)/3_place.odb --out $(EARLY)

clean-place:
	$(ORFS) clean_place

clean-flow:
	rm -rf $(WORK)

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh
