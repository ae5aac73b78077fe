# Pitaya-ERL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export THREADS ?= 14

RTL := rtl/erl_pkg.sv $(filter-out rtl/erl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLOCK_VIEWS := $(foreach corner,slow typ fast,build/erl_corr/views/erl_corr_$(corner).lib) build/erl_corr/views/erl_corr.lef
EARLY_VIEWS := $(foreach corner,slow typ fast,build/erl_corr/early_views/erl_corr_$(corner).lib) build/erl_corr/early_views/erl_corr.lef

.PHONY: synth floorplan pdn place views image image-final check-floorplan ci clean FORCE

# Stamp inputs by content
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns for new content and never for a newer file date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage of one level
# $(1) level, $(2) stage, $(3) tool command, $(4) extra environment
define run
	@mkdir -p build/$(1)/logs
	@echo "$(2): $(1) started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); LEVEL=$(1) BUILD=build/$(1) $(4) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 build/$(1)/logs/$(2).log; echo "$(2): $(1) failed, log in build/$(1)/logs/$(2).log"; exit 1; }; \
	  grep -h "^$(2):" build/$(1)/logs/$(2).log; \
	  echo "$(2): $(1) took $$(( $$(date +%s) - start )) s"
endef

OPENROAD := openroad -exit -no_splash -no_init

# Stages of one level
# $(1) level, $(2) views that the level reads
define level
build/$(1)/synth.stamp: $(RTL) flow/synth.tcl flow/config/$(1).tcl FORCE
	$$(stamp)
build/$(1)/synth.v: build/$(1)/synth.stamp
	$$(call run,$(1),synth,yosys -c flow/synth.tcl,RTL="$(RTL)")

build/$(1)/floorplan.stamp: build/$(1)/synth.v flow/common.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl flow/config/$(1).tcl constraints/$(1)/func.sdc $(2) FORCE
	$$(stamp)
build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	$$(call run,$(1),floorplan,$(OPENROAD) flow/floorplan.tcl)

build/$(1)/pdn.stamp: build/$(1)/floorplan.odb flow/common.tcl flow/pdn.tcl flow/pdn_$(1).tcl flow/config/$(1).tcl FORCE
	$$(stamp)
build/$(1)/pdn.odb: build/$(1)/pdn.stamp
	$$(call run,$(1),pdn,$(OPENROAD) flow/pdn.tcl)

build/$(1)/place.stamp: build/$(1)/pdn.odb flow/common.tcl flow/place.tcl flow/pins_$(1).tcl flow/config/$(1).tcl constraints/$(1)/func.sdc $(2) FORCE
	$$(stamp)
build/$(1)/place.odb: build/$(1)/place.stamp
	$$(call run,$(1),place,$(OPENROAD) flow/place.tcl)

$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-place: build/$(1)/place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place
endef

$(eval $(call level,erl_corr,))
$(eval $(call level,pitaya_erl,$(BLOCK_VIEWS)))

# Stages after placement
# Scan is stitched on the placed cells, the tree is built on the stitched
# database, routing follows the tree, and a timing ECO on the routed database
# comes before fill. $(1) level, $(2) views that the level reads
define layout
LAYOUT_INPUTS_$(1) := flow/common.tcl flow/config/$(1).tcl constraints/$(1)/func.sdc $(2)
build/$(1)/scan.stamp: build/$(1)/place.odb flow/scan.tcl flow/pins_$(1).tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/scan.odb: build/$(1)/scan.stamp
	$$(call run,$(1),scan,$(OPENROAD) flow/scan.tcl)

build/$(1)/cts.stamp: build/$(1)/scan.odb flow/cts.tcl $$(CTS_INPUTS_$(1)) $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/cts.odb: build/$(1)/cts.stamp
	$$(call run,$(1),cts,$(OPENROAD) flow/cts.tcl)

build/$(1)/groute.stamp: build/$(1)/cts.odb flow/route.tcl flow/spares.tcl flow/decap.tcl flow/block_antennas.tcl flow/antenna_aim.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/global_route.odb: build/$(1)/groute.stamp
	$$(call run,$(1),groute,$(OPENROAD) flow/route.tcl)

build/$(1)/route.stamp: build/$(1)/global_route.odb flow/droute.tcl flow/antenna_aim.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call run,$(1),route,$(OPENROAD) flow/droute.tcl)

build/$(1)/eco.stamp: build/$(1)/route.odb flow/eco.tcl flow/antenna_aim.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/eco.odb: build/$(1)/eco.stamp
	$$(call run,$(1),eco,$(OPENROAD) flow/eco.tcl,ECO_ROUND=1)
	$$(call run,$(1),eco2,$(OPENROAD) flow/eco.tcl,ECO_ROUND=2)
	$$(call run,$(1),eco3,$(OPENROAD) flow/eco.tcl,ECO_ROUND=3)

