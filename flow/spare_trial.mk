# SPARE TRIAL
# A metal-only edit on each level's final database that uses spare cells alone and changes no function, to show that
# the base can take one: a spare flop on a clk leaf stitched into a chain, two spare inverters in series on a live
# net, and a spare delay cell ahead of a register's D input. It is routed without local repair and checked in build
# folders of its own, outside make signoff, and its databases are not hand-off views. Pinned to eight threads, so
# that the route repeats whatever THREADS is.
.PHONY: spare-trial spare-trial-channel spare-trial-top spare-trial-check-channel spare-trial-check-top
TRIAL_OWN := build/own/spare_trial

spare-trial: spare-trial-channel spare-trial-top
	status=0; \
	$(MAKE) --no-print-directory spare-trial-check-channel || status=1; \
	$(MAKE) --no-print-directory spare-trial-check-top || status=1; \
	exit $$status

# $(1) level, $(2) short name, $(3) design JSON, $(4) setup files and views, $(5) the guides that the base's wires were
# routed on, $(6) the netlists that the scan shift reads, partition first, $(7) the stream's other LEF and $(8) its
# hardened blocks' GDS
define spare_trial
TRIAL_$(1) := $$(BUILD)/$(1)_trial
TRIAL_ENV_$(1) := LEVEL=$(1) BUILD_DIR=$$(TRIAL_$(1)) DESIGN_JSON=$(3) SIGNOFF_MODE=flow THREADS=8 BASE_GUIDE=$(5)

spare-trial-$(2): $$(TRIAL_$(1))/6_final.odb $$(TRIAL_$(1))/6_final.gds

$$(TRIAL_$(1))/trial_1_edit.odb: $$(BUILD)/$(1)/6_final.odb FORCE
	$$(TRIAL_ENV_$(1)) CORNERS="SS FF" $$(STAGE) $(2)-trial-edit $$(FORBID) \
	  --inputs $$< $$(BUILD)/$(1)/6_final.spef $(5) flow/openroad/spare_trial.tcl $(4) \
	  --outputs $$@ $$(TRIAL_$(1))/trial_1_edit.guide $$(TRIAL_$(1))/trial_1_nets.txt \
	  --log $$(TRIAL_$(1))/logs/trial_1_edit.log -- $$(OPENROAD) flow/openroad/spare_trial.tcl
$$(TRIAL_$(1))/trial_1_edit.guide $$(TRIAL_$(1))/trial_1_nets.txt: $$(TRIAL_$(1))/trial_1_edit.odb ;

$$(TRIAL_$(1))/trial_2_route.odb: $$(TRIAL_$(1))/trial_1_edit.odb $$(TRIAL_$(1))/trial_1_edit.guide \
  $$(TRIAL_$(1))/trial_1_nets.txt FORCE
	$$(TRIAL_ENV_$(1)) $$(STAGE) $(2)-trial-route $$(FORBID) \
	  --inputs $$< $$(TRIAL_$(1))/trial_1_edit.guide $$(TRIAL_$(1))/trial_1_nets.txt $(5) \
	  flow/openroad/spare_trial_route.tcl flow/openroad/route_check.tcl $(4) \
	  --outputs $$@ --log $$(TRIAL_$(1))/logs/trial_2_route.log -- $$(OPENROAD) flow/openroad/spare_trial_route.tcl

$$(TRIAL_$(1))/6_final.odb: $$(TRIAL_$(1))/trial_2_route.odb FORCE
	$$(TRIAL_ENV_$(1)) CORNERS="SS FF" FINAL_FROM=trial_2_route $$(STAGE) $(2)-trial-final $$(FORBID) \
	  --inputs $$< flow/openroad/finish.tcl flow/openroad/limits.tcl $(4) \
	  --outputs $$@ $$(TRIAL_$(1))/6_final.def $$(TRIAL_$(1))/6_final.v $$(TRIAL_$(1))/6_final.spef \
	  --log $$(TRIAL_$(1))/logs/6_final.log -- $$(OPENROAD) flow/openroad/finish.tcl
$$(TRIAL_$(1))/6_final.def $$(TRIAL_$(1))/6_final.v $$(TRIAL_$(1))/6_final.spef: $$(TRIAL_$(1))/6_final.odb ;

$$(TRIAL_$(1))/6_final.gds: $$(TRIAL_$(1))/6_final.odb $(8) FORCE
	$$(TRIAL_ENV_$(1)) $$(STAGE) $(2)-trial-gds --inputs $$(TRIAL_$(1))/6_final.def flow/klayout/stream.py $(8) \
	  --outputs $$@ --log $$(TRIAL_$(1))/logs/6_gds.log -- $$(PYTHON_EXE) flow/klayout/stream.py \
	  --def $$(TRIAL_$(1))/6_final.def --top $(1) --lef $$(KIT_LEF) $(7) --gds $$(KIT_GDS) $(if $(8),--blocks $(8)) \
	  --black-boxes $$(REGISTER_FILES) --out $$@

# CHECKS
# Sign-off's frozen, equivalence and timing checks on the trial, the stitched flop's two scan hops at FF in shift
# mode on sign-off's parasitics, the scan shift through the lengthened chain, and the chains on the trial's
# database. Every check runs even when an earlier one fails.
spare-trial-check-$(2): spare-trial-$(2) $$(SHIFT_LIBS)
	mkdir -p $$(TRIAL_OWN)/$(1)
	status=0; \
	signoff run signoff/$(1)_trial.toml --only frozen,equiv,timing --out build/signoff/$(1)_trial -j 6 || status=1; \
	LEVEL=$(1) BUILD_DIR=$$(TRIAL_$(1)) DESIGN_JSON=$(3) SIGNOFF_MODE=shift CORNERS=FF LIB_DIR=$$(SHIFT_LIB_DIR) \
	  THREADS=8 TRIAL_SPEF=build/signoff/$(1)_trial/parasitics/FF.spef $$(OPENROAD) scripts/spare_trial_hold.tcl \
	  > $$(TRIAL_OWN)/$(1)/hold.log 2>&1 || status=1; \
	grep '^SPARE TRIAL HOLD' $$(TRIAL_OWN)/$(1)/hold.log || status=1; \
	$$(PYTHON) scripts/scan_shift.py --level $(1) --netlist $(6) --out $$(TRIAL_OWN)/scan_shift || status=1; \
	$$(PYTHON) scripts/check_floorplan.py $(1) $$(TRIAL_$(1))/6_final.odb --chains || status=1; \
	exit $$$$status
endef

# Each level's final database comes from its routed ECO, whose guides are merged from the global route stage's and
# its own.
$(eval $(call spare_trial,trig_channel,channel,designs/trig_channel.json,$(CHANNEL_SETUP),$(CHANNEL)/5_3_eco.guide,\
  $(BUILD)/trig_channel_trial/6_final.v))
$(eval $(call spare_trial,trig_top,top,design.json,$(TOP_SETUP) $(CHANNEL_VIEWS),$(TOP)/5_3_eco.guide,\
  $(CHANNEL)/6_final.v $(BUILD)/trig_top_trial/6_final.v,$(CHANNEL)/trig_channel.lef,$(CHANNEL)/6_final.gds))
