# Hand-off views

# The views are written from the final layouts as they stand, so that they
# match what sign-off judged. No layout stage is started from here, so
# build the layouts first (make gds), and a missing one fails.
HANDOFF := build/handoff
HANDOFF_LEVELS := erl_corr pitaya_erl
HANDOFF_CORNERS := slow typ fast
# Levels whose AXI clock is divided from the core clock's source, for which
# the skew that the two may have at their ports is measured
HANDOFF_CLOCK_LEVELS := pitaya_erl
export PYTHON_EXE ?= python3

# Run one hand-off step of one level
# $(1) level, $(2) step, $(3) command
define handoff_step
	@echo "handoff: $(1) $(2)"
	@$(3) > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$(2).log; echo "handoff: $(1) $(2) failed, log in $(HANDOFF)/logs/$(1)_$(2).log"; exit 1; }
	@grep -h "^handoff:\|^pins:\|^views:\|^clocks:" $(HANDOFF)/logs/$(1)_$(2).log || true
endef

# Write one corner's views of one level
# $(1) level, $(2) corner
handoff_views = LEVEL=$(1) BUILD=$(HANDOFF)/work/$(1) CORNER=$(2) VIEW_SOURCE=final VIEW_DIR=views $(OPENROAD) flow/views.tcl

# Hand off one level
# Each corner's Liberty is written by flow/views.tcl in a session of its
# own, since with several corners loaded every view gets the slow delays.
# The script reads the final database and extraction through links in a
# work folder, where it also writes its scaled SPEF. The hand-off SPEF goes
# with the corners: maximum RC with slow, nominal with typical and minimum
# RC with fast.
define handoff_level
handoff-$(1):
	@for file in final.odb final.gds final.v final.spef final.slow.spef final.fast.spef; do \
	  if [ ! -f build/$(1)/$$$$file ]; then echo "handoff: FAIL build/$(1)/$$$$file is missing, run make gds first"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1) $(HANDOFF)/logs
	@ln -s $(abspath build/$(1)/final.odb) $(HANDOFF)/work/$(1)/final.odb
	@ln -s $(abspath build/$(1)/final.spef) $(HANDOFF)/work/$(1)/final.spef
	$(call handoff_step,$(1),slow,$(call handoff_views,$(1),slow))
	$(call handoff_step,$(1),typ,$(call handoff_views,$(1),typ))
	$(call handoff_step,$(1),fast,$(call handoff_views,$(1),fast))
	@cp $(HANDOFF)/work/$(1)/views/$(1).lef $(HANDOFF)/work/$(1)/views/$(1)_*.lib $(HANDOFF)/$(1)/
	@cp build/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp build/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	@cp build/$(1)/final.slow.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	@cp build/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_typ.spef
	@cp build/$(1)/final.fast.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	@for sdc in constraints/$(1)/*.sdc; do cp $$$$sdc $(HANDOFF)/$(1)/$(1)_$$$$(basename $$$$sdc); done
	$(call handoff_step,$(1),pins,LEVEL=$(1) BUILD=build/$(1) PINS=$(HANDOFF)/$(1)/$(1)_pins.txt $(OPENROAD) flow/handoff_pins.tcl)
	$(call handoff_step,$(1),check,LEVEL=$(1) BUILD=$(HANDOFF)/work/$(1) HANDOFF=$(HANDOFF)/$(1) $(OPENROAD) flow/handoff.tcl)
	$(if $(filter $(1),$(HANDOFF_CLOCK_LEVELS)),$(call handoff_step,$(1),clocks,LEVEL=$(1) BUILD=$(HANDOFF)/work/$(1) HANDOFF=$(HANDOFF)/$(1) CLOCKS=$(HANDOFF)/$(1)/$(1)_clocks.txt $(OPENROAD) flow/handoff_clocks.tcl))
	@commit=$$$$(git rev-parse HEAD); \
	if [ -n "$$$$(git status --porcelain)" ]; then tree=dirty; else tree=clean; fi; \
	cd $(HANDOFF)/$(1) && { \
	  echo "$(1) hand-off from checkout $$$$commit, tree $$$$tree"; \
	  echo ""; \
	  printf '%-12s %-64s %s\n' bytes sha256 file; \
	  for file in *; do \
	    printf '%-12s %-64s %s\n' $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d ' ' -f 1) $$$$file; \
	  done; \
	} > ../work/$(1)/MANIFEST && mv ../work/$(1)/MANIFEST MANIFEST
	@echo "handoff: $(1) in $(HANDOFF)/$(1), $$$$(ls $(HANDOFF)/$(1) | wc -l) files"

.PHONY: handoff-$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

.PHONY: handoff