build/$(1)/final.stamp: build/$(1)/eco.odb flow/final.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/final.odb: build/$(1)/final.stamp
	$$(call run,$(1),final,$(OPENROAD) flow/final.tcl)

$(1)-scan: build/$(1)/scan.odb
$(1)-cts: build/$(1)/cts.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-final: build/$(1)/final.odb
.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-eco $(1)-final
endef

# Only the top balances its tree (flow/balance.tcl)
CTS_INPUTS_pitaya_erl := flow/balance.tcl

$(eval $(call layout,erl_corr,))
$(eval $(call layout,pitaya_erl,$(BLOCK_VIEWS)))

# Partition views
# Each corner is written in a session of its own, slow first, from the
# routed and extracted block.
build/erl_corr/views.stamp: build/erl_corr/final.odb flow/common.tcl flow/views.tcl constraints/erl_corr/func.sdc FORCE
	$(stamp)
$(BLOCK_VIEWS) &: build/erl_corr/views.stamp
	$(call run,erl_corr,views,$(OPENROAD) flow/views.tcl,CORNER=slow VIEW_SOURCE=final VIEW_DIR=views)
	$(call run,erl_corr,views,$(OPENROAD) flow/views.tcl,CORNER=typ VIEW_SOURCE=final VIEW_DIR=views)
	$(call run,erl_corr,views,$(OPENROAD) flow/views.tcl,CORNER=fast VIEW_SOURCE=final VIEW_DIR=views)

# Early partition views
# Written from the placed block, they let CI check the top's constraints
# without routing the partition.
build/erl_corr/early_views.stamp: build/erl_corr/place.odb flow/common.tcl flow/views.tcl constraints/erl_corr/func.sdc FORCE
	$(stamp)
$(EARLY_VIEWS) &: build/erl_corr/early_views.stamp
	$(call run,erl_corr,early_views,$(OPENROAD) flow/views.tcl,CORNER=slow VIEW_SOURCE=place VIEW_DIR=early_views)
	$(call run,erl_corr,early_views,$(OPENROAD) flow/views.tcl,CORNER=typ VIEW_SOURCE=place VIEW_DIR=early_views)
	$(call run,erl_corr,early_views,$(OPENROAD) flow/views.tcl,CORNER=fast VIEW_SOURCE=place VIEW_DIR=early_views)

# Stream and fill the layouts
# The partition's fill keeps clear of the top's TopMetal2 straps, which
# cross it, and the top's GDS holds the partitions' filled GDS. Each step
# has a stamp of its inputs' content, as the stages have.
KLAYOUT := klayout -zz
# Fill runs one KLayout process per layer, FILL_JOBS of them at a time, each
# with up to 4 GB on the top.
FILL_JOBS ?= 5
build/erl_corr/keepout.stamp: build/pitaya_erl/pdn.odb flow/keepout.tcl FORCE
	$(stamp)
build/erl_corr/keepout.txt: build/erl_corr/keepout.stamp
	$(call run,erl_corr,keepout,$(OPENROAD) flow/keepout.tcl,KEEPOUT=$@)

build/erl_corr/gds.stamp: build/erl_corr/final.odb flow/gds.py FORCE
	$(stamp)
build/erl_corr/stream.gds: build/erl_corr/gds.stamp
	$(call run,erl_corr,gds,$(KLAYOUT) -r flow/gds.py -rd def=build/erl_corr/final.def -rd gds=$@ -rd level=erl_corr)

build/erl_corr/fill.stamp: build/erl_corr/stream.gds build/erl_corr/keepout.txt flow/fill.py FORCE
	$(stamp)
build/erl_corr/final.gds: build/erl_corr/fill.stamp
	$(call run,erl_corr,fill,$(KLAYOUT) -r flow/fill.py -rd input=build/erl_corr/stream.gds -rd output=$@ -rd keepout=build/erl_corr/keepout.txt -rd jobs=$(FILL_JOBS))

build/pitaya_erl/gds.stamp: build/pitaya_erl/final.odb build/erl_corr/final.gds flow/gds.py FORCE
	$(stamp)
build/pitaya_erl/stream.gds: build/pitaya_erl/gds.stamp
	$(call run,pitaya_erl,gds,$(KLAYOUT) -r flow/gds.py -rd def=build/pitaya_erl/final.def -rd gds=$@ -rd level=pitaya_erl -rd block=build/erl_corr/final.gds)

build/pitaya_erl/fill.stamp: build/pitaya_erl/stream.gds flow/fill.py FORCE
	$(stamp)
