# Chertan-DMTE build, for the part that PART names (flow/parts)

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PART ?= dmt_encoder
export PART
VARIANT ?= base
include flow/parts/$(PART).mk
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/$(PART)/$(VARIANT)
# The repaired variant eco shares synthesis and placement with base.
BASE_RESULTS := $(WORK)/results/ihp-sg13g2/$(PART)/base
REPORTS := $(WORK)/reports/ihp-sg13g2/$(PART)/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/$(PART)/$(VARIANT)
EARLY ?= $(CURDIR)/build/signoff-early/$(PART)

# The source list is the part's design file's.
RTL := $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(PART_DESIGN)"))["files"]))')
ifeq ($(strip $(RTL)),)
$(error $(PART_DESIGN) lists no sources)
endif

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PART=$(PART) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) BLOCK_RTL="$(RTL)"

VIEWS := $(CURDIR)/build/views/$(PART)
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/$(PART)
SIGNOFF_FLAGS ?= --record
SIGNOFF_CONFIG ?= signoff/$(PART).toml
DESIGN_JSON ?= $(PART_DESIGN)
PLACED_DB ?= $(BASE_RESULTS)/3_place.odb

.PHONY: synth floorplan place place-report place-image place-congestion check-floorplan early clean-place clean-flow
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
	$(MAKE) --no-print-directory place-report place-image place-congestion check-floorplan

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

# Worst setup path of each path class at the slow corner, for the
# specification's timing budgets: the placed and tree databases on the
# flow's own estimate (flow/parasitics.tcl), the routed one on its slow
# extraction. Fails if the worst path of all falls outside the classes.
.PHONY: path-classes
path-classes:
	mkdir -p $(REPORTS)
	cd $(CURDIR) && STAGE=place DATABASE=$(BASE_RESULTS)/3_place.odb OUT=$(REPORTS)/path_classes_place.txt FLOW_HOME=$(FLOW_HOME) \
	  MACROS=$(if $(filter dmt_encoder_l12,$(PART)),4,5) openroad -no_init -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(LOGS)/path_classes_place.log 2>&1 \
	  || { tail -5 $(LOGS)/path_classes_place.log; exit 1; }
	cd $(CURDIR) && STAGE=cts DATABASE=$(BASE_RESULTS)/4_cts.odb OUT=$(REPORTS)/path_classes_cts.txt FLOW_HOME=$(FLOW_HOME) \
	  MACROS=$(if $(filter dmt_encoder_l12,$(PART)),4,5) openroad -no_init -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(LOGS)/path_classes_cts.log 2>&1 \
	  || { tail -5 $(LOGS)/path_classes_cts.log; exit 1; }
	cd $(CURDIR) && STAGE=routed DATABASE=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final_slow.spef OUT=$(REPORTS)/path_classes_routed.txt FLOW_HOME=$(FLOW_HOME) \
	  MACROS=$(if $(filter dmt_encoder_l12,$(PART)),4,5) openroad -no_init -threads $(NUM_CORES) -exit scripts/path_classes.tcl > $(LOGS)/path_classes_routed.log 2>&1 \
	  || { tail -5 $(LOGS)/path_classes_routed.log; exit 1; }
	@for stage in place cts routed; do sed -n '/^Class/,/^Other/p' $(REPORTS)/path_classes_$$stage.txt | sed "s/^/$$stage: /"; done

# Worst setup and hold of the paths through registers' clear and preset
# arcs, each corner in a session of its own on its own extraction. Both
# corners are reported before the target fails. RESET_CLEAR_STAGE=place
# times the placed database on the flow's estimate instead.
RESET_CLEAR_STAGE ?= routed
.PHONY: reset-clear-timing
reset-clear-timing:
	mkdir -p $(REPORTS)
	status=0; \
	for corner in slow fast; do \
	  if [ "$(RESET_CLEAR_STAGE)" = place ]; then database=$(BASE_RESULTS)/3_place.odb; spef=; \
	  else database=$(RESULTS)/6_final.odb; spef=$(RESULTS)/6_final_$$corner.spef; fi; \
	  cd $(CURDIR) && CORNER=$$corner DATABASE=$$database SPEF=$$spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(NUM_CORES) -exit scripts/reset_clear_timing.tcl > $(REPORTS)/reset_clear_$(RESET_CLEAR_STAGE)_$$corner.txt 2>&1 || status=1; \
	  grep "^reset_clear_timing\|^Error" $(REPORTS)/reset_clear_$(RESET_CLEAR_STAGE)_$$corner.txt; \
	done; \
	exit $$status

