FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export FLOW_HOME THREADS
# ABC hangs with a long TMPDIR
export TMPDIR := /tmp

BUILD := build/flow
LIB_DIR := $(BUILD)/lib
export LIB_DIR
CHANNEL := $(BUILD)/trig_channel
TOP := $(BUILD)/trig_top

PYTHON ?= python3
PYTHON_EXE ?= python3
STAGE := $(PYTHON) flow/stage.py
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
# Lines that fail an OpenROAD stage: a constraint that names nothing, and any error
FORBID := --forbid 'STA-[0-9]+.*not found' --forbid '^\[ERROR'

.PHONY: all synth floorplan place views pictures check early ci clean-flow signoff vectors FORCE
.PHONY: channel-synth channel-floorplan channel-pdn channel-global channel-place channel-cts channel-route channel-final
.PHONY: channel-views top-synth top-floorplan top-pdn top-global top-place top-cts top-route top-eco top-final

all: place

# LIBRARIES
# Yosys and ABC read plain Liberty, so the kit's compressed files are unpacked at run time.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS = AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 \
             SIMPLE_$(1)_$(2)_nldm_211120 SEQ_$(1)_$(2)_nldm_220123
LIB_NAMES := $(foreach corner,SS TT FF,$(foreach flavour,LVT SLVT,$(call LIB_GROUPS,$(flavour),$(corner))) SEQ_RVT_$(corner)_nldm_220123)
LIBS := $(LIB_NAMES:%=$(LIB_DIR)/asap7sc7p5t_%.lib)

$(LIB_DIR)/%.lib:
	mkdir -p $(LIB_DIR)
	if [ -f $(KIT_LIB)/$*.lib.gz ]; then gzip -dc $(KIT_LIB)/$*.lib.gz > $@.part; else cp $(KIT_LIB)/$*.lib $@.part; fi
	mv $@.part $@

# STAGES
# One OpenROAD script a stage, each reading the checkpoint before it and writing its own. A stage runs again only when
# the content of its inputs changes: $(1) level, $(2) stage, $(3) checkpoint written, $(4) checkpoint read,
# $(5) script, $(6) more inputs, $(7) more outputs, $(8) environment.
define openroad_stage
$$($(1))/$(3): $$($(1))/$(4) $(6) FORCE
	$$($(1)_ENV) $(8) $$(STAGE) $$($(1)_NAME)-$(2) $$(FORBID) \
	  --inputs $$< $(6) flow/openroad/$(5).tcl $$($(1)_SETUP) \
	  --outputs $$@ $(7) --log $$($(1))/logs/$(basename $(3))$(if $(filter %.json,$(3)),_report).log -- \
	  $$(OPENROAD) flow/openroad/$(5).tcl
endef

COMMON := flow/openroad/platform.tcl flow/openroad/load.tcl flow/openroad/checks.tcl flow/openroad/timing.tcl \
  flow/openroad/hold_cells.tcl \
  flow/openroad/levels.tcl
REPAIR_CORNERS := CORNERS="SS FF"

# PARTITION
CHANNEL_NAME := channel
CHANNEL_ENV := LEVEL=trig_channel BUILD_DIR=$(CHANNEL) DESIGN_JSON=designs/trig_channel.json SIGNOFF_MODE=flow
CHANNEL_SETUP := $(COMMON) flow/settings/trig_channel.tcl constraints/trig_channel.sdc

channel-synth: $(CHANNEL)/1_synth.v
channel-floorplan: $(CHANNEL)/2_floorplan.odb
channel-pdn: $(CHANNEL)/2_pdn.odb
channel-global: $(CHANNEL)/3_1_global.odb
channel-place: $(CHANNEL)/3_place.json
channel-cts: $(CHANNEL)/4_2_repair.odb
channel-route: $(CHANNEL)/5_2_route.odb
channel-final: $(CHANNEL)/6_final.odb $(CHANNEL)/6_final.gds
channel-views: $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib $(CHANNEL)/trig_channel_TT.lib $(CHANNEL)/trig_channel_FF.lib

$(CHANNEL)/1_synth.v: FORCE $(LIBS)
	$(CHANNEL_ENV) $(STAGE) channel-synth --design designs/trig_channel.json \
	  --inputs flow/yosys/synth_channel.tcl flow/yosys/map.tcl flow/settings/trig_channel.tcl \
	  --outputs $@ $(CHANNEL)/synth_stat.txt --log $(CHANNEL)/logs/1_synth.log -- $(YOSYS) -c flow/yosys/synth_channel.tcl