build/pitaya_erl/final.gds: build/pitaya_erl/fill.stamp
	$(call run,pitaya_erl,fill,$(KLAYOUT) -r flow/fill.py -rd input=build/pitaya_erl/stream.gds -rd output=$@ -rd jobs=$(FILL_JOBS))

erl_corr-gds: build/erl_corr/final.gds
pitaya_erl-gds: build/pitaya_erl/final.gds
gds: build/erl_corr/final.gds build/pitaya_erl/final.gds
.PHONY: erl_corr-gds pitaya_erl-gds gds

# Project checks
# Each check is a command of its own, so that a check target and its step
# in make signoff run the same line. Thread and job counts are pinned per
# check, since the checks of a level run side by side.
STRICT_THREADS ?= 4
FLAT_JOBS ?= 4
IDLE_JOBS ?= 3
SIGNOFF_CORES_erl_corr ?= 4
SIGNOFF_CORES_pitaya_erl ?= 8
CHECK_scan-sim-erl_corr := scripts/scan_shift/run.sh erl_corr
CHECK_scan-sim-pitaya_erl := scripts/scan_shift/run.sh pitaya_erl
CHECK_reset-sim := scripts/reset_sim/run.sh
CHECK_mbist-sim := scripts/mbist_sim/run.sh
CHECK_flat-timing := scripts/flat_timing.sh -j $(FLAT_JOBS) -o build/flat_timing
CHECK_idle-power := scripts/idle_power/idle_power.sh -j $(IDLE_JOBS) -o build/idle_power
CHECK_check-physical-erl_corr := LEVEL=erl_corr DB=build/erl_corr/final.odb $(OPENROAD) scripts/check_physical.tcl
CHECK_check-physical-pitaya_erl := LEVEL=pitaya_erl DB=build/pitaya_erl/final.odb $(OPENROAD) scripts/check_physical.tcl
CHECK_strict-antenna-erl_corr := scripts/strict_antenna/run.sh -j $(STRICT_THREADS) erl_corr
CHECK_strict-antenna-pitaya_erl := scripts/strict_antenna/run.sh -j $(STRICT_THREADS) pitaya_erl
CHECK_signoff-erl_corr := signoff run -j $(SIGNOFF_CORES_erl_corr) signoff/erl_corr.toml --record
CHECK_signoff-pitaya_erl := signoff run -j $(SIGNOFF_CORES_pitaya_erl) signoff/pitaya_erl.toml --record

# What each check reads
# The top's sign-off reads the partition's sign-off report, so it follows
# the partition's run.
NEEDS_scan-sim-erl_corr := build/erl_corr/final.odb
NEEDS_check-physical-erl_corr := build/erl_corr/final.odb
NEEDS_strict-antenna-erl_corr := build/erl_corr/final.gds
NEEDS_signoff-erl_corr := build/erl_corr/final.gds
TOP_FINAL := build/erl_corr/final.odb build/pitaya_erl/final.odb
NEEDS_scan-sim-pitaya_erl := $(TOP_FINAL)
NEEDS_reset-sim := $(TOP_FINAL)
NEEDS_mbist-sim := $(TOP_FINAL)
NEEDS_flat-timing := $(TOP_FINAL)
NEEDS_idle-power := $(TOP_FINAL)
NEEDS_check-physical-pitaya_erl := build/pitaya_erl/final.odb
NEEDS_strict-antenna-pitaya_erl := build/pitaya_erl/final.gds
NEEDS_signoff-pitaya_erl := build/erl_corr/final.gds build/pitaya_erl/final.gds

# The partition's checks come first in the list, so that make starts them
# beside the top's layout
SIGNOFF_STEPS := signoff-erl_corr strict-antenna-erl_corr scan-sim-erl_corr check-physical-erl_corr \
  scan-sim-pitaya_erl reset-sim mbist-sim flat-timing idle-power check-physical-pitaya_erl \
  signoff-pitaya_erl strict-antenna-pitaya_erl

# Steps of make signoff
# Each step logs to build/steps and writes its result and time to a status
# file, so that one failed check stops none of the others.
define step
	@mkdir -p build/steps
	@echo "signoff: $(1) started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	if $(CHECK_$(1)) > build/steps/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
	took=$$(( $$(date +%s) - start )); \
	echo "$$result $$took" > build/steps/$(1).status; \
	echo "signoff: $(1) $$result in $$took s, log in build/steps/$(1).log"; \
	tail -n 3 build/steps/$(1).log | sed 's/^/    /'
endef
# A target for each check alone, and its step
define check_rules
$(1): $(NEEDS_$(1))
	$(CHECK_$(1))
step-$(1): $(NEEDS_$(1))
	$$(call step,$(1))
