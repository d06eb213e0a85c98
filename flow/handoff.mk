# HAND-OFF VIEWS
# The final files are hashed but are no prerequisites, because the flow's own
# rules would otherwise build them again.
HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_THREADS = 3
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_RUN_PART ?=
HANDOFF_RUN_TOP ?=

HANDOFF_PART_FINALS = build/hpe_part/final.odb build/hpe_part/final.gds build/hpe_part/final.v build/hpe_part/final.spef
HANDOFF_TOP_FINALS = build/hpe_top/final.odb build/hpe_top/final.gds build/hpe_top/final.v build/hpe_top/eco.spef
HANDOFF_MEMORY_LIBS = $(call memory_libs,$(HPE_PART_MEMORIES))
HANDOFF_MEMORY_LEFS = $(call memory_lefs,$(HPE_PART_MEMORIES))

# Standard cells of both flavours at a corner
handoff_cell_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

HANDOFF_VIEWS = $(foreach level,hpe_part hpe_top, \
  $(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v $(HANDOFF)/$(level).pg.v \
  $(HANDOFF)/$(level).spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))

.PHONY: handoff check-handoff
handoff: $(HANDOFF)/manifest.csv

# FINAL FILES
$(HANDOFF)/inputs.stamp: FORCE
	@test -n "$(HANDOFF_RUN_PART)" -a -n "$(HANDOFF_RUN_TOP)" || { \
	  echo "handoff: name the runs of record, HANDOFF_RUN_PART=NAME HANDOFF_RUN_TOP=NAME, as the hand-off note gives them"; exit 1; }
	@missing=""; for file in $(HANDOFF_PART_FINALS) $(HANDOFF_TOP_FINALS); do \
	  test -s $$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "handoff: missing final files:$$missing"; \
	  echo "handoff: build the finals of both levels, or copy them from the build of record to the same paths"; exit 1; }
	@test -n "$(HANDOFF_MEMORY_LIBS)" || { echo "handoff: no memory views, the memory list build/memories/memories.mk is missing"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_PART_FINALS) $(HANDOFF_TOP_FINALS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: final files changed"; fi

# $(1) script, $(2) log name, $(3) environment, $(4) result in the work folder
define handoff_session
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/work
	@start=$$(date +%s); $(3) $(HANDOFF_OPENROAD) scripts/$(1) > $(HANDOFF)/logs/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(2).log; echo "handoff: $(2) failed, see $(HANDOFF)/logs/$(2).log"; exit 1; }; \
	  echo "handoff: $(2) took $$(( $$(date +%s) - start )) s"
	@test -s $(HANDOFF)/work/$(4) || { echo "handoff: $(2) wrote no $(4)"; exit 1; }
	@grep -h "^handoff:" $(HANDOFF)/logs/$(2).log
endef

# LIBERTY
# One session for each level and corner. The top reads the partition's view
# of the same corner for its eight blocks.
define handoff_liberty
$(HANDOFF)/hpe_part_$(1).lib: $(HANDOFF)/inputs.stamp scripts/handoff_liberty.tcl constraints/hpe_part.sdc
	$$(call handoff_session,handoff_liberty.tcl,hpe_part_$(1),HANDOFF_DESIGN=hpe_part HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBS="$$(call handoff_cell_libs,$(1)) $$(HANDOFF_MEMORY_LIBS)" HANDOFF_DB=build/hpe_part/final.odb \
	  HANDOFF_SPEF=build/hpe_part/final.spef HANDOFF_SDC=constraints/hpe_part.sdc SIGNOFF_MODE=func \
	  HANDOFF_OUT=$(HANDOFF)/work/hpe_part_$(1).lib,hpe_part_$(1).lib)
	mv $(HANDOFF)/work/hpe_part_$(1).lib $$@

$(HANDOFF)/hpe_top_$(1).lib: $(HANDOFF)/inputs.stamp $(HANDOFF)/hpe_part_$(1).lib scripts/handoff_liberty.tcl constraints/hpe_top.sdc
	$$(call handoff_session,handoff_liberty.tcl,hpe_top_$(1),HANDOFF_DESIGN=hpe_top HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBS="$$(call handoff_cell_libs,$(1)) $(HANDOFF)/hpe_part_$(1).lib" HANDOFF_DB=build/hpe_top/final.odb \
	  HANDOFF_SPEF=build/hpe_top/eco.spef HANDOFF_SDC=constraints/hpe_top.sdc SIGNOFF_MODE=func \
	  HANDOFF_OUT=$(HANDOFF)/work/hpe_top_$(1).lib,hpe_top_$(1).lib)
	mv $(HANDOFF)/work/hpe_top_$(1).lib $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# SDC BY MODE
