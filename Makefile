# ============================================================================
# Makefile : implementation flow of the detection engine
# ============================================================================

THREADS   ?= 8
RTL_DIR   ?= rtl
FLOW      ?= build/flow

OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS     := TMPDIR=/tmp yosys

RTL_FILES := $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.vh) flow/cells/dde_clock_gate.v
LIB_TCL   := flow/lib/kit.tcl flow/lib/setup.tcl

LANE_VIEWS = $(FLOW)/lane/dde_lane.lef \
             $(FLOW)/lane/dde_lane_slow.lib $(FLOW)/lane/dde_lane_fast.lib

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-paths lane-picture check check-floorplan-selftest cases \
        lane-cts lane-grt lane-route lane-eco lane-final top-cts top-grt top-route top-eco top-final \
        lane-abstract top-synth top-floorplan top-gpl top-place top-paths top-picture \
        check-floorplan signoff bumps paths-excerpts signoff-excerpts FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A key holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
# The level's settings $(1) count only by the sections named in $(2), $(3)
# names the stage's outputs, and files in $(4) are hashed without being
# prerequisites.
#
# Key recipes run under make -n too, so that a dry run lists only the
# stages whose inputs changed. A stage behind one of those is decided when
# that one has run, so a dry run does not list it.
#
# Where a key is new and its outputs already stand, no older than any input
# that the build made, the key takes their date and they are kept, so that
# keys added to a finished build rerun nothing. Tracked files are left out
# of that comparison, because a checkout sets their dates.
TRACKED := $(shell git ls-files 2>/dev/null)

define key
	+@mkdir -p $(@D)
	+@{ sha256sum $(filter-out FORCE $(1),$^) $(4); \
	   $(foreach section,$(2),awk -v want='$(section)' -f flow/lib/section.awk $(1);) } > $@.new
	+@bash flow/lib/key.sh $@ '$(3)' '$(filter-out FORCE $(TRACKED),$^ $(4))'
endef

# Runs one tool with the level's environment and keeps its log.
define run
	@mkdir -p $(@D)/logs
	@echo "$(1): $(2)"
	@LEVEL=$(1) OUT_DIR=$(@D) RTL_DIR=$(RTL_DIR) $(3) > $(@D)/logs/$(2).log 2>&1 || \
	    { tail -30 $(@D)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define level_stages
$(FLOW)/$(1)/1_synth.key: $(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl \
        flow/lib/section.awk flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Synthesis,$(FLOW)/$(1)/1_synth.v)

$(FLOW)/$(1)/1_synth.v: $(FLOW)/$(1)/1_synth.key
	$$(call run,$(1),1_synth,$(YOSYS) -c flow/lib/synth.tcl)

$(FLOW)/$(1)/2_floorplan.key: $(FLOW)/$(1)/1_synth.v $(LIB_TCL) flow/lib/floorplan.tcl \
        flow/lib/scan.tcl flow/$(1)/floorplan.tcl flow/$(1)/power.tcl \
        constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Floorplan,$(FLOW)/$(1)/2_floorplan.odb)

$(FLOW)/$(1)/2_floorplan.odb: $(FLOW)/$(1)/2_floorplan.key
	$$(call run,$(1),2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(FLOW)/$(1)/3_1_gpl.key: $(FLOW)/$(1)/2_floorplan.odb $(LIB_TCL) flow/lib/global_place.tcl \
        flow/lib/scan.tcl constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Scan Placement,$(FLOW)/$(1)/3_1_gpl.odb)

$(FLOW)/$(1)/3_1_gpl.odb: $(FLOW)/$(1)/3_1_gpl.key
	$$(call run,$(1),3_1_gpl,$(OPENROAD) flow/lib/global_place.tcl)

$(FLOW)/$(1)/3_place.key: $(FLOW)/$(1)/3_1_gpl.odb $(LIB_TCL) flow/lib/place.tcl flow/lib/spares.tcl \
        flow/lib/scan.tcl constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Placement Spares,$(FLOW)/$(1)/3_place.odb)

$(FLOW)/$(1)/3_place.odb: $(FLOW)/$(1)/3_place.key
	$$(call run,$(1),3_place,$(OPENROAD) flow/lib/place.tcl)

$(FLOW)/$(1)/paths.key: $(FLOW)/$(1)/3_place.odb $(LIB_TCL) flow/lib/paths.tcl \
        constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Synthesis Blocks,$(FLOW)/$(1)/3_place_units.txt)

