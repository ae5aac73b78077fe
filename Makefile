# Pitaya-ERL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export THREADS ?= 8

RTL := rtl/erl_pkg.sv $(filter-out rtl/erl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BLOCK_VIEWS := $(foreach corner,slow typ fast,build/erl_corr/views/erl_corr_$(corner).lib) build/erl_corr/views/erl_corr.lef

.PHONY: synth floorplan pdn place views image check-floorplan ci clean FORCE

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

# Partition stages after placement
# Scan is stitched on the placed cells, the tree is built on the stitched
# database, and routing follows the tree.
PARTITION_STAGE_INPUTS := flow/common.tcl flow/config/erl_corr.tcl constraints/erl_corr/func.sdc
build/erl_corr/scan.stamp: build/erl_corr/place.odb flow/scan.tcl flow/pins_erl_corr.tcl $(PARTITION_STAGE_INPUTS) FORCE
	$(stamp)
build/erl_corr/scan.odb: build/erl_corr/scan.stamp
	$(call run,erl_corr,scan,$(OPENROAD) flow/scan.tcl)

build/erl_corr/cts.stamp: build/erl_corr/scan.odb flow/cts.tcl $(PARTITION_STAGE_INPUTS) FORCE
	$(stamp)
build/erl_corr/cts.odb: build/erl_corr/cts.stamp
	$(call run,erl_corr,cts,$(OPENROAD) flow/cts.tcl)

build/erl_corr/route.stamp: build/erl_corr/cts.odb flow/route.tcl $(PARTITION_STAGE_INPUTS) FORCE
	$(stamp)
build/erl_corr/route.odb: build/erl_corr/route.stamp
	$(call run,erl_corr,route,$(OPENROAD) flow/route.tcl)

erl_corr-scan: build/erl_corr/scan.odb
erl_corr-cts: build/erl_corr/cts.odb
erl_corr-route: build/erl_corr/route.odb
route: build/erl_corr/route.odb
.PHONY: erl_corr-scan erl_corr-cts erl_corr-route route

# Partition views
# Each corner is written in a session of its own, slow first.
build/erl_corr/views.stamp: build/erl_corr/place.odb flow/common.tcl flow/views.tcl constraints/erl_corr/func.sdc FORCE
	$(stamp)
$(BLOCK_VIEWS) &: build/erl_corr/views.stamp
	$(call run,erl_corr,views,$(OPENROAD) flow/views.tcl,CORNER=slow)
	$(call run,erl_corr,views,$(OPENROAD) flow/views.tcl,CORNER=typ)
	$(call run,erl_corr,views,$(OPENROAD) flow/views.tcl,CORNER=fast)

# Picture of the placed top
# The viewer draws into a virtual display (Debian's xvfb).
build/pitaya_erl/place.png: build/pitaya_erl/place.odb flow/image.tcl
	$(call run,pitaya_erl,image,xvfb-run -a $(OPENROAD) -no_settings -gui flow/image.tcl)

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

# Floorplan and scan targets
check-floorplan: build/erl_corr/place.odb
	LEVEL=erl_corr BUILD=build/erl_corr $(OPENROAD) scripts/check_floorplan.tcl
	@if [ -f build/pitaya_erl/place.odb ]; then LEVEL=pitaya_erl BUILD=build/pitaya_erl $(OPENROAD) scripts/check_floorplan.tcl; fi

# Continuous integration
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := model bench-erl_corr bench-pitaya_erl flow-erl_corr early-erl_corr early-pitaya_erl floorplan-check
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

ci-flow-erl_corr: build/erl_corr/place.odb

ci-early-erl_corr: build/erl_corr/place.odb
	signoff run -j $(CI_CORES) signoff/erl_corr.toml --early build/erl_corr/place.odb --out build/ci/erl_corr_early

ci-early-pitaya_erl: build/pitaya_erl/synth.v $(BLOCK_VIEWS)
	signoff run -j $(CI_CORES) signoff/pitaya_erl.toml --early build/pitaya_erl/synth.v --out build/ci/top_early

ci-floorplan-check: build/erl_corr/place.odb
	LEVEL=erl_corr BUILD=build/erl_corr $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: $(addprefix ci-,$(CI_STEPS))

clean:
	rm -rf build/erl_corr build/pitaya_erl build/ci