# Cells coloured by unit on the final database, for the README.
unit-image:
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb UNIT_MAP=$(REPORTS)/unit_map.txt SPARE_PATCH=$(SPARE_PATCH) openroad -no_init -exit flow/unit_map.tcl
	cd $(CURDIR) && UNIT_MAP=$(REPORTS)/unit_map.txt IMAGE=$(RESULTS)/units.png klayout -zz -r flow/render_units.py

routed-image:
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) IMAGE_STAGE=6_final IMAGE_NAME=routed \
	  klayout -zz -r flow/render_image.py

# Hand-off views. The functional SDC is written with the part's period in
# the file, and every timing view is written from the SDC handed off. Each
# timing view is written in an OpenROAD session of its own with one corner
# loaded and timed on that corner's extraction, max RC for slow and min RC
# for fast. The abstract is checked as written.
views: $(RESULTS)/6_final.gds
	@for corner in slow fast; do \
	  test -f $(RESULTS)/6_final_$$corner.spef || { echo "views: $(RESULTS)/6_final_$$corner.spef is missing, extract both corners first"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(PART).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(PART).v
	cp $(RESULTS)/6_final_slow.spef $(VIEWS)/$(PART)_slow.spef
	cp $(RESULTS)/6_final_fast.spef $(VIEWS)/$(PART)_fast.spef
	tclsh scripts/write_part_sdc.tcl constraints/func.sdc $(PART) $(CLOCK_PERIOD) $(VIEWS)/$(PART)_func.sdc
	cp constraints/shift.sdc $(VIEWS)/$(PART)_shift.sdc
	for mode in func shift; do for corner in slow fast; do \
	  cd $(CURDIR) && MODE=$$mode CORNER=$$corner RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) BLOCK_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(NUM_CORES) -exit flow/write_views.tcl > $(LOGS)/7_views_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOGS)/7_views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	tclsh scripts/check_lef.tcl $(VIEWS)/$(PART).lef $(VIEWS)/$(PART).v
	ls -l $(VIEWS)

# Read the functional SDC handed off, with no CLOCK_PERIOD, against the
# part's period and port budgets. Then compare each Liberty view arc by arc
# with flat timing of the routed block at the same corner and extraction.
.PHONY: check-views
check-views:
	mkdir -p $(REPORTS) $(LOGS)
	status=0; \
	env -u CLOCK_PERIOD SDC=$(VIEWS)/$(PART)_func.sdc PART_PERIOD=$(CLOCK_PERIOD) DATABASE=$(RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_view_sdc.tcl 2>&1 | tee $(LOGS)/7_check_view_sdc.log; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner PART_PERIOD=$(CLOCK_PERIOD) RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) REPORTS_DIR=$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads $(NUM_CORES) -exit scripts/check_views.tcl 2>&1 | tee $(LOGS)/7_check_views_$${mode}_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; done; \
	exit $$status

$(RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory final

# Repair the routed database at its extraction, route the changed nets
# again and write the result as the flow variant eco.
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/$(PART)/eco
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PART=$(PART) WORK_HOME=$(WORK) FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) BLOCK_RTL="$(RTL)"

eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=$(RESULTS)/6_final.odb
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds
	$(MAKE) --no-print-directory VARIANT=eco extract

# Releases of the 16-line part. Each is rebuilt from its own commit in a
# tree of its own, so that its RTL and scripts stay exactly as signed off,
# and its GDS is held to the digest that its sign-off run recorded.
RELEASE_1_2 := $(shell cat eco/release_1_2.commit 2>/dev/null)
RELEASE_1_3 := $(shell cat eco/release_1_3.commit 2>/dev/null)
RELEASE_1_2_TREE := $(CURDIR)/build/release-1.2
RELEASE_1_3_TREE := $(CURDIR)/build/release-1.3
RELEASE_1_2_GDS := $(RELEASE_1_2_TREE)/build/flow/results/ihp-sg13g2/dmt_encoder/eco/6_final.gds
RELEASE_1_3_GDS := $(RELEASE_1_3_TREE)/build/flow/results/ihp-sg13g2/dmt_encoder/meco/6_final.gds

