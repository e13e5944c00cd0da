PYTHON ?= python3

# ECO1 OWN CHECKS
# Release 1.3's own checks on the ECO'd top: the reset check on the patched RTL, flat timing and the view check with
# the top's sign-off outputs from ECO1_TOP beside the partition's, scan shift through every chain of the top on those
# netlists, and the chains of the ECO's final database. Every check runs even when an earlier one fails. The reset
# check's bench reads CTRL back, so a second run reads STATUS, where an unknown armed flag would show.
ECO1_TOP ?= trig_top_eco1
ECO1_RTL ?= build/eco1/rtl
ECO1_OWN ?= build/own/eco1
ECO1_JOBS ?= 2

.PHONY: eco1-own-checks eco1-hold-report eco1-pin-check

eco1-own-checks:
	mkdir -p $(ECO1_OWN)/chains
	status=0; \
	$(PYTHON) scripts/reset_xcheck.py --override $(ECO1_RTL) --out $(ECO1_OWN)/reset_xcheck || status=1; \
	$(PYTHON) scripts/reset_xcheck.py --level trig_top --read-address 08 --override $(ECO1_RTL) \
	  --out $(ECO1_OWN)/reset_xcheck_status || status=1; \
	$(PYTHON) scripts/flat_timing.py --top $(ECO1_TOP) --jobs $(ECO1_JOBS) --out $(ECO1_OWN)/flat_timing || status=1; \
	$(PYTHON) scripts/view_check.py --top $(ECO1_TOP) --jobs $(ECO1_JOBS) --out $(ECO1_OWN)/view_check || status=1; \
	$(PYTHON) scripts/scan_shift.py --level trig_top --top $(ECO1_TOP) --out $(ECO1_OWN)/scan_shift || status=1; \
	$(PYTHON) scripts/check_floorplan.py trig_top build/flow/$(ECO1_TOP)/6_final.odb --chains \
	  > $(ECO1_OWN)/chains/check_floorplan.log 2>&1 || status=1; \
	cat $(ECO1_OWN)/chains/check_floorplan.log; \
	exit $$status

# HOLD BUFFERS
# As hold-report-% for the top, on the ECO's final database with sign-off's FF parasitics. The ECO starts from
# release 1.3's routed top and keeps its tree and global route, so those stages' lists come from release 1.3's
# databases. OpenROAD reads the top's settings (LEVEL trig_top). The setup target is the ECO's own, release 1.3's
# +42.7 ps less 5 ps.
ECO1_RELEASE := build/flow/trig_top
ECO1_HOLD := $(ECO1_OWN)/hold
ECO1_SETUP_MIN_NS := 0.0377

eco1-hold-report:
	mkdir -p $(ECO1_HOLD)
	status=0; dir=build/flow/$(ECO1_TOP); out=$(ECO1_HOLD); \
	HOLD_ODB=$(ECO1_RELEASE)/4_2_repair.odb HOLD_STAGE=tree HOLD_LIST=$$out/tree.txt $(HOLD_TCL) \
	  > $$out/buffers_4_2_repair.log 2>&1 || status=1; \
	HOLD_ODB=$(ECO1_RELEASE)/5_1_grt.odb HOLD_STAGES="tree=$$out/tree.txt" HOLD_STAGE=grt HOLD_LIST=$$out/grt.txt \
	  $(HOLD_TCL) > $$out/buffers_5_1_grt.log 2>&1 || status=1; \
	HOLD_MAX=$(HOLD_MAX_trig_top) HOLD_ODB=$$dir/6_final.odb HOLD_STAGES="tree=$$out/tree.txt grt=$$out/grt.txt" \
	  HOLD_STAGE=eco HOLD_LIST=$$out/final.txt $(HOLD_TCL) > $$out/buffers_6_final.log 2>&1 || status=1; \
	grep '^HOLD' $$out/buffers_6_final.log | sed "s/^/$(ECO1_TOP) 6_final /"; \
	LEVEL=trig_top BUILD_DIR=$$dir DESIGN_JSON=design.json SIGNOFF_MODE=flow CORNERS="SS FF" HOLD_CORNER=FF \
	  HOLD_CHECKPOINT=6_final HOLD_PARASITICS=spef HOLD_SPEF_DIR=build/signoff/$(ECO1_TOP)/parasitics \
	  HOLD_CHAINS="$(HOLD_CHAINS_trig_top)" HOLD_OUT=$$out/final openroad -no_init -no_splash -exit scripts/hold_paths.tcl \
	  > $$out/paths_final.log 2>&1 || status=1; \
	$(PYTHON) scripts/hold_causes.py $$out/final $(foreach bit,$(HOLD_CHAINS_trig_top),--chain $(bit)) --max-hop-pct 10 \
	  --csv $$out/final.csv > $$out/causes_final.log 2>&1 || status=1; \
	grep -v '^ ' $$out/causes_final.log | sed "s/^/$(ECO1_TOP) /"; \
	$(PYTHON) -c 'import json, sys; s = json.load(open("build/signoff/$(ECO1_TOP)/report.json"))["figures"]["setup_slack_func_SS_ns"]; \
	  print(f"SETUP $(ECO1_TOP) SS {s * 1000:+.1f} ps"); \
	  sys.exit(0 if s >= $(ECO1_SETUP_MIN_NS) else f"SETUP FAIL: under {$(ECO1_SETUP_MIN_NS) * 1000:+.1f} ps")' \
	  || status=1; \
	exit $$status

# PINS
# The ECO'd top's abstract against release 1.3's, and the pin order written from its final database against the
# committed one. Both run even when the first fails.
ECO1_LEF_BEFORE ?= build/views/trig_top/trig_top.lef
ECO1_LEF ?= build/views/$(ECO1_TOP)/trig_top.lef
ECO1_PINS := $(ECO1_OWN)/pins

eco1-pin-check:
	mkdir -p $(ECO1_PINS)
	status=0; \
	$(PYTHON) scripts/lef_pins.py $(ECO1_LEF_BEFORE) $(ECO1_LEF) || status=1; \
	rm -f $(ECO1_PINS)/pin_order_trig_top.csv; \
	$(PYTHON) scripts/pin_order.py build/flow/$(ECO1_TOP)/6_final.odb $(ECO1_PINS)/pin_order_trig_top.csv || status=1; \
	tail -n +2 doc/pin_order_trig_top.csv > $(ECO1_PINS)/committed.csv; \
	if tail -n +2 $(ECO1_PINS)/pin_order_trig_top.csv > $(ECO1_PINS)/built.csv \
	  && diff $(ECO1_PINS)/committed.csv $(ECO1_PINS)/built.csv; then \
	  echo "PIN ORDER UNCHANGED: doc/pin_order_trig_top.csv"; \
	else \
	  echo "PIN ORDER FAIL: $(ECO1_TOP) against doc/pin_order_trig_top.csv"; status=1; \
	fi; \
	exit $$status
