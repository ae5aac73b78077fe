# Pitaya-ERL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export THREADS ?= 8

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
	@echo "$(2): $(1)"
	@LEVEL=$(1) BUILD=build/$(1) $(4) $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 build/$(1)/logs/$(2).log; echo "$(2): $(1) failed, log in build/$(1)/logs/$(2).log"; exit 1; }
	@grep -h "^$(2):" build/$(1)/logs/$(2).log || true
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

build/$(1)/groute.stamp: build/$(1)/cts.odb flow/route.tcl flow/spares.tcl flow/decap.tcl flow/block_antennas.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/global_route.odb: build/$(1)/groute.stamp
	$$(call run,$(1),groute,$(OPENROAD) flow/route.tcl)

build/$(1)/route.stamp: build/$(1)/global_route.odb flow/droute.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call run,$(1),route,$(OPENROAD) flow/droute.tcl)

build/$(1)/eco.stamp: build/$(1)/route.odb flow/eco.tcl $$(LAYOUT_INPUTS_$(1)) FORCE
	$$(stamp)
build/$(1)/eco.odb: build/$(1)/eco.stamp
	$$(call run,$(1),eco,$(OPENROAD) flow/eco.tcl,ECO_ROUND=1)
	$$(call run,$(1),eco2,$(OPENROAD) flow/eco.tcl,ECO_ROUND=2)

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

# Scan shift and reset simulations
# Each reads the final netlists that final.tcl writes beside final.odb.
scan-sim-erl_corr: build/erl_corr/final.odb
	scripts/scan_shift/run.sh erl_corr

scan-sim-pitaya_erl: build/pitaya_erl/final.odb build/erl_corr/final.odb
	scripts/scan_shift/run.sh pitaya_erl

reset-sim: build/pitaya_erl/final.odb build/erl_corr/final.odb
	scripts/reset_sim/run.sh

# Decap, spares and utilization of each level
check-physical-erl_corr: build/erl_corr/final.odb
	LEVEL=erl_corr DB=build/erl_corr/final.odb $(OPENROAD) scripts/check_physical.tcl

check-physical-pitaya_erl: build/pitaya_erl/final.odb
	LEVEL=pitaya_erl DB=build/pitaya_erl/final.odb $(OPENROAD) scripts/check_physical.tcl

.PHONY: scan-sim-erl_corr scan-sim-pitaya_erl reset-sim check-physical-erl_corr check-physical-pitaya_erl

# Antenna ratios of each level's filled GDS
# A stricter copy of the kit's deck, which counts a gate's driver only from
# the layer at which it joins the gate (scripts/strict_antenna/run.sh). The
# top's run reads the partitions' cells as well and takes about 40 minutes.
strict-antenna-erl_corr: build/erl_corr/final.gds
	scripts/strict_antenna/run.sh -j $(THREADS) erl_corr

strict-antenna-pitaya_erl: build/pitaya_erl/final.gds
	scripts/strict_antenna/run.sh -j $(THREADS) pitaya_erl

.PHONY: strict-antenna-erl_corr strict-antenna-pitaya_erl

# Flat timing across both levels
flat-timing: build/erl_corr/final.odb build/pitaya_erl/final.odb
	scripts/flat_timing.sh -j $(THREADS) -o build/flat_timing

# Idle standard-cell power against full load
# The script runs three simulations side by side.
idle-power: build/erl_corr/final.odb build/pitaya_erl/final.odb
	scripts/idle_power/idle_power.sh -j $(THREADS) -o build/idle_power

# Sign-off of both levels and the project's own checks
# The partition is signed off first, since the top's run reads its report.
# Every step runs even when an earlier one failed, and the last line counts
# them.
SIGNOFF_CORES ?= 8
SIGNOFF_STEPS := signoff-erl_corr signoff-pitaya_erl scan-sim-erl_corr scan-sim-pitaya_erl reset-sim mbist-sim flat-timing idle-power check-physical-erl_corr check-physical-pitaya_erl strict-antenna-erl_corr strict-antenna-pitaya_erl

signoff: build/erl_corr/final.gds build/pitaya_erl/final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else echo "signoff: $$step FAILED"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-erl_corr: build/erl_corr/final.gds
	signoff run -j $(SIGNOFF_CORES) signoff/erl_corr.toml --record

signoff-pitaya_erl: build/pitaya_erl/final.gds
	signoff run -j $(SIGNOFF_CORES) signoff/pitaya_erl.toml --record

.PHONY: flat-timing idle-power signoff signoff-erl_corr signoff-pitaya_erl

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
CI_STEPS := model bench-erl_corr bench-pitaya_erl solver-checks flow-erl_corr early-erl_corr early-pitaya_erl floorplan-check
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

ci-flow-erl_corr: build/erl_corr/place.odb

ci-early-erl_corr: build/erl_corr/place.odb
	signoff run -j $(CI_CORES) signoff/erl_corr.toml --early build/erl_corr/place.odb --out build/ci/erl_corr_early

ci-early-pitaya_erl: build/pitaya_erl/synth.v $(EARLY_VIEWS)
	signoff run -j $(CI_CORES) signoff/pitaya_erl.toml --early build/pitaya_erl/synth.v -D views=early_views --out build/ci/top_early

ci-floorplan-check: build/erl_corr/place.odb
	LEVEL=erl_corr BUILD=build/erl_corr $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: $(addprefix ci-,$(CI_STEPS))

clean:
	rm -rf build/erl_corr build/pitaya_erl build/ci build/scan_sim build/reset_sim build/mbist_sim build/flat_timing build/idle_power build/signoff build/handoff build/solver_checks

# Memory BIST simulation and hand-off views
include scripts/mbist_sim/mbist.mk
include flow/handoff.mk
handoff-erl_corr: build/erl_corr/final.gds
handoff-pitaya_erl: build/pitaya_erl/final.gds