# The routers repeat exactly only at the thread count that the releases
# were built with.
RELEASE_CORES := 8

.PHONY: release-1.2 release-1.3 check-release-1.2 check-release-1.3

# Build release 1.2 to its repaired GDS.
release-1.2:
	test -n "$(RELEASE_1_2)" || { echo "release-1.2: eco/release_1_2.commit is missing"; exit 1; }
	rm -rf $(RELEASE_1_2_TREE)
	mkdir -p $(RELEASE_1_2_TREE)
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) place NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) final NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) eco NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory check-release-1.2

# Build release 1.3: release 1.2 rebuilt inside its tree, then the
# metal-only change, as that commit's own make targets do it. The tree is
# no repository, so its own git archive of release 1.2 reads this one's.
release-1.3: export GIT_DIR := $(CURDIR)/.git
release-1.3:
	test -n "$(RELEASE_1_3)" || { echo "release-1.3: eco/release_1_3.commit is missing"; exit 1; }
	rm -rf $(RELEASE_1_3_TREE)
	mkdir -p $(RELEASE_1_3_TREE)
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_1_3_TREE) base-1.2 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_1_3_TREE) check-meco-connections NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_1_3_TREE) meco-synth NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_1_3_TREE) meco NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory check-release-1.3

# Release 1.0 of the 12-line part, rebuilt from its commit as the 16-line
# releases are, since the 160 MHz grade changed the shared flow scripts.
RELEASE_L12_1_0 := $(shell cat eco/dmt_encoder_l12_release_1_0.commit 2>/dev/null)
RELEASE_L12_1_0_TREE := $(CURDIR)/build/release-l12-1.0
RELEASE_L12_1_0_GDS := $(RELEASE_L12_1_0_TREE)/build/flow/results/ihp-sg13g2/dmt_encoder_l12/eco/6_final.gds

.PHONY: release-l12-1.0 check-release-l12-1.0

release-l12-1.0:
	test -n "$(RELEASE_L12_1_0)" || { echo "release-l12-1.0: eco/dmt_encoder_l12_release_1_0.commit is missing"; exit 1; }
	rm -rf $(RELEASE_L12_1_0_TREE)
	mkdir -p $(RELEASE_L12_1_0_TREE)
	git archive $(RELEASE_L12_1_0) | tar -x -C $(RELEASE_L12_1_0_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_L12_1_0_TREE) place PART=dmt_encoder_l12 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_L12_1_0_TREE) final PART=dmt_encoder_l12 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_L12_1_0_TREE) eco PART=dmt_encoder_l12 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory check-release-l12-1.0

check-release-l12-1.0:
	scripts/gds_digest.py $(RELEASE_L12_1_0_GDS) | tee $(CURDIR)/build/release-l12-1.0.gds.sha256
	@test "$$(cut -d' ' -f1 build/release-l12-1.0.gds.sha256)" = "$$(cut -d' ' -f1 eco/dmt_encoder_l12_release_1_0.gds.sha256)" \
	  && echo "check-release-l12-1.0: GDS digest equals the 12-line part's release 1.0" \
	  || { echo "check-release-l12-1.0: FAIL GDS digest differs from eco/dmt_encoder_l12_release_1_0.gds.sha256"; exit 1; }

# Release 1.1 of the 160 MHz grade, rebuilt from its commit in a tree of
# its own, as the releases above are.
RELEASE_F160_1_1 := $(shell cat eco/dmt_encoder_f160_release_1_1.commit 2>/dev/null)
RELEASE_F160_1_1_TREE := $(CURDIR)/build/release-f160-1.1
RELEASE_F160_1_1_GDS := $(RELEASE_F160_1_1_TREE)/build/flow/results/ihp-sg13g2/dmt_encoder_f160/eco/6_final.gds

.PHONY: release-f160-1.1 check-release-f160-1.1

