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
