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
	$(PYTHON) scripts/check_floorplan.py trig_channel build/flow/trig_channel/6_final.odb --chains || status=1; \
	$(PYTHON) scripts/check_floorplan.py trig_top build/flow/trig_top/6_final.odb --chains || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	exit $$status

# SPARE CELLS
# Count, ties, places and cover of both levels' spares on their final databases, with the integration tables
SPARE_OUT := build/spares
.PHONY: spares
spares:
	mkdir -p $(SPARE_OUT)
	status=0; \
	for level in trig_channel trig_top; do \
	  $(PYTHON) scripts/spare_cells.py $$level build/flow/$$level/6_final.odb --table $(SPARE_OUT)/$$level.rst \
	    > $(SPARE_OUT)/$$level.log 2>&1 || status=1; \
	  tail -1 $(SPARE_OUT)/$$level.log; \
	done; \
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

# Both levels' chains on their final databases, since their tree stages stitch them again
scan-chains:
	$(PYTHON) scripts/check_floorplan.py trig_channel build/flow/trig_channel/6_final.odb --chains
	$(PYTHON) scripts/check_floorplan.py trig_top build/flow/trig_top/6_final.odb --chains

scan-shift-placed:
	$(PYTHON) scripts/scan_shift.py --placed

# HOLD BUFFERS
# Each level's hold buffers by class and by the stage that inserted them (the tree's repair, global route, and the
# final database, which takes the partition's routed ECO), and the share of its scan hops that carry one on the final
# database with sign-off's parasitics at FF, against release 1.5's targets: at most 10% above release 1.3's 1,257 in
# the partition and 470 at the top, at most 10% of the hops at either level, and setup at SS, as sign-off measured
# it, no more than 5 ps below release 1.3's +110.4 ps in the partition and +42.7 ps at the top.
HOLD_OUT := build/hold
HOLD_MAX_trig_channel := 1383
HOLD_MAX_trig_top := 517
HOLD_CHAINS_trig_channel := 0 1 2 3 4
HOLD_CHAINS_trig_top := 20 21 22
HOLD_JSON_trig_channel := designs/trig_channel.json
HOLD_JSON_trig_top := design.json
SETUP_MIN_NS_trig_channel := 0.1054
SETUP_MIN_NS_trig_top := 0.0377
HOLD_TCL := openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
.PHONY: hold-report
hold-report:
	status=0; \
	$(MAKE) --no-print-directory hold-report-trig_channel || status=1; \
	$(MAKE) --no-print-directory hold-report-trig_top || status=1; \
	for level in trig_channel:$(SETUP_MIN_NS_trig_channel) trig_top:$(SETUP_MIN_NS_trig_top); do \
	  $(PYTHON) -c 'import json, sys; level, bound = sys.argv[1].split(":"); bound = float(bound); \
	    s = json.load(open(f"build/signoff/{level}/report.json"))["figures"]["setup_slack_func_SS_ns"]; \
	    print(f"SETUP {level} SS {s * 1000:+.1f} ps"); sys.exit(0 if s >= bound else f"SETUP FAIL {level}: under {bound * 1000:+.1f} ps")' \
	    $$level || status=1; \
	done; \
	exit $$status

hold-report-%: FORCE
	mkdir -p $(HOLD_OUT)/$*
	status=0; dir=build/flow/$*; out=$(HOLD_OUT)/$*; \
	HOLD_ODB=$$dir/4_2_repair.odb HOLD_STAGE=tree HOLD_LIST=$$out/tree.txt $(HOLD_TCL) > $$out/buffers_4_2_repair.log 2>&1 \
	  || status=1; \
	HOLD_ODB=$$dir/5_1_grt.odb HOLD_STAGES="tree=$$out/tree.txt" HOLD_STAGE=grt HOLD_LIST=$$out/grt.txt $(HOLD_TCL) \
	  > $$out/buffers_5_1_grt.log 2>&1 || status=1; \
	HOLD_MAX=$(HOLD_MAX_$*) HOLD_ODB=$$dir/6_final.odb HOLD_STAGES="tree=$$out/tree.txt grt=$$out/grt.txt" HOLD_STAGE=eco \
	  HOLD_LIST=$$out/final.txt $(HOLD_TCL) > $$out/buffers_6_final.log 2>&1 || status=1; \
	grep '^HOLD' $$out/buffers_6_final.log | sed "s/^/$* 6_final /"; \
	LEVEL=$* BUILD_DIR=$$dir DESIGN_JSON=$(HOLD_JSON_$*) SIGNOFF_MODE=flow CORNERS="SS FF" HOLD_CORNER=FF \
	  HOLD_CHECKPOINT=6_final HOLD_PARASITICS=spef HOLD_SPEF_DIR=build/signoff/$*/parasitics \
	  HOLD_CHAINS="$(HOLD_CHAINS_$*)" HOLD_OUT=$$out/final openroad -no_init -no_splash -exit scripts/hold_paths.tcl \
	  > $$out/paths_final.log 2>&1 || status=1; \
	$(PYTHON) scripts/hold_causes.py $$out/final $(foreach bit,$(HOLD_CHAINS_$*),--chain $(bit)) --max-hop-pct 10 \
	  --csv $$out/final.csv > $$out/causes_final.log 2>&1 || status=1; \
	grep -v '^ ' $$out/causes_final.log | sed "s/^/$* /"; \
	exit $$status

# PINS
# Each level's pins against a released abstract (LEF_BEFORE and TOP_LEF_BEFORE=path) and its committed pin order: the
# abstract's outline and pin shapes, and the pin order as written from the final database, must come out unchanged.
PIN_OUT := build/pins
.PHONY: pin-check
pin-check:
	@test -n "$(LEF_BEFORE)" || { echo "PIN CHECK FAIL: LEF_BEFORE names no released abstract"; exit 1; }
	@test -n "$(TOP_LEF_BEFORE)" || { echo "PIN CHECK FAIL: TOP_LEF_BEFORE names no released abstract"; exit 1; }
	mkdir -p $(PIN_OUT)
	$(PYTHON) scripts/lef_pins.py $(LEF_BEFORE) build/flow/trig_channel/trig_channel.lef
	$(PYTHON) scripts/pin_order.py build/flow/trig_channel/6_final.odb $(PIN_OUT)/pin_order_trig_channel.csv
	tail -n +2 doc/pin_order_trig_channel.csv > $(PIN_OUT)/committed.csv
	tail -n +2 $(PIN_OUT)/pin_order_trig_channel.csv > $(PIN_OUT)/built.csv
	diff $(PIN_OUT)/committed.csv $(PIN_OUT)/built.csv && echo "PIN ORDER UNCHANGED: doc/pin_order_trig_channel.csv"
	$(PYTHON) scripts/lef_pins.py $(TOP_LEF_BEFORE) build/views/trig_top/trig_top.lef
	$(PYTHON) scripts/pin_order.py build/flow/trig_top/6_final.odb $(PIN_OUT)/pin_order_trig_top.csv
	tail -n +2 doc/pin_order_trig_top.csv > $(PIN_OUT)/committed_top.csv
	tail -n +2 $(PIN_OUT)/pin_order_trig_top.csv > $(PIN_OUT)/built_top.csv
	diff $(PIN_OUT)/committed_top.csv $(PIN_OUT)/built_top.csv && echo "PIN ORDER UNCHANGED: doc/pin_order_trig_top.csv"