release-f160-1.1:
	test -n "$(RELEASE_F160_1_1)" || { echo "release-f160-1.1: eco/dmt_encoder_f160_release_1_1.commit is missing"; exit 1; }
	rm -rf $(RELEASE_F160_1_1_TREE)
	mkdir -p $(RELEASE_F160_1_1_TREE)
	git archive $(RELEASE_F160_1_1) | tar -x -C $(RELEASE_F160_1_1_TREE)
	$(MAKE) --no-print-directory -C $(RELEASE_F160_1_1_TREE) place PART=dmt_encoder_f160 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_F160_1_1_TREE) final PART=dmt_encoder_f160 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory -C $(RELEASE_F160_1_1_TREE) eco PART=dmt_encoder_f160 NUM_CORES=$(RELEASE_CORES)
	$(MAKE) --no-print-directory check-release-f160-1.1

check-release-f160-1.1:
	scripts/gds_digest.py $(RELEASE_F160_1_1_GDS) | tee $(CURDIR)/build/release-f160-1.1.gds.sha256
	@test "$$(cut -d' ' -f1 build/release-f160-1.1.gds.sha256)" = "$$(cut -d' ' -f1 eco/dmt_encoder_f160_release_1_1.gds.sha256)" \
	  && echo "check-release-f160-1.1: GDS digest equals the 160 MHz grade's release 1.1" \
	  || { echo "check-release-f160-1.1: FAIL GDS digest differs from eco/dmt_encoder_f160_release_1_1.gds.sha256"; exit 1; }

# The current release of each part (PART_RELEASE in flow/parts) is this
# commit's build: after make signoff, each part's repaired GDS must be the
# released one, byte for byte but for the stream's dates.
RELEASE_DIGEST := eco/$(PART)_release_$(PART_RELEASE).gds.sha256
.PHONY: check-release
check-release:
	mkdir -p $(CURDIR)/build
	scripts/gds_digest.py $(ECO_RESULTS)/6_final.gds | tee $(CURDIR)/build/$(PART)-release.gds.sha256
	@test "$$(cut -d' ' -f1 build/$(PART)-release.gds.sha256)" = "$$(cut -d' ' -f1 $(RELEASE_DIGEST))" \
	  && echo "check-release: GDS digest of $(PART) equals its release $(subst _,.,$(PART_RELEASE))'s" \
	  || { echo "check-release: FAIL GDS digest of $(PART) differs from $(RELEASE_DIGEST)"; exit 1; }

# A rebuilt release must be its signed-off layout, byte for byte but for
# the stream's dates.
check-release-1.2 check-release-1.3: check-release-%:
	scripts/gds_digest.py $(RELEASE_$(subst .,_,$*)_GDS) | tee $(CURDIR)/build/release-$*.gds.sha256
	@test "$$(cut -d' ' -f1 build/release-$*.gds.sha256)" = "$$(cut -d' ' -f1 eco/release_$(subst .,_,$*).gds.sha256)" \
	  && echo "check-release-$*: GDS digest equals release $*'s" \
	  || { echo "check-release-$*: FAIL GDS digest differs from eco/release_$(subst .,_,$*).gds.sha256"; exit 1; }

# The grade's pins must be release 1.3's: name, layer and rectangle of
# every shape, and the outline. eco/release_1_3_pins.txt is written from
# the abstract of the rebuilt release 1.3 (make release-1.3-pins).
PINS_TABLE := eco/release_1_3_pins.txt
PINS_LEF ?= $(VIEWS)/$(PART).lef

.PHONY: release-1.3-pins check-pins check-placed-pins

release-1.3-pins:
	mkdir -p build/pins
	DATABASE=$(RELEASE_1_3_GDS:.gds=.odb) LEF=build/pins/release_1_3.lef openroad -no_init -exit scripts/write_abstract.tcl
	{ echo "# Generated by make release-1.3-pins (scripts/lef_pins.py) from the abstract of release 1.3's layout. Do not edit."; \
	  scripts/lef_pins.py build/pins/release_1_3.lef; } > $(PINS_TABLE)

check-pins:
	scripts/check_pins.sh $(PINS_LEF) $(PINS_TABLE)