$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/1_synth.v FORCE
	$(CHANNEL_ENV) $(STAGE) channel-floorplan $(FORBID) \
	  --inputs $< flow/openroad/channel_floorplan.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/2_floorplan.log -- $(OPENROAD) flow/openroad/channel_floorplan.tcl

$(eval $(call openroad_stage,CHANNEL,scan,2_1_scan.odb,2_floorplan.odb,scan_swap))
$(eval $(call openroad_stage,CHANNEL,pdn,2_pdn.odb,2_1_scan.odb,channel_pdn))
$(eval $(call openroad_stage,CHANNEL,spares,2_2_spares.odb,2_pdn.odb,spares))
$(eval $(call openroad_stage,CHANNEL,global,3_1_global.odb,2_2_spares.odb,global_place))
$(eval $(call openroad_stage,CHANNEL,stitch,3_1_stitch.odb,3_1_global.odb,scan_stitch))
$(eval $(call openroad_stage,CHANNEL,repair,3_2_repair.odb,3_1_stitch.odb,repair_design))
$(eval $(call openroad_stage,CHANNEL,timing,3_3_timing.odb,3_2_repair.odb,timing_place))
$(eval $(call openroad_stage,CHANNEL,legalize,3_4_legal.odb,3_3_timing.odb,legalize))
$(eval $(call openroad_stage,CHANNEL,detail,3_place.odb,3_4_legal.odb,detail_place))
$(eval $(call openroad_stage,CHANNEL,report,3_place.json,3_place.odb,report_placed))
$(eval $(call openroad_stage,CHANNEL,cts,4_1_cts.odb,3_place.odb,cts,flow/openroad/scan_order.tcl))
$(eval $(call openroad_stage,CHANNEL,cts-repair,4_2_repair.odb,4_1_cts.odb,cts_repair,,,$(REPAIR_CORNERS)))
$(eval $(call openroad_stage,CHANNEL,grt,5_1_grt.odb,4_2_repair.odb,global_route,,$(CHANNEL)/5_1_route.guide,$(REPAIR_CORNERS)))
# Files that a stage writes beside its checkpoint are made by that stage's rule, also under make -j.
$(CHANNEL)/5_1_route.guide: $(CHANNEL)/5_1_grt.odb ;
$(eval $(call openroad_stage,CHANNEL,route,5_2_route.odb,5_1_grt.odb,detail_route,$(CHANNEL)/5_1_route.guide))
# ECO on the routed database: a buffer beside each driver within 5% of a capacitance or slew limit on the extracted
# wires, then setup and hold repair on those wires at both corners. Its detailed route is pinned to four threads, so
# that its result repeats whatever THREADS the flow runs at.
$(eval $(call openroad_stage,CHANNEL,eco-nets,5_3_eco_nets.txt,5_2_route.odb,eco_nets,flow/openroad/limits.tcl,$(CHANNEL)/5_3_eco_nets.spef))
$(CHANNEL)/5_3_eco_nets.spef: $(CHANNEL)/5_3_eco_nets.txt ;
$(eval $(call openroad_stage,CHANNEL,eco,5_3_eco.odb,5_2_route.odb,eco,$(CHANNEL)/5_3_eco_nets.txt $(CHANNEL)/5_3_eco_nets.spef $(CHANNEL)/5_1_route.guide flow/openroad/route_check.tcl,,$(REPAIR_CORNERS) THREADS=4))
$(eval $(call openroad_stage,CHANNEL,final,6_final.odb,5_3_eco.odb,finish,flow/openroad/limits.tcl,$(CHANNEL)/6_final.def $(CHANNEL)/6_final.v $(CHANNEL)/6_final.spef,$(REPAIR_CORNERS)))
$(eval $(call openroad_stage,CHANNEL,abstract,trig_channel.lef,6_final.odb,abstract))

