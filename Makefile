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
STAGE := $(PYTHON) flow/stage.py
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
# Lines that fail an OpenROAD stage: a constraint that names nothing, and any error
FORBID := --forbid 'STA-[0-9]+.*not found' --forbid '^\[ERROR'

.PHONY: all synth floorplan place views pictures check early ci clean-flow FORCE
.PHONY: channel-synth channel-floorplan channel-pdn channel-global channel-place channel-views
.PHONY: top-synth top-floorplan top-pdn top-global top-place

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

# PARTITION
CHANNEL_ENV := LEVEL=trig_channel BUILD_DIR=$(CHANNEL) DESIGN_JSON=designs/trig_channel.json SIGNOFF_MODE=func
CHANNEL_SETUP := flow/openroad/platform.tcl flow/openroad/load.tcl flow/settings/trig_channel.tcl constraints/trig_channel.sdc

channel-synth: $(CHANNEL)/1_synth.v
channel-floorplan: $(CHANNEL)/2_floorplan.odb
channel-pdn: $(CHANNEL)/2_pdn.odb
channel-global: $(CHANNEL)/3_1_global.odb
channel-place: $(CHANNEL)/3_place.json
channel-views: $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib $(CHANNEL)/trig_channel_TT.lib $(CHANNEL)/trig_channel_FF.lib

$(CHANNEL)/1_synth.v: FORCE $(LIBS)
	$(CHANNEL_ENV) $(STAGE) channel-synth --design designs/trig_channel.json \
	  --inputs flow/yosys/synth_channel.tcl flow/yosys/map.tcl flow/settings/trig_channel.tcl \
	  --outputs $@ $(CHANNEL)/synth_stat.txt --log $(CHANNEL)/logs/1_synth.log -- $(YOSYS) -c flow/yosys/synth_channel.tcl

$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/1_synth.v FORCE
	$(CHANNEL_ENV) $(STAGE) channel-floorplan $(FORBID) \
	  --inputs $< flow/openroad/channel_floorplan.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/2_floorplan.log -- $(OPENROAD) flow/openroad/channel_floorplan.tcl

$(CHANNEL)/2_pdn.odb: $(CHANNEL)/2_floorplan.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-pdn $(FORBID) \
	  --inputs $< flow/openroad/channel_pdn.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/2_pdn.log -- $(OPENROAD) flow/openroad/channel_pdn.tcl

$(CHANNEL)/3_1_global.odb: $(CHANNEL)/2_pdn.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-global $(FORBID) \
	  --inputs $< flow/openroad/global_place.tcl flow/openroad/checks.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/3_1_global.log -- $(OPENROAD) flow/openroad/global_place.tcl

$(CHANNEL)/3_2_repair.odb: $(CHANNEL)/3_1_global.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-repair $(FORBID) \
	  --inputs $< flow/openroad/repair_design.tcl flow/openroad/checks.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/3_2_repair.log -- $(OPENROAD) flow/openroad/repair_design.tcl

$(CHANNEL)/3_3_timing.odb: $(CHANNEL)/3_2_repair.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-timing $(FORBID) \
	  --inputs $< flow/openroad/timing_place.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/3_3_timing.log -- $(OPENROAD) flow/openroad/timing_place.tcl

$(CHANNEL)/3_4_legal.odb: $(CHANNEL)/3_3_timing.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-legalize $(FORBID) \
	  --inputs $< flow/openroad/legalize.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/3_4_legal.log -- $(OPENROAD) flow/openroad/legalize.tcl

$(CHANNEL)/3_place.odb: $(CHANNEL)/3_4_legal.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-detail $(FORBID) \
	  --inputs $< flow/openroad/detail_place.tcl flow/openroad/checks.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/3_place.log -- $(OPENROAD) flow/openroad/detail_place.tcl

$(CHANNEL)/3_place.json: $(CHANNEL)/3_place.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-report $(FORBID) \
	  --inputs $< flow/openroad/report_placed.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/3_report.log -- $(OPENROAD) flow/openroad/report_placed.tcl

$(CHANNEL)/trig_channel.lef: $(CHANNEL)/3_place.odb FORCE
	$(CHANNEL_ENV) $(STAGE) channel-abstract $(FORBID) \
	  --inputs $< flow/openroad/abstract.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/4_abstract.log -- $(OPENROAD) flow/openroad/abstract.tcl