# The same comparison on the placed database, as CI runs it
check-placed-pins:
	mkdir -p $(REPORTS)
	DATABASE=$(RESULTS)/3_place.odb LEF=$(REPORTS)/3_place.lef openroad -no_init -exit scripts/write_abstract.tcl > $(LOGS)/3_9_abstract.log 2>&1 || { tail $(LOGS)/3_9_abstract.log; exit 1; }
	scripts/check_pins.sh $(REPORTS)/3_place.lef $(PINS_TABLE)

# Sign off every part from an empty build folder: for each, the flow to the
# repaired routed database, the views, sign-off and the project's own
# checks, and for the 16-line parts the pin comparison with release 1.3.
# The parts are built side by side at PART_CORES threads each, the count at
# which their releases repeat.
PARTS := dmt_encoder dmt_encoder_l12 dmt_encoder_f160
PART_CORES := 4
.PHONY: signoff-parts $(addprefix signoff-,$(PARTS)) signoff-part

signoff:
	rm -rf $(WORK) $(CURDIR)/build/views $(CURDIR)/build/signoff
	$(MAKE) --no-print-directory -k -j 3 signoff-parts

signoff-parts: $(addprefix signoff-,$(PARTS))

$(addprefix signoff-,$(PARTS)): signoff-%:
	mkdir -p $(CURDIR)/build
	$(MAKE) --no-print-directory -j 1 signoff-part PART=$* NUM_CORES=$(PART_CORES) > $(CURDIR)/build/signoff-$*.log 2>&1 \
	  && echo "signoff: $* signed off, SIGNOFF PASS and every project check passed (build/signoff-$*.log)" \
	  || { grep "^signoff-verdict:\|^signoff-part:" $(CURDIR)/build/signoff-$*.log || tail -40 $(CURDIR)/build/signoff-$*.log; \
	       echo "signoff: $* NOT signed off (build/signoff-$*.log)"; exit 1; }

# A part passes only when every step below passes, and the steps that
# failed are listed at the end.
signoff-part:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	failed=""; \
	$(MAKE) --no-print-directory VARIANT=eco signoff-checks || failed="$$failed signoff-checks"; \
	if [ "$(PART)" != dmt_encoder_l12 ]; then $(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; fi; \
	if [ -n "$$failed" ]; then echo "signoff-part: $(PART) open items:$$failed"; exit 1; fi; \
	echo "signoff-part: $(PART) every step passed"

# Every step runs, and the steps that failed are listed at the end. The
# sign-off command exits 0 for SIGNOFF OPEN too, so its verdict is read from
# its report. The run's main figures are written to runs/signoff.csv, to be
# committed with the run's record.
signoff-checks:
	$(MAKE) --no-print-directory views
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff-exit"; \
	scripts/signoff_verdict.py $(SIGNOFF_OUT)/report.json || failed="$$failed signoff-verdict"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	PLACED_ODB=$(PLACED_DB) FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	MODEL_KAT_BUILD=$(CURDIR)/build/model/$(PART) scripts/run_model_kat.sh || failed="$$failed model-kat"; \
	scripts/scan_flush.sh $(RESULTS)/6_final.odb build/verif/scan_flush/$(PART) || failed="$$failed scan-flush"; \
	scripts/xcheck.sh $(RESULTS)/6_final.v build/xcheck/$(PART) || failed="$$failed xcheck"; \
	DESIGN=$(RESULTS)/6_final.odb openroad -no_init -exit scripts/gating_share.tcl || failed="$$failed gating-share"; \
	$(MAKE) --no-print-directory check-ties || failed="$$failed check-ties"; \
	DESIGN_JSON=$(DESIGN_JSON) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) scripts/power_loads.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef build/verif/power_loads/$(PART) || failed="$$failed power-loads"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	$(MAKE) --no-print-directory check-chip-feed || failed="$$failed check-chip-feed"; \
	DB=$(RESULTS)/6_final.odb openroad -no_init -exit scripts/cell_breakdown.tcl > $(REPORTS)/cell_breakdown.txt 2>&1 || failed="$$failed cell-breakdown"; \
	grep "^cell_breakdown:\|^CELL BREAKDOWN" $(REPORTS)/cell_breakdown.txt; \
	$(MAKE) --no-print-directory unit-image || failed="$$failed unit-image"; \
	$(MAKE) --no-print-directory path-classes || failed="$$failed path-classes"; \
	$(MAKE) --no-print-directory reset-clear-timing || failed="$$failed reset-clear-timing"; \
	scripts/gds_digest.py $(RESULTS)/6_final.gds | tee $(REPORTS)/gds_digest.txt; test $${PIPESTATUS[0]} -eq 0 || failed="$$failed gds-digest"; \
	if [ -n "$$failed" ]; then echo "signoff-part: $(PART) failed:$$failed"; exit 1; fi; \
	echo "signoff-part: $(PART) SIGNOFF PASS and every project check passed"

# Hold every tie net of the final database to the flow's bounds, since
# lock-up latches join tie nets after the tree.
.PHONY: check-ties
check-ties:
	DB=$(RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_ties.tcl

# Write the IR check's feed points, where the chip's TopMetal2 grid crosses
# the TopMetal1 straps of the final database.
chip-feed:
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb OUT=signoff/$(PART).feed.toml \
	  openroad -no_init -exit scripts/chip_feed.tcl

# Hold the committed feed points to the straps of the final database.
check-chip-feed:
	mkdir -p $(REPORTS)
	cd $(CURDIR) && DATABASE=$(RESULTS)/6_final.odb OUT=$(REPORTS)/chip_feed.toml \
	  openroad -no_init -exit scripts/chip_feed.tcl
	@cmp signoff/$(PART).feed.toml $(REPORTS)/chip_feed.toml \
	  && echo "check-chip-feed: signoff/$(PART).feed.toml matches the straps" \
	  || { echo "check-chip-feed: FAIL signoff/$(PART).feed.toml differs, run make chip-feed PART=$(PART)"; exit 1; }

place-report:
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) BLOCK_FLOW=$(CURDIR)/flow BLOCK_ROOT=$(CURDIR) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/report_place.tcl 2>&1 | tee $(LOGS)/3_6_place_report.log

# Global routing usage of the placed database, as a picture
place-congestion:
	mkdir -p $(REPORTS)
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) BLOCK_FLOW=$(CURDIR)/flow NUM_CORES=$(NUM_CORES) \
	  openroad -gui -no_init flow/congestion.tcl > $(LOGS)/3_8_place_congestion.log 2>&1 || { tail -20 $(LOGS)/3_8_place_congestion.log; exit 1; }
	grep -A8 "Final congestion report" $(LOGS)/3_8_place_congestion.log
	python3 flow/congestion_map.py $(REPORTS)/place_congestion.csv $(RESULTS)/congestion.png

