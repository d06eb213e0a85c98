TOP_BUILD := build/hpe_top
TOP_FLOW := flow/hpe_top
# Threads of every top stage, pinned so that a run repeats.
TOP_THREADS := 12
TOP_RTL_DIR ?= rtl

PART_BUILD := build/hpe_part
PART_VIEWS := $(PART_BUILD)/views
PART_SDC ?= constraints/hpe_part.sdc

# KIT
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
TOP_VTS := LVT SLVT
SLOW_LIBS = $(foreach vt,$(TOP_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
FAST_LIBS = $(foreach vt,$(TOP_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
TYPICAL_LIBS = $(foreach vt,$(TOP_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))

# MEMORIES
# Only the partition holds memories, and their views come from the memory list.
ifndef memory_libs
include flow/common.mk
endif
TOP_MEMORY_LIBS = $(call memory_libs,$(HPE_PART_MEMORIES))

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage
# runs again after a real change and not after a touch.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# PARTITION VIEWS
# Each set follows the furthest stage of the partition that is not older than
# its netlist, so a database left from an earlier netlist is never used. Until
# the partition is placed they are an estimate from its floorplan database.
# The top's stages read the set that stops at the routed partition, timed on
# its own extraction (ROUTED_VIEWS), so that the top is built while the
# partition's ECO runs. The ECO on the routed top, sign-off, flat timing and the
# hand-off read the set of the final partition (PART_VIEWS).
part_database = $(shell for stage in $(1); do \
  db=$(PART_BUILD)/$$stage.odb; \
  if [ -f $$db ] && ! [ $$db -ot $(PART_BUILD)/synth.v ]; then echo $$db; break; fi; done)
PART_DB ?= $(call part_database,final route cts place floorplan)
PART_SPEF ?= $(wildcard $(PART_BUILD)/final.spef)
ROUTED_VIEWS := $(PART_BUILD)/views_routed
ROUTED_DB ?= $(call part_database,route cts place floorplan)
ROUTED_SPEF ?= $(if $(filter %/route.odb,$(ROUTED_DB)),$(PART_BUILD)/route.spef)

# $(1) folder, $(2) database, $(3) SPEF, each passed as $$(NAME), so that the
# database is found when the recipe runs, after the partition stages of the same
# make. The partition's database is hashed here but is no prerequisite, so the
# top never starts the partition's own stages. The routed set's SPEF is one.
define part_views
$(1)/views.stamp: $(PART_SDC) flow/hpe_part/views.tcl $(TOP_MEMORY_LIBS) $$(filter %/route.spef,$(3)) FORCE
	@test -n "$(2)" || { echo "views-part: no partition database under $(PART_BUILD)"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) $(2) $(3) | sort -u -k2 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/hpe_part_slow.lib: $(1)/views.stamp
	@mkdir -p $(1)/logs
	$(foreach corner,slow fast typical,$$(VIEW_ENV) PART_DB=$(2) PART_SPEF=$(3) VIEWS_DIR=$(1) VIEW_CORNER=$(corner) \
	  LIB_FILES="$$($(call corner_libs,$(corner))) $$(TOP_MEMORY_LIBS)" \
	  openroad -no_init -threads $$(TOP_THREADS) -exit flow/hpe_part/views.tcl \
	  > $(1)/logs/views_$(corner).log 2>&1 || { tail -20 $(1)/logs/views_$(corner).log; exit 1; }
	)
	@grep -h "^views:" $(1)/logs/views_*.log

$(1)/hpe_part_fast.lib $(1)/hpe_part_typical.lib $(1)/hpe_part.lef: $(1)/hpe_part_slow.lib
endef

corner_libs = $(if $(filter slow,$(1)),SLOW_LIBS,$(if $(filter fast,$(1)),FAST_LIBS,TYPICAL_LIBS))
VIEW_ENV = PLATFORM_DIR=$(ASAP7_DIR) PART_SDC=$(PART_SDC) SIGNOFF_MODE=func

$(eval $(call part_views,$(PART_VIEWS),$$(PART_DB),$$(PART_SPEF)))
$(eval $(call part_views,$(ROUTED_VIEWS),$$(ROUTED_DB),$$(ROUTED_SPEF)))

.PHONY: views-part
views-part: $(PART_VIEWS)/hpe_part_slow.lib

# SYNTHESIS
# The cells barred from synthesis are shared with the partition (flow/common.mk).
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
  NUM_CORES=$(TOP_THREADS) TOP_RTL_DIR=$(TOP_RTL_DIR) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
TOP_RTL = $(filter-out $(TOP_RTL_DIR)/fakeram%,$(sort $(wildcard $(TOP_RTL_DIR)/*.v)))

$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_FLOW)/config.mk constraints/hpe_top.sdc $(TOP_MEMORY_LIBS) FORCE
	$(call write_stamp,$(TOP_RTL))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ORFS) clean_synth > $(TOP_BUILD)/logs/synth.log 2>&1
	$(TOP_ORFS) $(TOP_BUILD)/orfs/results/asap7/hpe_top/base/1_2_yosys.v >> $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/asap7/hpe_top/base/1_2_yosys.v $@
	@grep -A3 "Chip area" $(TOP_BUILD)/orfs/reports/asap7/hpe_top/base/synth_stat.txt | head -4

.PHONY: synth-top
synth-top: $(TOP_BUILD)/synth.v

# OPENROAD STAGES
TOP_ENV = PLATFORM_DIR=$(ASAP7_DIR) TOP_BUILD=$(TOP_BUILD) PART_VIEWS=$(ROUTED_VIEWS) TOP_ROUTING=$(TOP_FLOW)/routing.tcl \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TOP_SDC=constraints/hpe_top.sdc \
  SIGNOFF_MODE=func

# $(1) stage, $(2) extra inputs, $(3) corners if not both
# Every stage reads the routed partition's timing views (common.tcl), so they
# are inputs of every stage.
define top_stage
$(TOP_BUILD)/$(1).stamp: $(TOP_FLOW)/$(1).tcl $(TOP_FLOW)/common.tcl constraints/hpe_top.sdc \
  $(ROUTED_VIEWS)/hpe_part_slow.lib $(ROUTED_VIEWS)/hpe_part_fast.lib $(2) FORCE
	$$(call write_stamp,$(1)$(if $(3), $(3)))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "hpe_top: $(1)"
	@start=$$$$(date +%s); $$(TOP_ENV) $(if $(3),TOP_CORNERS="$(3)") openroad -no_init -threads $$(TOP_THREADS) -exit $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	  echo "hpe_top: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@! grep -m 3 "STA-0200" $(TOP_BUILD)/logs/$(1).log \
	  || { echo "hpe_top: the partition views do not match the netlist, run views-part"; rm $$@; exit 1; }
endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth.v $(ROUTED_VIEWS)/hpe_part.lef))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,scan,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/scan.odb))
$(eval $(call top_stage,cts,$(TOP_BUILD)/place.odb flow/clock_leaves.tcl))
$(eval $(call top_stage,hold,$(TOP_BUILD)/cts.odb,fast))
$(eval $(call top_stage,balance,$(TOP_BUILD)/hold.odb $(TOP_FLOW)/routing.tcl))
$(eval $(call top_stage,groute,$(TOP_BUILD)/balance.odb $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/setup_nets.tcl $(TOP_FLOW)/weak_drivers.tcl))
$(eval $(call top_stage,ghold,$(TOP_BUILD)/groute.odb $(TOP_FLOW)/routing.tcl flow/eco_nets.tcl,fast))
$(eval $(call top_stage,route,$(TOP_BUILD)/ghold.odb $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/pin_tracks.tcl,slow))

# ECO
# Two rounds on the routed top (eco.tcl), each in a session of one corner,
# on the extracted wires and the views of the partition's final database
# (ECO_VIEWS, the same as PART_VIEWS unless named, where the stages before it
# read ROUTED_VIEWS): port registers on the
# routed clock, slew and setup at the slow corner (route to eco1), then hold
# at the fast corner (eco1 to eco).
# Extraction runs in a session of its own, since it drops the router's
# patches. The default, TOP_ECO=hold, repairs slew and setup by Vt swaps,
# which route nothing, and puts a delay cell at each hold endpoint under its
# margin, at SS in the setup round and at FF in the hold round, and routes
# those nets. TOP_ECO=vt makes the swaps alone and routes nothing (it built
# top-final-11); TOP_ECO=0 saves the routed top through both rounds unchanged.
ECO_VIEWS ?= $(PART_VIEWS)
TOP_ECO ?= hold
TOP_ECO_CLOCK ?= 1

# $(1) stage to extract
define top_extract
$(TOP_BUILD)/extract_$(1).stamp: $(TOP_BUILD)/$(1).odb $(TOP_FLOW)/extract.tcl $(TOP_FLOW)/common.tcl FORCE
	$$(call write_stamp,extract $(1))

$(TOP_BUILD)/$(1).spef: $(TOP_BUILD)/extract_$(1).stamp
	$$(TOP_ENV) EXTRACT_STAGE=$(1) TOP_CORNERS=slow openroad -no_init -threads $$(TOP_THREADS) -exit $(TOP_FLOW)/extract.tcl \
	  > $(TOP_BUILD)/logs/extract_$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/extract_$(1).log; exit 1; }
endef

# $(1) round, $(2) stage it starts from, $(3) stage it writes, $(4) corner
define top_eco
$(TOP_BUILD)/$(3).stamp: $(TOP_FLOW)/eco.tcl flow/eco_nets.tcl $(TOP_FLOW)/common.tcl $(TOP_FLOW)/routing.tcl $(TOP_FLOW)/pin_tracks.tcl \
  $(TOP_FLOW)/setup_nets.tcl constraints/hpe_top.sdc $(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(2).spef $(ECO_VIEWS)/hpe_part_$(4).lib FORCE
	$$(call write_stamp,eco $(1) $(4) $$(TOP_ECO) $$(TOP_ECO_CLOCK))

$(TOP_BUILD)/$(3).odb: $(TOP_BUILD)/$(3).stamp
	@echo "hpe_top: eco, $(1) round"
	@start=$$$$(date +%s); $$(TOP_ENV) PART_VIEWS=$$(ECO_VIEWS) TOP_ECO=$$(TOP_ECO) TOP_ECO_CLOCK=$$(TOP_ECO_CLOCK) ECO_ROUND=$(1) TOP_CORNERS=$(4) openroad -no_init \
	  -threads $$(TOP_THREADS) -exit $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/logs/$(3).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(3).log; exit 1; }; \
	  echo "hpe_top: eco, $(1) round took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call top_extract,route))
$(eval $(call top_eco,setup,route,eco1,slow))
$(eval $(call top_extract,eco1))
$(eval $(call top_eco,hold,eco1,eco,fast))
$(eval $(call top_extract,eco))

$(eval $(call top_stage,final,$(TOP_BUILD)/eco.odb))

# REPORTS
$(TOP_BUILD)/reports/place_slow.rpt: $(TOP_BUILD)/place.odb $(TOP_FLOW)/report.tcl
	$(TOP_ENV) REPORT_STAGE=place REPORT_CORNER=slow openroad -no_init -threads $(TOP_THREADS) \
	  -exit $(TOP_FLOW)/report.tcl > $(TOP_BUILD)/logs/report_place_slow.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_place_slow.log; exit 1; }
	@grep -h "^report:" $@

$(TOP_BUILD)/reports/place_fast.rpt: $(TOP_BUILD)/place.odb $(TOP_FLOW)/report.tcl
	$(TOP_ENV) REPORT_STAGE=place REPORT_CORNER=fast openroad -no_init -threads $(TOP_THREADS) \
	  -exit $(TOP_FLOW)/report.tcl > $(TOP_BUILD)/logs/report_place_fast.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_place_fast.log; exit 1; }
	@grep -h "^report:" $@

$(TOP_BUILD)/reports/place_route.rpt: $(TOP_BUILD)/place.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/routing.tcl
	$(TOP_ENV) REPORT_STAGE=place REPORT_CORNER=slow REPORT_ROUTE=1 openroad -no_init -threads $(TOP_THREADS) \
	  -exit $(TOP_FLOW)/report.tcl > $(TOP_BUILD)/logs/report_place_route.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_place_route.log; exit 1; }
	grep -A12 "Final congestion report" $(TOP_BUILD)/logs/report_place_route.log > $@

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(TOP_FLOW)/picture.tcl
	PICTURE_DB=$(TOP_BUILD)/place.odb PICTURE=$@ openroad -no_init -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/picture.log; exit 1; }

# $(1) stage, $(2) corner
define top_report
$(TOP_BUILD)/reports/$(1)_$(2).rpt: $(TOP_BUILD)/$(1).odb $(TOP_FLOW)/report.tcl
	$$(TOP_ENV) REPORT_STAGE=$(1) REPORT_CORNER=$(2) openroad -no_init -threads $$(TOP_THREADS) \
	  -exit $(TOP_FLOW)/report.tcl > $(TOP_BUILD)/logs/report_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/report_$(1)_$(2).log; exit 1; }
	@grep -h "^report:" $$@
endef

$(foreach stage,cts hold groute ghold,$(foreach corner,slow fast,$(eval $(call top_report,$(stage),$(corner)))))

# PARTITION PORT SKEW
# The clock skew of every register pair across a partition pin, one corner a
# session, on placement estimates.
define top_skew
$(TOP_BUILD)/reports/$(1)_$(2)_skew.rpt: $(TOP_BUILD)/$(1).odb $(TOP_FLOW)/skew.tcl
	$$(TOP_ENV) REPORT_STAGE=$(1) REPORT_CORNER=$(2) TOP_CORNERS=$(2) openroad -no_init -threads $$(TOP_THREADS) \
	  -exit $(TOP_FLOW)/skew.tcl > $(TOP_BUILD)/logs/skew_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/skew_$(1)_$(2).log; exit 1; }
	@grep -h "^skew:" $$@
endef

$(foreach stage,cts hold groute ghold final,$(foreach corner,slow fast,$(eval $(call top_skew,$(stage),$(corner)))))

# GDS
# The partitions' layout is merged where the partition has written it. Until
# then they stay empty cells of the abstract's size.
TOP_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PART_VIEWS)/hpe_part.lef
TOP_GDS = $(foreach vt,L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_GDS_FILE = $(wildcard $(PART_BUILD)/final.gds)

$(TOP_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(TOP_LEFS)
	/usr/bin/python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt FORCE
	$(call write_stamp,gds $(PART_GDS_FILE))
	@sha256sum $(PART_GDS_FILE) /dev/null >> $@.new 2>/dev/null; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	GDS_ALLOW_EMPTY='$(if $(PART_GDS_FILE),fakeram.*,hpe_part|fakeram.*)' klayout -zz -rd design_name=hpe_top \
	  -rd in_def=$(realpath $(TOP_BUILD))/final.def -rd in_files="$(TOP_GDS) $(PART_GDS_FILE)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }

# The DEF drawing shows only the grid over the partitions, so the final picture
# is drawn like the placed one.
$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb $(TOP_FLOW)/picture.tcl
	PICTURE_DB=$(TOP_BUILD)/final.odb PICTURE=$@ openroad -no_init -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/final_picture.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/final_picture.log; exit 1; }

.PHONY: cts-top route-top final-top
cts-top: $(TOP_BUILD)/hold.odb $(TOP_BUILD)/reports/hold_slow.rpt $(TOP_BUILD)/reports/hold_fast.rpt \
  $(TOP_BUILD)/reports/cts_slow_skew.rpt $(TOP_BUILD)/reports/cts_fast_skew.rpt
route-top: $(TOP_BUILD)/route.odb $(TOP_BUILD)/reports/groute_slow.rpt $(TOP_BUILD)/reports/groute_fast.rpt $(TOP_BUILD)/reports/ghold_slow.rpt
# The hand-off SPEF is the extraction of the final top's ECO database. In
# top-final-9 it was not built with the final database, and make handoff
# read the SPEF of the run before it (73,847 drivers unannotated).
final-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_BUILD)/eco.spef

.PHONY: floorplan-top place-top groute-top
floorplan-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/place_slow.rpt \
  $(TOP_BUILD)/reports/place_fast.rpt $(TOP_BUILD)/place.png
groute-top: $(TOP_BUILD)/reports/place_route.rpt