# One session a corner, so that each view has its own corner's clock-to-output.
$(CHANNEL)/model_raw_%.lib: $(CHANNEL)/6_final.odb FORCE
	$(CHANNEL_ENV) CORNERS=$* TIMING_VIEWS=1 $(STAGE) channel-model-$* $(FORBID) \
	  --inputs $< $(CHANNEL)/6_final.spef flow/openroad/timing_model.tcl $(CHANNEL_SETUP) \
	  --outputs $@ $(CHANNEL)/trig_channel_clock_$*.txt --log $(CHANNEL)/logs/6_model_$*.log -- \
	  $(OPENROAD) flow/openroad/timing_model.tcl

$(CHANNEL)/trig_channel_clock_%.txt: $(CHANNEL)/model_raw_%.lib ;
.SECONDARY: $(foreach corner,SS TT FF,$(CHANNEL)/model_raw_$(corner).lib $(CHANNEL)/model_shift_raw_$(corner).lib)

# The shift arcs are written in the shift constraints, on Liberty whose clock gate passes the clock with its test
# enable held at 1, as sign-off reads it.
SHIFT_LIB_DIR := $(BUILD)/lib_shift
SHIFT_LIBS := $(LIB_NAMES:%=$(SHIFT_LIB_DIR)/asap7sc7p5t_%.lib)
$(SHIFT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib flow/shift_liberty.py
	mkdir -p $(SHIFT_LIB_DIR)
	$(PYTHON) flow/shift_liberty.py $< $@

$(CHANNEL)/model_shift_raw_%.lib: $(CHANNEL)/6_final.odb $(SHIFT_LIBS) FORCE
	$(CHANNEL_ENV) SIGNOFF_MODE=shift LIB_DIR=$(SHIFT_LIB_DIR) CORNERS=$* TIMING_VIEWS=1 $(STAGE) channel-model-shift-$* \
	  $(FORBID) --inputs $< $(CHANNEL)/6_final.spef flow/openroad/timing_model.tcl $(CHANNEL_SETUP) \
	  $(call CORNER_LIBS,$*,$(SHIFT_LIBS)) --outputs $@ $(CHANNEL)/trig_channel_shift_clock_$*.txt \
	  --log $(CHANNEL)/logs/6_model_shift_$*.log -- $(OPENROAD) flow/openroad/timing_model.tcl

# The model's arcs hold in each mode under a condition on test_mode. Its check arcs are raised to the routed
# netlist's own port timing over the input and clock pin transitions; its output arcs are the netlist's arrival over
# the clock pin transition and the load, with the early figure that the top's constraints give the model.
CORNER_LIBS = $(foreach lib,$(2),$(if $(findstring _$(1)_nldm_,$(lib)),$(lib))) \
  $(foreach macro,$(REGISTER_FILES),$(KIT_LIB)/$(macro).lib)
$(CHANNEL)/trig_channel_%.lib: $(CHANNEL)/model_raw_%.lib $(CHANNEL)/model_shift_raw_%.lib $(SHIFT_LIBS) FORCE
	$(STAGE) channel-calibrate-$* \
	  --inputs $< $(CHANNEL)/model_shift_raw_$*.lib $(CHANNEL)/6_final.v $(CHANNEL)/6_final.spef \
	  flow/model_calibrate.py flow/openroad/model_ports.tcl constraints/trig_top.sdc $(call CORNER_LIBS,$*,$(SHIFT_LIBS)) \
	  --outputs $@ --log $(CHANNEL)/logs/6_calibrate_$*.log -- \
	  $(PYTHON) flow/model_calibrate.py --raw $< --raw-shift $(CHANNEL)/model_shift_raw_$*.lib --out $@ \
	  --netlist $(CHANNEL)/6_final.v --spef $(CHANNEL)/6_final.spef --top-sdc constraints/trig_top.sdc \
	  --libs $(call CORNER_LIBS,$*,$(SHIFT_LIBS)) --work $(CHANNEL)/calibrate_$*

# The register files have no layout, so they stay black boxes in the GDS.
KIT_GDS := $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
REGISTER_FILES := fakeregfile_128x64 fakeregfile_64x64

$(CHANNEL)/6_final.gds: $(CHANNEL)/6_final.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-gds --inputs $(CHANNEL)/6_final.def flow/klayout/stream.py \
	  --outputs $@ --log $(CHANNEL)/logs/6_gds.log -- $(PYTHON_EXE) flow/klayout/stream.py --def $(CHANNEL)/6_final.def \
	  --top trig_channel --lef $(KIT_LEF) --gds $(KIT_GDS) --black-boxes $(REGISTER_FILES) --out $@

# TOP
# The top is built on the routed partition's abstract and timing views.
TOP_NAME := top
TOP_ENV := LEVEL=trig_top BUILD_DIR=$(TOP) DESIGN_JSON=design.json SIGNOFF_MODE=flow
TOP_SETUP := $(COMMON) flow/openroad/top_levels.tcl flow/settings/trig_top.tcl constraints/trig_top.sdc
CHANNEL_VIEWS := $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib $(CHANNEL)/trig_channel_FF.lib \
  $(CHANNEL)/trig_channel_clock_SS.txt $(CHANNEL)/trig_channel_clock_FF.txt

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-global: $(TOP)/3_1_global.odb
top-place: $(TOP)/3_place.json
top-cts: $(TOP)/4_2_repair.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

$(TOP)/1_synth.v: FORCE $(LIBS)
	$(TOP_ENV) $(STAGE) top-synth --design design.json \
	  --inputs flow/yosys/synth_top.tcl flow/yosys/map.tcl flow/settings/trig_top.tcl \
	  --outputs $@ $(TOP)/synth_stat.txt --log $(TOP)/logs/1_synth.log -- $(YOSYS) -c flow/yosys/synth_top.tcl

$(eval $(call openroad_stage,TOP,floorplan,2_floorplan.odb,1_synth.v,top_floorplan,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,scan,2_1_scan.odb,2_floorplan.odb,scan_swap,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,pdn,2_pdn.odb,2_1_scan.odb,top_pdn,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,spares,2_2_spares.odb,2_pdn.odb,spares,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,global,3_1_global.odb,2_2_spares.odb,global_place,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,stitch,3_1_stitch.odb,3_1_global.odb,scan_stitch,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,repair,3_2_repair.odb,3_1_stitch.odb,repair_design,$(CHANNEL_VIEWS) flow/openroad/top_buffers.tcl))
$(eval $(call openroad_stage,TOP,timing,3_3_timing.odb,3_2_repair.odb,timing_place,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,legalize,3_4_legal.odb,3_3_timing.odb,legalize,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,detail,3_place.odb,3_4_legal.odb,detail_place,$(CHANNEL_VIEWS)))
$(eval $(call openroad_stage,TOP,report,3_place.json,3_place.odb,report_placed,$(CHANNEL_VIEWS)))
# Both corners are loaded, since the levels are balanced on the mean of their arrivals at SS and FF.
$(eval $(call openroad_stage,TOP,cts,4_1_cts.odb,3_place.odb,cts,$(CHANNEL_VIEWS) flow/openroad/scan_order.tcl,,$(REPAIR_CORNERS)))
$(eval $(call openroad_stage,TOP,cts-repair,4_2_repair.odb,4_1_cts.odb,cts_repair,$(CHANNEL_VIEWS),,$(REPAIR_CORNERS)))
$(eval $(call openroad_stage,TOP,grt,5_1_grt.odb,4_2_repair.odb,global_route,$(CHANNEL_VIEWS),$(TOP)/5_1_route.guide,$(REPAIR_CORNERS)))
$(TOP)/5_1_route.guide: $(TOP)/5_1_grt.odb ;
$(eval $(call openroad_stage,TOP,route,5_2_route.odb,5_1_grt.odb,detail_route,$(CHANNEL_VIEWS) $(TOP)/5_1_route.guide))
# ECO on the routed database: buffers beside drivers near their limits, as in the partition, then setup and hold repair
# on the extracted wires at both corners. Pinned to eight threads, so that its result repeats whatever THREADS is.
$(eval $(call openroad_stage,TOP,eco-nets,5_3_eco_nets.txt,5_2_route.odb,eco_nets,$(CHANNEL_VIEWS) flow/openroad/limits.tcl,$(TOP)/5_3_eco_nets.spef))
$(TOP)/5_3_eco_nets.spef: $(TOP)/5_3_eco_nets.txt ;
$(eval $(call openroad_stage,TOP,eco,5_3_eco.odb,5_2_route.odb,eco,$(CHANNEL_VIEWS) $(TOP)/5_3_eco_nets.txt $(TOP)/5_3_eco_nets.spef $(TOP)/5_1_route.guide flow/openroad/route_check.tcl,,$(REPAIR_CORNERS) THREADS=8))
# The top's final stage reads the routed ECO, which repairs setup at SS to the level's ECO margin on the extracted
# wires (eco_setup_margin in its settings) and hold at both corners. The ECO takes the clock tree's non-default rules
# off before it routes, since with them its route left spacing violations between the spine's gated clock nets and
# the rails (review rows C13 and C31), and it repairs a stopped route locally (review row C33).
top-eco: $(TOP)/5_3_eco.odb
$(eval $(call openroad_stage,TOP,final,6_final.odb,5_3_eco.odb,finish,$(CHANNEL_VIEWS) flow/openroad/limits.tcl,$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef,$(REPAIR_CORNERS)))

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(CHANNEL)/6_final.gds FORCE
	$(TOP_ENV) $(STAGE) top-gds --inputs $(TOP)/6_final.def $(CHANNEL)/6_final.gds flow/klayout/stream.py \
	  --outputs $@ --log $(TOP)/logs/6_gds.log -- $(PYTHON_EXE) flow/klayout/stream.py --def $(TOP)/6_final.def \
	  --top trig_top --lef $(KIT_LEF) $(CHANNEL)/trig_channel.lef --gds $(KIT_GDS) --blocks $(CHANNEL)/6_final.gds \
	  --black-boxes $(REGISTER_FILES) --out $@

# BOTH LEVELS
synth: channel-synth top-synth
floorplan: channel-floorplan top-floorplan
place: channel-place top-place
views: channel-views

pictures: runs/trig_channel_placed.png runs/trig_top_placed.png runs/trig_channel_routed.png runs/trig_top_routed.png

runs/%_placed.png: $(BUILD)/%/3_place.odb FORCE
	LEVEL=$* BUILD_DIR=$(BUILD)/$* CHECKPOINT=3_place PICTURE=$@ $(STAGE) picture-$* \
	  --inputs $< flow/openroad/picture.tcl --outputs $@ --log $(BUILD)/$*/logs/picture.log -- \
	  xvfb-run -a $(OPENROAD) -gui flow/openroad/picture.tcl

runs/%_routed.png: $(BUILD)/%/6_final.odb FORCE
	LEVEL=$* BUILD_DIR=$(BUILD)/$* CHECKPOINT=6_final PICTURE=$@ $(STAGE) picture-routed-$* \
	  --inputs $< flow/openroad/picture.tcl --outputs $@ --log $(BUILD)/$*/logs/picture_routed.log -- \
	  xvfb-run -a $(OPENROAD) -gui flow/openroad/picture.tcl

# SIGN-OFF
# Every level from its sources to GDS, the hand-off views, then the sign-off command on each level and the
# project's own checks. A failing level does not stop the others from being judged: each level's run writes its
# exit status, and the last step fails if any did. With make -j 2 the partition's sign-off runs while the top is
# built.
.PHONY: signoff-channel signoff-top
signoff: signoff-channel signoff-top
	status=0; \
	$(MAKE) own-checks || status=1; \
	for level in trig_channel trig_top; do \
	  code=$$(cat build/signoff/$$level.status); echo "signoff run $$level: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-channel: channel-final channel-views
	mkdir -p build/signoff; rm -f build/signoff/trig_channel.status
	signoff run signoff/trig_channel.toml --out build/signoff/trig_channel -j 6; echo $$? > build/signoff/trig_channel.status

signoff-top: top-final views
	mkdir -p build/signoff; rm -f build/signoff/trig_top.status
	signoff run signoff/trig_top.toml --out build/signoff/trig_top -j 8; echo $$? > build/signoff/trig_top.status

# CHECKS
check: $(CHANNEL)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py trig_channel $(CHANNEL)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py trig_top $(TOP)/3_place.odb

early: $(CHANNEL)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/trig_channel.toml --early $(CHANNEL)/3_place.odb --out build/signoff/trig_channel.early
	signoff run signoff/trig_top.toml --early $(TOP)/3_place.odb --out build/signoff/trig_top.early

ci:
	./.ci/run

# BENCH VECTORS
vectors:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/spot_check.py

clean-flow:
	rm -rf $(CHANNEL) $(TOP)

FORCE:
include scripts/own_checks.mk
include flow/views.mk
include flow/spare_trial.mk