place-image:
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/save_image.tcl > $(LOGS)/3_7_place_image.log 2>&1
	cd $(CURDIR) && RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/render_image.py

check-floorplan:
	cd $(CURDIR) && PLACED_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# Constraints and taps on the placed database, as CI runs them.
early:
	signoff run signoff/$(PART).toml --early $(RESULTS)/3_place.odb --out $(EARLY)

clean-place:
	$(ORFS) clean_place

clean-flow:
	rm -rf $(WORK)

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	scripts/ci.sh

# Four-state reset check of the part's synthesized netlist, as CI runs it
.PHONY: xcheck-synth
xcheck-synth:
	scripts/xcheck.sh $(BASE_RESULTS)/1_2_yosys.v build/xcheck/$(PART)-synth

# Proof that the main_valid mutant without its reset is equivalent from
# reset in functional mode, and its failure on main_valid stuck at 1
.PHONY: prove-main-valid
prove-main-valid:
	mkdir -p build/main_valid_reset build/main_valid_stuck
	yosys -c scripts/prove_main_valid_reset.tcl > build/main_valid_reset/proof.log 2>&1 || { tail -30 build/main_valid_reset/proof.log; exit 1; }
	grep "^prove_main_valid_reset:" build/main_valid_reset/proof.log
	if MUTANT=stuck_high BUILD_DIR=build/main_valid_stuck yosys -c scripts/prove_main_valid_reset.tcl > build/main_valid_stuck/proof.log 2>&1; then \
	  echo "prove-main-valid: FAIL the proof passed main_valid stuck at 1"; exit 1; \
	else \
	  grep "^prove_main_valid_reset:" build/main_valid_stuck/proof.log | tail -1; echo "prove-main-valid: main_valid stuck at 1 fails the proof, as it must"; \
	fi