# One session a corner, so that each view has its own corner's clock-to-output.
$(CHANNEL)/trig_channel_%.lib: $(CHANNEL)/3_place.odb FORCE
	$(CHANNEL_ENV) CORNERS=$* TIMING_VIEWS=1 $(STAGE) channel-model-$* $(FORBID) \
	  --inputs $< flow/openroad/timing_model.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(CHANNEL)/logs/4_model_$*.log -- $(OPENROAD) flow/openroad/timing_model.tcl

# TOP
TOP_ENV := LEVEL=trig_top BUILD_DIR=$(TOP) DESIGN_JSON=design.json SIGNOFF_MODE=func
TOP_SETUP := flow/openroad/platform.tcl flow/openroad/load.tcl flow/settings/trig_top.tcl constraints/trig_top.sdc
CHANNEL_VIEWS := $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib $(CHANNEL)/trig_channel_FF.lib

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-global: $(TOP)/3_1_global.odb
top-place: $(TOP)/3_place.json

$(TOP)/1_synth.v: FORCE $(LIBS)
	$(TOP_ENV) $(STAGE) top-synth --design design.json \
	  --inputs flow/yosys/synth_top.tcl flow/yosys/map.tcl flow/settings/trig_top.tcl \
	  --outputs $@ $(TOP)/synth_stat.txt --log $(TOP)/logs/1_synth.log -- $(YOSYS) -c flow/yosys/synth_top.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(CHANNEL_VIEWS) FORCE
	$(TOP_ENV) $(STAGE) top-floorplan $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/top_floorplan.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/2_floorplan.log -- $(OPENROAD) flow/openroad/top_floorplan.tcl

$(TOP)/2_pdn.odb: $(TOP)/2_floorplan.odb FORCE
	$(TOP_ENV) $(STAGE) top-pdn $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/top_pdn.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/2_pdn.log -- $(OPENROAD) flow/openroad/top_pdn.tcl

$(TOP)/3_1_global.odb: $(TOP)/2_pdn.odb FORCE
	$(TOP_ENV) $(STAGE) top-global $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/global_place.tcl flow/openroad/checks.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/3_1_global.log -- $(OPENROAD) flow/openroad/global_place.tcl

$(TOP)/3_2_repair.odb: $(TOP)/3_1_global.odb FORCE
	$(TOP_ENV) $(STAGE) top-repair $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/repair_design.tcl flow/openroad/checks.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/3_2_repair.log -- $(OPENROAD) flow/openroad/repair_design.tcl

$(TOP)/3_3_timing.odb: $(TOP)/3_2_repair.odb FORCE
	$(TOP_ENV) $(STAGE) top-timing $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/timing_place.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/3_3_timing.log -- $(OPENROAD) flow/openroad/timing_place.tcl

$(TOP)/3_4_legal.odb: $(TOP)/3_3_timing.odb FORCE
	$(TOP_ENV) $(STAGE) top-legalize $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/legalize.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/3_4_legal.log -- $(OPENROAD) flow/openroad/legalize.tcl

$(TOP)/3_place.odb: $(TOP)/3_4_legal.odb FORCE
	$(TOP_ENV) $(STAGE) top-detail $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/detail_place.tcl flow/openroad/checks.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/3_place.log -- $(OPENROAD) flow/openroad/detail_place.tcl

$(TOP)/3_place.json: $(TOP)/3_place.odb FORCE
	$(TOP_ENV) $(STAGE) top-report $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/report_placed.tcl $(TOP_SETUP) \
	  --outputs $@ --log $(TOP)/logs/3_report.log -- $(OPENROAD) flow/openroad/report_placed.tcl

# BOTH LEVELS
synth: channel-synth top-synth
floorplan: channel-floorplan top-floorplan
place: channel-place top-place
views: channel-views

pictures: runs/trig_channel_placed.png runs/trig_top_placed.png

runs/%_placed.png: $(BUILD)/%/3_place.odb FORCE
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(STAGE) picture-$* \
	  --inputs $< flow/openroad/picture.tcl --outputs $@ --log $(BUILD)/$*/logs/picture.log -- \
	  xvfb-run -a $(OPENROAD) -gui flow/openroad/picture.tcl

# CHECKS
check: $(CHANNEL)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py trig_channel $(CHANNEL)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py trig_top $(TOP)/3_place.odb

early: $(CHANNEL)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/trig_channel.toml --early $(CHANNEL)/3_place.odb --out build/signoff/trig_channel.early
	signoff run signoff/trig_top.toml --early $(TOP)/3_place.odb --out build/signoff/trig_top.early

ci:
	./.ci/run

clean-flow:
	rm -rf $(CHANNEL) $(TOP)

FORCE:
