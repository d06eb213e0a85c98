# TOP FLOORPLAN
# The power grid stage's database holds the floorplan and the grid, and the
# routing script is read for the layers that the database does not keep.
FLOORPLAN_TOP_DB ?= build/hpe_top/pdn.odb
FLOORPLAN_TOP_ROUTING ?= flow/hpe_top/routing.tcl

.PHONY: check-floorplan-top
check-floorplan-top: $(FLOORPLAN_TOP_DB)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=$(FLOORPLAN_TOP_DB) TOP_ROUTING=$(FLOORPLAN_TOP_ROUTING) \
		$(CHECK_OPENROAD) scripts/check_floorplan_top.tcl > $(CHECKS_DIR)/floorplan_top.log 2>&1; \
		status=$$?; grep "^check_floorplan_top:\|^\[ERROR\|^Error" $(CHECKS_DIR)/floorplan_top.log; \
		test $$status -eq 0 || { echo "check-floorplan-top: FAIL openroad exited with $$status"; exit 1; }; \
		grep -q "^check_floorplan_top: PASS" $(CHECKS_DIR)/floorplan_top.log || { echo "check-floorplan-top: FAIL no PASS line"; exit 1; }
