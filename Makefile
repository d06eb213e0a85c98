include flow/common.mk

BUILD = build
PART = $(BUILD)/hpe_part
PYTHON = /usr/bin/python3
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: memories synth-part floorplan-part place-part cts-part groute-part route-part eco-part final-part check-withdrawn check-floorplan-part
FORCE:

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, never on dates alone.
# Its stamp holds their hashes and is rewritten only when they differ.
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# MEMORY LIST
MEMORY_SOURCES = $(sort $(wildcard $(ASAP7_DIR)/lef/fakeram*.lef $(ASAP7_DIR)/lib/NLDM/fakeram*.lib))

memories: $(MEMORY_LIST)

$(BUILD)/memories/inputs.stamp: FORCE
	$(call update_stamp,scripts/memory_list.py $(MEMORY_SOURCES))

$(MEMORY_LIST): $(BUILD)/memories/inputs.stamp
	$(PYTHON) scripts/memory_list.py --out $(BUILD)/memories

# WITHDRAWN MEMORY
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $$(find -L $(BUILD)/ \( -name '*.v' -o -name '*.def' -o -name '*.gds' -o -name '*.gds.gz' \) -type f | sort)

# HPE_PART SETTINGS
PART_LEFS = $(TECH_LEF) $(STDCELL_LEFS) $(call memory_lefs,$(HPE_PART_MEMORIES))
PART_SLOW_LIBS = $(call stdcell_libs,SS)
PART_FAST_LIBS = $(call stdcell_libs,FF)
PART_MEMORY_LIBS = $(call memory_libs,$(HPE_PART_MEMORIES))
PART_SDC = constraints/hpe_part.sdc
PART_SESSION = flow/hpe_part/session.tcl $(PART_SDC)
PART_ENV = PART_DIR=$(PART) TECH_LEF="$(TECH_LEF)" PART_LEFS="$(PART_LEFS)" \
	SLOW_LIBS="$(PART_SLOW_LIBS)" FAST_LIBS="$(PART_FAST_LIBS)" \
	MEMORY_LIBS="$(PART_MEMORY_LIBS)" PART_SDC=$(PART_SDC) PART_INTAKE_TREE=$(PART_INTAKE_TREE)
ORFS_PART = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/hpe_part/config.mk \
	WORK_HOME=$(PART)/orfs NUM_CORES=$(NUM_CORES) HPE_PART_RTL="$(HPE_PART_RTL)" \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS_PART_RESULTS = $(PART)/orfs/results/asap7/hpe_part/base

# HPE_PART SYNTHESIS
synth-part: $(PART)/synth.v

$(PART)/synth.stamp: FORCE $(MEMORY_LIST)
	$(call update_stamp,$(HPE_PART_RTL) flow/common.mk flow/hpe_part/config.mk $(MEMORY_LIST) $(PART_LEFS) $(PART_SLOW_LIBS) $(PART_MEMORY_LIBS),$(HPE_PART_RTL) $(SYNTH_DONT_USE))

$(PART)/synth.v: $(PART)/synth.stamp
	test -n "$(HPE_PART_RTL)"
	rm -rf $(PART)/orfs
	$(ORFS_PART) synth
	cp $(ORFS_PART_RESULTS)/1_2_yosys.v $@
	cp $(PART)/orfs/reports/asap7/hpe_part/base/synth_stat.txt $(PART)/synth_stat.txt

# HPE_PART FLOORPLAN, POWER GRID AND SCAN
floorplan-part: $(PART)/scan.odb

$(PART)/floorplan.stamp: FORCE $(PART)/synth.v
	$(call update_stamp,$(PART)/synth.v flow/hpe_part/floorplan.tcl $(PART_SESSION) $(PART_LEFS) $(PART_SLOW_LIBS) $(PART_FAST_LIBS) $(PART_MEMORY_LIBS),$(NUM_CORES))

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/floorplan.log flow/hpe_part/floorplan.tcl

