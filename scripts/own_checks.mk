PYTHON ?= python3

.PHONY: own-checks reset-xcheck flat-timing flat-timing-placed view-check scan-shift scan-shift-placed scan-chains

# OWN CHECKS
# Every check runs even when an earlier one fails, so one miss does not hide the others.
own-checks:
	status=0; \
	$(PYTHON) scripts/reset_xcheck.py || status=1; \
	$(PYTHON) scripts/flat_timing.py || status=1; \
	$(PYTHON) scripts/view_check.py || status=1; \
	$(PYTHON) scripts/scan_shift.py || status=1; \
	$(PYTHON) scripts/check_floorplan.py trig_top build/flow/trig_top/6_final.odb --chains || status=1; \
	exit $$status

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py

# Routed netlists and extracted parasitics, from sign-off's outputs of both levels
flat-timing:
	$(PYTHON) scripts/flat_timing.py

# Placed databases with estimated parasitics and ideal clocks, while no routed database exists
flat-timing-placed:
	$(PYTHON) scripts/flat_timing.py --placed

# The top on the partition's views against flat timing's boundary table, and the model against the partition alone
view-check:
	$(PYTHON) scripts/view_check.py

scan-shift:
	$(PYTHON) scripts/scan_shift.py

# The top's chains on its final database, since the tree stage stitches them again
scan-chains:
	$(PYTHON) scripts/check_floorplan.py trig_top build/flow/trig_top/6_final.odb --chains

scan-shift-placed:
	$(PYTHON) scripts/scan_shift.py --placed

# HOLD BUFFERS
# The top's hold buffers by class after the tree's repair, at global route and on the final database, and the share
# of its scan hops that carry one on the final database with sign-off's parasitics, against release 1.2's targets: at
# most half of release 1.1's 4,264 buffers, and at most 10% of the hops.
HOLD_OUT := build/hold
TOP_DIR := build/flow/trig_top
.PHONY: hold-report
hold-report:
	mkdir -p $(HOLD_OUT)
	status=0; \
	for stage in 4_2_repair 5_1_grt; do \
	  HOLD_ODB=$(TOP_DIR)/$$stage.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl \
	    > $(HOLD_OUT)/buffers_$$stage.log 2>&1 || status=1; grep '^HOLD' $(HOLD_OUT)/buffers_$$stage.log | sed "s/^/$$stage /"; \
	done; \
	HOLD_MAX=2132 HOLD_ODB=$(TOP_DIR)/6_final.odb openroad -no_init -no_splash -exit scripts/hold_buffers.tcl \
	  > $(HOLD_OUT)/buffers_6_final.log 2>&1 || status=1; grep '^HOLD' $(HOLD_OUT)/buffers_6_final.log | sed "s/^/6_final /"; \
	LEVEL=trig_top BUILD_DIR=$(TOP_DIR) DESIGN_JSON=design.json SIGNOFF_MODE=flow CORNERS="SS FF" HOLD_CORNER=FF \
	  HOLD_CHECKPOINT=6_final HOLD_PARASITICS=spef HOLD_SPEF_DIR=build/signoff/trig_top/parasitics \
	  HOLD_CHAINS="20 21 22" HOLD_OUT=$(HOLD_OUT)/final openroad -no_init -no_splash -exit scripts/hold_paths.tcl \
	  > $(HOLD_OUT)/paths_final.log 2>&1 || status=1; \
	$(PYTHON) scripts/hold_causes.py $(HOLD_OUT)/final --chain 20 --chain 21 --chain 22 --max-hop-pct 10 \
	  --csv $(HOLD_OUT)/final.csv || status=1; \
	exit $$status