# Written at SS, the corner whose mean clock arrival sign-off's setup runs count from.
define handoff_sdc
$(HANDOFF)/hpe_part_$(1).sdc: $(HANDOFF)/inputs.stamp scripts/handoff_sdc.tcl constraints/hpe_part.sdc
	$$(call handoff_session,handoff_sdc.tcl,hpe_part_$(1),HANDOFF_DESIGN=hpe_part \
	  HANDOFF_LIBS="$$(call handoff_cell_libs,SS) $$(HANDOFF_MEMORY_LIBS)" HANDOFF_DB=build/hpe_part/final.odb \
	  HANDOFF_SPEF=build/hpe_part/final.spef HANDOFF_SDC=constraints/hpe_part.sdc SIGNOFF_MODE=$(1) \
	  HANDOFF_OUT=$(HANDOFF)/work/hpe_part_$(1).sdc,hpe_part_$(1).sdc)
	mv $(HANDOFF)/work/hpe_part_$(1).sdc $$@

$(HANDOFF)/hpe_top_$(1).sdc: $(HANDOFF)/inputs.stamp $(HANDOFF)/hpe_part_SS.lib scripts/handoff_sdc.tcl constraints/hpe_top.sdc
	$$(call handoff_session,handoff_sdc.tcl,hpe_top_$(1),HANDOFF_DESIGN=hpe_top \
	  HANDOFF_LIBS="$$(call handoff_cell_libs,SS) $(HANDOFF)/hpe_part_SS.lib" HANDOFF_DB=build/hpe_top/final.odb \
	  HANDOFF_SPEF=build/hpe_top/eco.spef HANDOFF_SDC=constraints/hpe_top.sdc SIGNOFF_MODE=$(1) \
	  HANDOFF_OUT=$(HANDOFF)/work/hpe_top_$(1).sdc,hpe_top_$(1).sdc)
	mv $(HANDOFF)/work/hpe_top_$(1).sdc $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# ABSTRACTS AND POWER NETLISTS
# The chip grid lands on the top's M8 and M9 straps, so those become its
# supply pins. The partition's abstract is the one the top was built on.
# $(1) level, $(2) strap layers
define handoff_abstract
$(HANDOFF)/$(1).lef: $(HANDOFF)/inputs.stamp scripts/handoff_abstract.tcl
	$$(call handoff_session,handoff_abstract.tcl,$(1)_abstract,HANDOFF_DESIGN=$(1) \
	  HANDOFF_DB=build/$(1)/final.odb HANDOFF_STRAP_LAYERS="$(2)" HANDOFF_LEF=$(HANDOFF)/work/$(1).lef \
	  HANDOFF_PG_NETLIST=$(HANDOFF)/work/$(1).pg.v,$(1).lef)
	mv $(HANDOFF)/work/$(1).pg.v $(HANDOFF)/$(1).pg.v
	mv $(HANDOFF)/work/$(1).lef $$@

$(HANDOFF)/$(1).pg.v: $(HANDOFF)/$(1).lef
endef

$(eval $(call handoff_abstract,hpe_part,))
$(eval $(call handoff_abstract,hpe_top,M8 M9))

# COPIES OF THE FINAL FILES
# The top's SPEF is the extraction of the ECO stage's database, which the
# final stage saves as it is (with TOP_ECO=0 it is the routed top).
define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF)/inputs.stamp
	cp $(2) $$@.partial
	mv $$@.partial $$@
endef

$(eval $(call handoff_copy,hpe_part.gds,build/hpe_part/final.gds))
$(eval $(call handoff_copy,hpe_part.v,build/hpe_part/final.v))
$(eval $(call handoff_copy,hpe_part.spef,build/hpe_part/final.spef))
$(eval $(call handoff_copy,hpe_top.gds,build/hpe_top/final.gds))
$(eval $(call handoff_copy,hpe_top.v,build/hpe_top/final.v))
$(eval $(call handoff_copy,hpe_top.spef,build/hpe_top/eco.spef))

# MANIFEST
# Rewritten on every call, since the run names come from the command line.
$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --out $@ \
	  --run hpe_part=$(HANDOFF_RUN_PART) --run hpe_top=$(HANDOFF_RUN_TOP)

# READ-BACK CHECK
# Reads the views as they stand and builds nothing.
HANDOFF_CHECK_DIR ?= $(HANDOFF)

check-handoff:
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_CHECK_DIR) --threads $(HANDOFF_THREADS) \
	  --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(STDCELL_LEFS)) \
	  $(addprefix --memory-lef ,$(HANDOFF_MEMORY_LEFS)) $(addprefix --memory-lib ,$(HANDOFF_MEMORY_LIBS)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix --cell-lib $(corner)=,$(call handoff_cell_libs,$(corner))))
