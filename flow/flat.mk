# FLAT TIMING
# Each level's netlist and parasitics as the sign-off command writes them under
# its output folder. The top is also timed alone with the partition's views, and
# the partition alone, so that every flat figure has the level's own beside it.
FLAT_BUILD = build/flat
FLAT_THREADS = 4
FLAT_TIMEOUT = 1800
FLAT_PART_OUT ?= build/signoff/hpe_part
FLAT_TOP_OUT ?= build/signoff/hpe_top
FLAT_PART_NETLIST ?= $(FLAT_PART_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PART_PARASITICS ?= $(FLAT_PART_OUT)/parasitics
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_OUT)/parasitics
FLAT_PART_VIEWS ?= build/hpe_part/views
FLAT_TOP_SDC ?= constraints/hpe_top.sdc
FLAT_PART_SDC ?= constraints/hpe_part.sdc

FLAT_CORNERS = SS TT FF
FLAT_MODES = func shift
FLAT_PARTITIONS = 8
FLAT_PATHS = 10

FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_cell_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(FLAT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
flat_view = $(FLAT_PART_VIEWS)/hpe_part_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib

FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_ENV = FLAT_OUT=$(FLAT_BUILD)/run FLAT_PARTITIONS=$(FLAT_PARTITIONS) FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_MEMORIES="$(HPE_PART_MEMORIES)" FLAT_MEMORY_LIBS="$(call memory_libs,$(HPE_PART_MEMORIES))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	FLAT_TOP_SDC=$(FLAT_TOP_SDC) FLAT_PART_SDC=$(FLAT_PART_SDC)

# $(1) session (part, top or flat), $(2) corner, $(3) mode
define flat_session
	@$(FLAT_ENV) FLAT_SESSION=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) \
		FLAT_CELL_LIBS="$(call flat_cell_libs,$(2))" FLAT_PART_VIEW=$(call flat_view,$(2)) \
		FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef FLAT_PART_SPEF=$(FLAT_PART_PARASITICS)/$(2).spef \
		$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/run/logs/$(1)_$(2)_$(3).log 2>&1; \
		status=$$?; grep "^flat_timing:" $(FLAT_BUILD)/run/logs/$(1)_$(2)_$(3).log; \
		test $$status -eq 0 || { grep -v "^flat_timing:" $(FLAT_BUILD)/run/logs/$(1)_$(2)_$(3).log | tail -n 5; \
			echo "check-flat: FAIL the $(1) session at $(2) $(3) exited with $$status"; exit 1; }; \
		grep -q "^flat_timing: $(1)_$(2)_$(3) done" $(FLAT_BUILD)/run/logs/$(1)_$(2)_$(3).log \
			|| { echo "check-flat: FAIL the $(1) session at $(2) $(3) ended without its last section"; exit 1; }

endef

.PHONY: check-flat
check-flat:
	@rm -rf $(FLAT_BUILD)/run
	@mkdir -p $(FLAT_BUILD)/run/logs
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(foreach session,part top flat,$(call flat_session,$(session),$(corner),$(mode)))))
	@$(FLAT_ENV) FLAT_SESSION=summary FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" \
		$(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/run/summary.txt 2>&1; \
		status=$$?; cat $(FLAT_BUILD)/run/summary.txt; \
		test $$status -eq 0 || { echo "check-flat: FAIL"; exit 1; }; \
		grep -q "^flat_timing: PASS" $(FLAT_BUILD)/run/summary.txt || { echo "check-flat: FAIL no PASS line"; exit 1; }