$(FLOW)/$(1)/3_place_units.txt: $(FLOW)/$(1)/paths.key
	$$(call run,$(1),paths,$(OPENROAD) flow/lib/paths.tcl)

$(FLOW)/$(1)/picture.key: $(FLOW)/$(1)/3_place.odb flow/lib/picture.tcl flow/lib/picture.py flow/lib/kit.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,,$(FLOW)/$(1)/$(1)_place.png)

$(FLOW)/$(1)/$(1)_place.png: $(FLOW)/$(1)/picture.key
	$$(call run,$(1),picture,PICTURE_DB=3_place.odb PICTURE=$(1)_place $(OPENROAD) flow/lib/picture.tcl)
	klayout -zz -r flow/lib/picture.py -rd boxes=$$(@D)/$(1)_place.boxes -rd picture=$$@ \
	    -rd width=1600 -rd height=$(3) > $$(@D)/logs/picture_klayout.log

$(FLOW)/$(1)/4_cts.key: $(FLOW)/$(1)/3_place.odb $(LIB_TCL) flow/lib/cts.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
        flow/$(1)/clock.tcl \
        constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Scan Clock,$(FLOW)/$(1)/4_cts.odb)

$(FLOW)/$(1)/4_cts.odb: $(FLOW)/$(1)/4_cts.key
	$$(call run,$(1),4_cts,$(OPENROAD) flow/lib/cts.tcl)

$(FLOW)/$(1)/5_1_grt.key: $(FLOW)/$(1)/4_cts.odb $(LIB_TCL) flow/lib/global_route.tcl \
        constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Floorplan Clock Route,$(FLOW)/$(1)/5_1_grt.odb)

$(FLOW)/$(1)/5_1_grt.odb: $(FLOW)/$(1)/5_1_grt.key
	$$(call run,$(1),5_1_grt,$(OPENROAD) flow/lib/global_route.tcl)

$(FLOW)/$(1)/5_route.key: $(FLOW)/$(1)/5_1_grt.odb $(LIB_TCL) flow/lib/route.tcl \
        $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Route,$(FLOW)/$(1)/5_route.odb)

$(FLOW)/$(1)/5_route.odb: $(FLOW)/$(1)/5_route.key
	$$(call run,$(1),5_route,$(OPENROAD) flow/lib/route.tcl)

$(FLOW)/$(1)/5_3_eco.key: $(FLOW)/$(1)/5_route.odb $(LIB_TCL) flow/lib/eco.tcl \
        constraints/$(1)_func.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Clock Route,$(FLOW)/$(1)/5_3_eco.odb)

$(FLOW)/$(1)/5_3_eco.odb: $(FLOW)/$(1)/5_3_eco.key
	$$(call run,$(1),5_3_eco_choose,ECO_STEP=choose $(OPENROAD) flow/lib/eco.tcl)
	$$(call run,$(1),5_3_eco_apply,ECO_STEP=apply $(OPENROAD) flow/lib/eco.tcl)

$(FLOW)/$(1)/6_final.key: $(FLOW)/$(1)/5_3_eco.odb $(LIB_TCL) flow/lib/final.tcl \
        constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(2) flow/$(1)/setup.tcl FORCE
	$$(call key,flow/$(1)/setup.tcl,Blocks Route,$(FLOW)/$(1)/6_final.odb)

$(FLOW)/$(1)/6_final.odb: $(FLOW)/$(1)/6_final.key
	$$(call run,$(1),6_final,$(OPENROAD) flow/lib/final.tcl)

# The final stage writes the netlists, parasitics and DEF beside its database.
$(FLOW)/$(1)/6_final.v $(FLOW)/$(1)/6_final_pg.v $(FLOW)/$(1)/6_final.spef $(FLOW)/$(1)/6_final.def: \
        $(FLOW)/$(1)/6_final.odb ;

$(FLOW)/$(1)/6_gds.key: $(FLOW)/$(1)/6_final.def flow/lib/gds.sh $(4) FORCE
	$$(call key,,,$(FLOW)/$(1)/6_final.gds)

$(FLOW)/$(1)/6_final.gds: $(FLOW)/$(1)/6_gds.key
	$$(call run,$(1),6_gds,bash flow/lib/gds.sh)

