# PLATFORM
export PLATFORM = asap7
# Threads of every partition stage, pinned so that a run repeats.
NUM_CORES = 12

# MEMORIES
MEMORY_LIST = build/memories/memories.mk
-include $(MEMORY_LIST)

memory_lefs = $(foreach memory,$(1),$(MEMORY_LEF.$(memory)))
memory_libs = $(foreach memory,$(1),$(MEMORY_LIB.$(memory)))

# CELLS
# The platform sets DONT_USE_CELLS itself, so the list is passed on make's command line.
# DFFHQx4 has no scan twin, and synthesis is held to LVT so that SLVT only enters
# by the Vt swap of timing repair, where a path needs it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
STDCELL_VTS = L SL

# LIBRARIES FOR THE OWN STAGES
TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
STDCELL_LEFS = $(foreach vt,$(STDCELL_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
stdcell_libs = $(filter-out %FAKE.lib,$(foreach vt,$(STDCELL_VTS),$(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_*.lib*))))

# HPE_PART
# The partition's own sources, as its design file lists them, so that a change to the
# top's RTL does not synthesise the partition again.
HPE_PART_RTL ?= $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("designs/hpe_part.json"))["files"]))')
HPE_PART_MEMORIES = fakeram_256x64 fakeram7_128x64