.PHONY: $(1) step-$(1)
endef
$(foreach check,$(SIGNOFF_STEPS),$(eval $(call check_rules,$(check))))
step-signoff-pitaya_erl: | step-signoff-erl_corr

# Build both levels and run every check
# Make runs the stages and checks side by side as their inputs allow, at
# most SIGNOFF_JOBS at once: the partition's checks beside the top's
# layout, and the top's checks beside its fill and each other. The last
# lines give each step's result and time and count them.
SIGNOFF_JOBS ?= 6
signoff:
	@rm -rf build/steps
	@echo "signoff: started at $$(date '+%F %T')"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS)); \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f build/steps/$$step.status ]; then read result took < build/steps/$$step.status; else result="FAILED (did not run)"; took=0; fi; \
	  printf 'signoff: %-28s %s in %s s\n' $$step "$$result" $$took; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: ended at $$(date '+%F %T'), $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff

# Picture of the placed top
# The viewer draws into a virtual display (Debian's xvfb).
build/pitaya_erl/place.png: build/pitaya_erl/place.odb flow/image.tcl
	$(call run,pitaya_erl,image,xvfb-run -a $(OPENROAD) -no_settings -gui flow/image.tcl)

# Picture of the routed top, drawn as the placed one
build/pitaya_erl/final.png: build/pitaya_erl/final.odb flow/image.tcl
	$(call run,pitaya_erl,image,xvfb-run -a $(OPENROAD) -no_settings -gui flow/image.tcl,IMAGE_STAGE=final)

doc/final_top.png: build/pitaya_erl/final.png
	convert $< -trim +repage -resize 900x -colors 32 $@

# Trim the picture for the README
# The GUI pads the die with a tall empty canvas, so the margins are cut and
# the colours reduced to keep the committed file small.
doc/place_top.png: build/pitaya_erl/place.png
	convert $< -trim +repage -resize 900x -colors 32 $@

synth: build/erl_corr/synth.v build/pitaya_erl/synth.v
floorplan: build/erl_corr/floorplan.odb build/pitaya_erl/floorplan.odb
pdn: build/erl_corr/pdn.odb build/pitaya_erl/pdn.odb
place: build/erl_corr/place.odb build/pitaya_erl/place.odb
views: $(BLOCK_VIEWS)
image: doc/place_top.png
image-final: doc/final_top.png

# Floorplan and scan targets
check-floorplan: build/erl_corr/place.odb
	LEVEL=erl_corr BUILD=build/erl_corr $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f build/pitaya_erl/place.odb ]; then LEVEL=pitaya_erl BUILD=build/pitaya_erl $(OPENROAD) scripts/check_floorplan.tcl; fi

# Continuous integration
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := model bench-erl_corr bench-pitaya_erl solver-checks crossing-checks flow-erl_corr early-erl_corr early-pitaya_erl floorplan-check
CI_CORES ?= 14

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step; then result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench-erl_corr:
	signoff run -j $(CI_CORES) signoff/erl_corr.toml --only lock,design,bench,mutants,coverage --out build/ci/erl_corr_bench

ci-bench-pitaya_erl:
	signoff run -j $(CI_CORES) signoff/pitaya_erl.toml --only lock,design,bench,mutants,coverage --out build/ci/pitaya_erl_bench

ci-model:
	python3 -m pytest -q model

ci-solver-checks:
	SOLVER_CHECKS_JOBS=$(CI_CORES) tb/solver_checks.sh

ci-crossing-checks:
	CROSSING_CHECKS_JOBS=$(CI_CORES) tb/crossing_checks.sh

ci-flow-erl_corr: build/erl_corr/place.odb

ci-early-erl_corr: build/erl_corr/place.odb
	signoff run -j $(CI_CORES) signoff/erl_corr.toml --early build/erl_corr/place.odb --out build/ci/erl_corr_early

ci-early-pitaya_erl: build/pitaya_erl/synth.v $(EARLY_VIEWS)
	signoff run -j $(CI_CORES) signoff/pitaya_erl.toml --early build/pitaya_erl/synth.v -D views=early_views --out build/ci/top_early

ci-floorplan-check: build/erl_corr/place.odb
	LEVEL=erl_corr BUILD=build/erl_corr $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: $(addprefix ci-,$(CI_STEPS))

clean:
	rm -rf build/erl_corr build/pitaya_erl build/ci build/scan_sim build/reset_sim build/mbist_sim build/flat_timing build/idle_power build/signoff build/steps build/handoff build/solver_checks

# Hand-off views
include flow/handoff.mk
handoff-erl_corr: build/erl_corr/final.gds
handoff-pitaya_erl: build/pitaya_erl/final.gds