$(1)-cts:       $(FLOW)/$(1)/4_cts.odb
$(1)-grt:       $(FLOW)/$(1)/5_1_grt.odb
$(1)-route:     $(FLOW)/$(1)/5_route.odb
$(1)-eco:       $(FLOW)/$(1)/5_3_eco.odb
$(1)-final:     $(FLOW)/$(1)/6_final.gds
$(FLOW)/$(1)/picture_final.key: $(FLOW)/$(1)/6_final.odb flow/lib/picture.tcl flow/lib/picture.py \
        flow/lib/kit.tcl FORCE
	$$(call key,,,$(FLOW)/$(1)/$(1)_final.png)

$(FLOW)/$(1)/$(1)_final.png: $(FLOW)/$(1)/picture_final.key
	$$(call run,$(1),picture_final,PICTURE_DB=6_final.odb PICTURE=$(1)_final $(OPENROAD) flow/lib/picture.tcl)
	klayout -zz -r flow/lib/picture.py -rd boxes=$$(@D)/$(1)_final.boxes -rd picture=$$@ \
	    -rd width=1600 -rd height=$(3) > $$(@D)/logs/picture_final_klayout.log

$(1)-final-picture: $(FLOW)/$(1)/$(1)_final.png

$(1)-synth:     $(FLOW)/$(1)/1_synth.v
$(1)-floorplan: $(FLOW)/$(1)/2_floorplan.odb
$(1)-place:     $(FLOW)/$(1)/3_place.odb
$(1)-paths:     $(FLOW)/$(1)/3_place_units.txt
$(1)-picture:   $(FLOW)/$(1)/$(1)_place.png
endef

$(eval $(call level_stages,lane,,830,))
$(eval $(call level_stages,top,$(LANE_VIEWS),1000,$(FLOW)/lane/6_final.gds $(FLOW)/lane/dde_lane.lef))

# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------

# Each timing view is written in a session with its corner alone, because a
# session with several corners gives every view the slow clock-to-output.
$(FLOW)/lane/abstract.key: $(FLOW)/lane/6_final.odb $(LIB_TCL) flow/lib/abstract.tcl \
        constraints/lane_func.sdc FORCE
	$(call key,flow/lane/setup.tcl,Blocks Abstract,$(foreach corner,slow typical fast,$(FLOW)/lane/dde_lane_$(corner).lib))

$(FLOW)/lane/dde_lane_%.lib: $(FLOW)/lane/abstract.key
	$(call run,lane,abstract_$*,CORNERS=$* $(OPENROAD) flow/lib/abstract.tcl)

$(FLOW)/lane/dde_lane.lef: $(FLOW)/lane/dde_lane_slow.lib

lane-abstract: $(LANE_VIEWS) $(FLOW)/lane/dde_lane_typical.lib

# ----------------------------------------------------------------------------
# Placement with checks
# ----------------------------------------------------------------------------

# Continuous integration runs the lane through global placement and holds it
# to the floorplan and scan plan.
lane-gpl top-gpl: %-gpl: $(FLOW)/%/3_1_gpl.odb
	for mode in func shift; do \
	    LEVEL=$* OUT_DIR=$(FLOW)/$* CHECK_MODE=$$mode $(OPENROAD) scripts/check_floorplan.tcl \
	        > $(FLOW)/$*/logs/check_floorplan_$$mode.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)' $(FLOW)/$*/logs/check_floorplan_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: lane-gpl top-gpl

# The floorplan check must fail on a lane whose reference SRAM is turned R90
# and whose scan-enable tree lost a leaf buffer.
check-floorplan-selftest: $(FLOW)/lane/3_1_gpl.odb
	@mkdir -p $(FLOW)/selftest
	GOOD_DB=$(FLOW)/lane/3_1_gpl.odb BAD_DB=$(FLOW)/selftest/bad_r90.odb \
	    $(OPENROAD) scripts/bad_floorplan.tcl > $(FLOW)/selftest/bad_floorplan.log 2>&1
	@if LEVEL=lane OUT_DIR=$(FLOW)/selftest CHECK_DB=$(FLOW)/selftest/bad_r90.odb CHECK_MODE=func \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/selftest/check.log 2>&1; then \
	    echo "floorplan check passed a turned SRAM"; exit 1; \
	fi
	@grep -E '^FAIL' $(FLOW)/selftest/check.log
	@grep -Eq '^FAIL +macros' $(FLOW)/selftest/check.log
	@grep -Eq '^FAIL +scan_enable' $(FLOW)/selftest/check.log

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

check:
	bash scripts/check.sh