$(PART)/pdn.stamp: FORCE $(PART)/floorplan.odb
	$(call update_stamp,$(PART)/floorplan.odb flow/hpe_part/pdn.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/pdn.odb: $(PART)/pdn.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/pdn.log flow/hpe_part/pdn.tcl

$(PART)/scan.stamp: FORCE $(PART)/pdn.odb
	$(call update_stamp,$(PART)/pdn.odb flow/hpe_part/scan.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/scan.odb: $(PART)/scan.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/scan.log flow/hpe_part/scan.tcl

# HPE_PART PLACEMENT
place-part: $(PART)/place.odb $(PART)/place.png

# PART_INTAKE_TREE=1 holds the intake registers beside the broadcast pins and gives
# each lane select a buffer per segment of the pin band (part-place-9). With 2 the
# port buffers of the broadcast data inputs are also delay cells (part-place-10), and
# the intake meets setup at the global route (part-groute-17: +39.5 ps against -25.1 ps
# with 0). 0 leaves the intake to global placement and the repair.
PART_INTAKE_TREE ?= 2
PART_INTAKE_FILES = $(if $(filter-out 0,$(PART_INTAKE_TREE)),flow/hpe_part/intake_tree.tcl)

$(PART)/place.stamp: FORCE $(PART)/scan.odb
	$(call update_stamp,$(PART)/scan.odb flow/hpe_part/place.tcl $(PART_INTAKE_FILES) $(PART_SESSION),$(NUM_CORES) $(PART_INTAKE_TREE))

$(PART)/place.odb: $(PART)/place.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/place.log flow/hpe_part/place.tcl

$(PART)/place.png: $(PART)/place.odb
	klayout -zz -r scripts/layout_picture.py -rd design=$(PART)/place.def -rd lefs="$(PART_LEFS)" -rd image=$@

FLOORPLAN_PART_DB ?= $(PART)/place.odb

check-floorplan-part: $(FLOORPLAN_PART_DB)
	$(PART_ENV) CHECK_DESIGN=$(FLOORPLAN_PART_DB) $(OPENROAD) -log $(PART)/check_floorplan.log scripts/check_floorplan.tcl

# HPE_PART CLOCK TREE AND GLOBAL ROUTE
cts-part: $(PART)/cts.odb

$(PART)/cts.stamp: FORCE $(PART)/place.odb
	$(call update_stamp,$(PART)/place.odb flow/hpe_part/cts.tcl flow/clock_leaves.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/cts.odb: $(PART)/cts.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/cts.log flow/hpe_part/cts.tcl

groute-part: $(PART)/groute.odb

$(PART)/groute.stamp: FORCE $(PART)/cts.odb
	$(call update_stamp,$(PART)/cts.odb flow/hpe_part/groute.tcl flow/hpe_part/clock_cells.tcl flow/eco_nets.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/groute.odb: $(PART)/groute.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/groute.log flow/hpe_part/groute.tcl

# HPE_PART DETAILED ROUTE AND ECO
route-part: $(PART)/route.odb

$(PART)/route.stamp: FORCE $(PART)/groute.odb
	$(call update_stamp,$(PART)/groute.odb flow/hpe_part/route.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/route.odb: $(PART)/route.stamp
	$(PART_ENV) NUM_CORES=$(NUM_CORES) $(OPENROAD) -log $(PART)/route.log flow/hpe_part/route.tcl

eco-part: $(PART)/eco.odb

# The ECO repairs slew, setup and hold on the routed block and routes the changed nets
# again (part-final-5: 185 nets, no marker left after its seventh round, 64 slew misses
# down to one). PART_ECO=0 only takes out the supply shapes at router markers. On
# part-route-4 the ECO's detailed route had stopped with DRT-1231.
# PART_ECO=vt repairs by swaps between LVT and SLVT twins alone and routes nothing:
# with the intake tree, each detailed route pass of the full ECO went over the whole
# block at about 26 minutes (part-route-9), against 2 h 21 min for the first route.
PART_ECO ?= vt

$(PART)/eco.stamp: FORCE $(PART)/route.odb
	$(call update_stamp,$(PART)/route.odb flow/hpe_part/extract.tcl flow/hpe_part/eco.tcl flow/eco_nets.tcl flow/hpe_part/clock_cells.tcl $(PART_SESSION),$(NUM_CORES) eco $(PART_ECO))

# Extraction runs in a session of its own, since it drops the router's patches. The
# ECO runs twice, each round on the extraction of the one before. The routed block's
# extraction also gives the views that the top is built on.
$(PART)/route.spef: $(PART)/route.odb
	$(PART_ENV) EXTRACT_STAGE=route $(OPENROAD) -log $(PART)/extract.log flow/hpe_part/extract.tcl

$(PART)/eco.odb: $(PART)/eco.stamp $(PART)/route.spef
	$(PART_ENV) NUM_CORES=$(NUM_CORES) PART_ECO=$(PART_ECO) ECO_FROM=route ECO_TO=eco1 $(OPENROAD) -log $(PART)/eco1.log flow/hpe_part/eco.tcl
	$(PART_ENV) EXTRACT_STAGE=eco1 $(OPENROAD) -log $(PART)/extract_eco1.log flow/hpe_part/extract.tcl
	$(PART_ENV) NUM_CORES=$(NUM_CORES) PART_ECO=$(PART_ECO) ECO_FROM=eco1 ECO_TO=eco $(OPENROAD) -log $(PART)/eco.log flow/hpe_part/eco.tcl

# Nets whose wires miss a pin after the ECO are found on its extraction and routed
# again (flow/hpe_part/reconnect.tcl).
$(PART)/reconnect.stamp: FORCE $(PART)/eco.odb
	$(call update_stamp,$(PART)/eco.odb flow/hpe_part/extract.tcl flow/hpe_part/reconnect.tcl flow/open_nets.tcl flow/eco_nets.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/reconnect.odb: $(PART)/reconnect.stamp
	$(PART_ENV) EXTRACT_STAGE=eco $(OPENROAD) -log $(PART)/extract_eco.log flow/hpe_part/extract.tcl
	$(PART_ENV) NUM_CORES=$(NUM_CORES) $(OPENROAD) -log $(PART)/reconnect.log flow/hpe_part/reconnect.tcl

# HPE_PART FINAL DATABASE AND GDS
PART_GDS = $(foreach vt,$(STDCELL_VTS),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final-part: $(PART)/final.gds $(PART)/final.png

$(PART)/final.stamp: FORCE $(PART)/reconnect.odb
	$(call update_stamp,$(PART)/reconnect.odb flow/hpe_part/final.tcl flow/open_nets.tcl $(PART_SESSION),$(NUM_CORES))

$(PART)/final.odb: $(PART)/final.stamp
	$(PART_ENV) $(OPENROAD) -log $(PART)/final.log flow/hpe_part/final.tcl

$(PART)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(PART_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(PART_LEFS) --reference-dir $(PART)

# The SRAMs have no layout in the platform and stay empty cells, which signoff reads as
# black boxes. The LEF paths in the .lyt count from the DEF's real folder.
$(PART)/final.gds: $(PART)/final.odb $(PART)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hpe_part \
		-rd in_def=$(realpath $(PART))/final.def -rd in_files="$(PART_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(PART)/gds.log 2>&1

$(PART)/final.png: $(PART)/final.odb
	klayout -zz -r scripts/layout_picture.py -rd design=$(PART)/final.def -rd lefs="$(PART_LEFS)" -rd image=$@

include flow/hpe_top/top.mk
include flow/checks.mk
include flow/checks_top.mk
include flow/flat.mk
include flow/handoff.mk

# LANDING CHECKS
# Bench and mutants of the top, the four-state run, the partition through global
# placement with its floorplan, scan shift and withdrawn-memory checks, the top's
# floorplan check, and early sign-off of both levels on
# what CI builds. The partition views for the top's early run come from the placed
# partition and are estimates.
SIGNOFF_CORES = 8

.PHONY: ci bench-top early-part early-top
ci: bench-top check-xprop place-part check-floorplan-part check-scan-part early-part early-top check-floorplan-top check-withdrawn

bench-top:
	signoff run signoff/hpe_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top

early-part: $(PART)/place.odb
	signoff run signoff/hpe_part.toml --early $(PART)/place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_part_early

early-top: $(BUILD)/hpe_top/synth.v views-part
	signoff run signoff/hpe_top.toml --early $(BUILD)/hpe_top/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci_top_early

# SIGN-OFF
# Every level from RTL to GDS, the sign-off command on each, then the project's own
# checks on the final databases. It runs outside CI and takes hours. A failing step
# does not stop the next, and the target fails at the end unless every step passed.
SIGNOFF_STEPS = $(BUILD)/signoff/steps.txt

define signoff_step
	@{ $(2); } && echo "PASS $(1)" >> $(SIGNOFF_STEPS) || echo "FAIL $(1)" >> $(SIGNOFF_STEPS)
endef

.PHONY: signoff
signoff: final-part
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_STEPS)
	$(call signoff_step,signoff-hpe_part,signoff run signoff/hpe_part.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/hpe_part)
	$(MAKE) --no-print-directory views-part PART_DB=$(PART)/final.odb
	$(MAKE) --no-print-directory final-top
	$(call signoff_step,signoff-hpe_top,signoff run signoff/hpe_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/hpe_top)
	$(call signoff_step,check-flat,$(MAKE) --no-print-directory check-flat)
	$(call signoff_step,check-xprop,$(MAKE) --no-print-directory check-xprop)
	$(call signoff_step,check-withdrawn,$(MAKE) --no-print-directory check-withdrawn)
	$(call signoff_step,check-floorplan-part,$(MAKE) --no-print-directory check-floorplan-part FLOORPLAN_PART_DB=$(PART)/final.odb)
	$(call signoff_step,check-scan-part,$(MAKE) --no-print-directory check-scan-part SCAN_PART_DB=$(PART)/final.odb)
	$(call signoff_step,check-scan-top,$(MAKE) --no-print-directory check-scan-top SCAN_PART_DB=$(PART)/final.odb SCAN_TOP_DB=$(BUILD)/hpe_top/final.odb)
	$(call signoff_step,check-slvt,$(MAKE) --no-print-directory check-slvt SLVT_PART_DB=$(PART)/final.odb SLVT_TOP_DB=$(BUILD)/hpe_top/final.odb)
	$(call signoff_step,check-channels,$(MAKE) --no-print-directory check-channels CHANNELS_DB=$(BUILD)/hpe_top/final.odb)
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff HANDOFF_RUN_PART=make-signoff HANDOFF_RUN_TOP=make-signoff)
	$(call signoff_step,check-handoff,$(MAKE) --no-print-directory check-handoff)
	@cat $(SIGNOFF_STEPS)
	@! grep -q "^FAIL" $(SIGNOFF_STEPS)