# The top's bump sites for drop analysis follow its power grid, and the
# file is committed so that sign-off reads it from a clean checkout.
bumps: $(FLOW)/top/2_floorplan.odb scripts/bump_sources.tcl
	BUMP_DB=$< BUMP_TOML=signoff/top_bumps.toml LEVEL=top OUT_DIR=$(FLOW)/top \
	    $(OPENROAD) scripts/bump_sources.tcl > $(FLOW)/top/logs/bumps.log 2>&1

# Both levels to GDS, the sign-off runs and the project's own checks.
signoff:
	bash scripts/signoff.sh

# Worst setup and hold paths of each level's sign-off run into runs/. Each
# run is named, as in LANE_RUN="L9 (release 1.0, commit 6b40942)".
SIGNOFF_RUNS ?= build/signoff
export LANE_RUN TOP_RUN LANE_ECO_RUN TOP_ECO_RUN

paths-excerpts:
	@for run in "$$LANE_RUN" "$$TOP_RUN" "$$LANE_ECO_RUN" "$$TOP_ECO_RUN" "$$LANE_MECO_RUN" "$$TOP_MECO_RUN"; do \
	    [ -n "$$run" ] || { echo "paths-excerpts: name LANE_RUN, TOP_RUN, LANE_ECO_RUN, TOP_ECO_RUN, LANE_MECO_RUN and TOP_MECO_RUN"; exit 1; }; \
	done
	python3 scripts/paths_excerpt.py --run "$$LANE_RUN" $(SIGNOFF_RUNS)/lane runs/lane_paths.txt
	python3 scripts/paths_excerpt.py --run "$$TOP_RUN" $(SIGNOFF_RUNS)/top runs/top_paths.txt
	python3 scripts/paths_excerpt.py --run "$$LANE_ECO_RUN" $(SIGNOFF_RUNS)/lane_eco runs/lane_eco_paths.txt
	python3 scripts/paths_excerpt.py --run "$$TOP_ECO_RUN" $(SIGNOFF_RUNS)/top_eco runs/top_eco_paths.txt
	python3 scripts/paths_excerpt.py --run "$$LANE_MECO_RUN" $(SIGNOFF_RUNS)/lane_meco runs/lane_meco_paths.txt
	python3 scripts/paths_excerpt.py --run "$$TOP_MECO_RUN" $(SIGNOFF_RUNS)/top_meco runs/top_meco_paths.txt

# Check lines of each level's sign-off run in make signoff into runs/, named
# as the path excerpts are. STEPS is the folder of make signoff's logs.
STEPS ?= build/signoff_steps
export LANE_MECO_RUN TOP_MECO_RUN
excerpt_command = signoff run signoff/$(1).toml in $(if $(filter 1,$(RELEASE)),RELEASE=1 ,)make signoff
signoff-excerpts:
	@for run in "$$LANE_RUN" "$$TOP_RUN" "$$LANE_ECO_RUN" "$$TOP_ECO_RUN" "$$LANE_MECO_RUN" "$$TOP_MECO_RUN"; do \
	    [ -n "$$run" ] || { echo "signoff-excerpts: name LANE_RUN, TOP_RUN, LANE_ECO_RUN, TOP_ECO_RUN, LANE_MECO_RUN and TOP_MECO_RUN"; exit 1; }; \
	done
	python3 scripts/signoff_excerpt.py --run "$$LANE_RUN" --command "$(call excerpt_command,lane)" $(STEPS)/signoff_lane.txt runs/signoff_lane.txt
	python3 scripts/signoff_excerpt.py --run "$$TOP_RUN" --command "$(call excerpt_command,top)" $(STEPS)/signoff_top.txt runs/signoff_top.txt
	python3 scripts/signoff_excerpt.py --run "$$LANE_ECO_RUN" --command "$(call excerpt_command,lane_eco)" $(STEPS)/signoff_lane_eco.txt runs/signoff_lane_eco.txt
	python3 scripts/signoff_excerpt.py --run "$$TOP_ECO_RUN" --command "$(call excerpt_command,top_eco)" $(STEPS)/signoff_top_eco.txt runs/signoff_top_eco.txt
	python3 scripts/signoff_excerpt.py --run "$$LANE_MECO_RUN" --command "$(call excerpt_command,lane_meco)" $(STEPS)/signoff_lane_meco.txt runs/signoff_lane_meco.txt
	python3 scripts/signoff_excerpt.py --run "$$TOP_MECO_RUN" --command "$(call excerpt_command,top_meco)" $(STEPS)/signoff_top_meco.txt runs/signoff_top_meco.txt

include flow/eco.mk
include flow/meco.mk
include flow/handoff.mk
