# ECO1: SINGLE-SHOT ARMING
# Release 1.3's RTL, benches and flow stay as they are. The patch is applied to a copy of the checkout, whose build
# folder reaches the main one's databases and sign-off reports, and the ECO edits the top's routed database.
ECO1_SRC := build/eco1
ECO1 := $(BUILD)/trig_top_eco1
ECO1_PATCH := eco/eco1_single_shot.patch

.PHONY: eco1-rtl eco1-synth

eco1-rtl:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/build
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO1_SRC)
	cd $(ECO1_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH)
	ln -s ../../flow $(ECO1_SRC)/build/flow
	ln -s ../../signoff $(ECO1_SRC)/build/signoff
	mkdir -p build/signoff

eco1-synth: $(ECO1)/1_synth.v

# The frozen synthesis script on the patched RTL, run from the copy
$(ECO1)/1_synth.v: eco1-rtl $(LIBS) FORCE
	cd $(ECO1_SRC) && LEVEL=trig_top BUILD_DIR=$(ECO1) DESIGN_JSON=design.json LIB_DIR=$(LIB_DIR) \
	  $(STAGE) eco1-synth --design design.json \
	  --inputs flow/yosys/synth_top.tcl flow/yosys/map.tcl flow/settings/trig_top.tcl \
	  --outputs $(ECO1)/1_synth.v $(ECO1)/synth_stat.txt --log $(ECO1)/logs/1_synth.log -- $(YOSYS) -c flow/yosys/synth_top.tcl

# DATABASE ECO
# The edit and the route are stages of their own, each with its checkpoint. The final stage and the GDS are the top's
# own scripts on this folder. Pinned to eight threads, so that the route repeats whatever THREADS is.
ECO1_ENV := LEVEL=trig_top BUILD_DIR=$(ECO1) DESIGN_JSON=design.json SIGNOFF_MODE=flow THREADS=8
ECO1_START := $(TOP)/6_final.odb $(TOP)/5_1_route.guide $(CHANNEL_VIEWS)

.PHONY: eco1-edit eco1-route eco1-final eco1-views eco1
eco1-edit: $(ECO1)/eco1_1_edit.odb
eco1-route: $(ECO1)/eco1_2_route.odb
eco1-final: $(ECO1)/6_final.odb $(ECO1)/6_final.gds
eco1: eco1-final eco1-synth

$(ECO1)/eco1_1_edit.odb: $(ECO1_START) FORCE
	$(ECO1_ENV) $(STAGE) eco1-edit $(FORBID) --inputs $(ECO1_START) flow/openroad/eco1_edit.tcl $(TOP_SETUP) \
	  --outputs $@ $(ECO1)/eco1_1_edit.guide $(ECO1)/eco1_1_nets.txt --log $(ECO1)/logs/eco1_1_edit.log -- \
	  $(OPENROAD) flow/openroad/eco1_edit.tcl
$(ECO1)/eco1_1_edit.guide $(ECO1)/eco1_1_nets.txt: $(ECO1)/eco1_1_edit.odb ;

$(ECO1)/eco1_2_route.odb: $(ECO1)/eco1_1_edit.odb $(ECO1)/eco1_1_edit.guide $(ECO1)/eco1_1_nets.txt FORCE
	$(ECO1_ENV) $(STAGE) eco1-route $(FORBID) --inputs $(ECO1)/eco1_1_edit.odb $(ECO1)/eco1_1_edit.guide \
	  $(ECO1)/eco1_1_nets.txt $(TOP)/5_1_route.guide $(CHANNEL_VIEWS) flow/openroad/eco1_route.tcl \
	  flow/openroad/route_check.tcl $(TOP_SETUP) \
	  --outputs $@ $(ECO1)/eco1_2_cleared.txt --log $(ECO1)/logs/eco1_2_route.log -- $(OPENROAD) flow/openroad/eco1_route.tcl

$(ECO1)/6_final.odb: $(ECO1)/eco1_2_route.odb FORCE
	$(ECO1_ENV) CORNERS="SS FF" FINAL_FROM=eco1_2_route $(STAGE) eco1-final $(FORBID) \
	  --inputs $< $(CHANNEL_VIEWS) flow/openroad/finish.tcl flow/openroad/limits.tcl $(TOP_SETUP) \
	  --outputs $@ $(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.spef --log $(ECO1)/logs/6_final.log -- \
	  $(OPENROAD) flow/openroad/finish.tcl
$(ECO1)/6_final.def $(ECO1)/6_final.v $(ECO1)/6_final.spef: $(ECO1)/6_final.odb ;

$(ECO1)/6_final.gds: $(ECO1)/6_final.odb $(CHANNEL)/6_final.gds FORCE
	$(ECO1_ENV) $(STAGE) eco1-gds --inputs $(ECO1)/6_final.def $(CHANNEL)/6_final.gds flow/klayout/stream.py \
	  --outputs $@ --log $(ECO1)/logs/6_gds.log -- $(PYTHON_EXE) flow/klayout/stream.py --def $(ECO1)/6_final.def \
	  --top trig_top --lef $(KIT_LEF) $(CHANNEL)/trig_channel.lef --gds $(KIT_GDS) --blocks $(CHANNEL)/6_final.gds \
	  --black-boxes $(REGISTER_FILES) --out $@

# HAND-OFF VIEWS
# The ECO'd top's, written by the top's view scripts from this folder. The partition's views are release 1.3's.
ECO1_VIEWS := $(VIEWS)/trig_top_eco1
ECO1_VIEW_FILES := $(ECO1_VIEWS)/trig_top.gds $(ECO1_VIEWS)/trig_top.v $(ECO1_VIEWS)/trig_top.spef \
  $(ECO1_VIEWS)/trig_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/trig_top_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/trig_top_$(mode).sdc)
views: $(ECO1_VIEW_FILES)
eco1-views: $(ECO1_VIEW_FILES)

$(ECO1_VIEWS)/trig_top.gds: $(ECO1)/6_final.gds FORCE
	$(STAGE) eco1-views-gds --inputs $< --outputs $@ --log $(ECO1_VIEWS)/logs/gds.log -- cp $< $@
$(ECO1_VIEWS)/trig_top.v: $(ECO1)/6_final.odb FORCE
	$(STAGE) eco1-views-v --inputs $(ECO1)/6_final.v --outputs $@ --log $(ECO1_VIEWS)/logs/v.log -- cp $(ECO1)/6_final.v $@
$(ECO1_VIEWS)/trig_top.spef: $(ECO1)/6_final.odb FORCE
	$(STAGE) eco1-views-spef --inputs $(ECO1)/6_final.spef --outputs $@ --log $(ECO1_VIEWS)/logs/spef.log -- \
	  cp $(ECO1)/6_final.spef $@

$(ECO1_VIEWS)/trig_top.lef: $(ECO1)/6_final.odb $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib FORCE
	$(ECO1_ENV) $(STAGE) eco1-views-lef $(FORBID) \
	  --inputs $< flow/openroad/top_abstract.tcl $(TOP_SETUP) $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib \
	  --outputs $@ --log $(ECO1_VIEWS)/logs/lef.log -- env VIEW_DIR=$(ECO1_VIEWS) $(OPENROAD) flow/openroad/top_abstract.tcl

$(ECO1_VIEWS)/trig_top_%.lib: $(ECO1)/6_final.odb $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_%.lib FORCE
	$(ECO1_ENV) CORNERS=$* TIMING_VIEWS=1 $(STAGE) eco1-views-$*.lib $(FORBID) \
	  --inputs $< $(ECO1)/6_final.spef flow/openroad/top_timing_model.tcl $(TOP_SETUP) $(CHANNEL)/trig_channel.lef \
	  $(CHANNEL)/trig_channel_$*.lib \
	  --outputs $@ $(ECO1_VIEWS)/trig_top_clock_$*.txt --log $(ECO1_VIEWS)/logs/lib_$*.log -- \
	  env VIEW_DIR=$(ECO1_VIEWS) $(OPENROAD) flow/openroad/top_timing_model.tcl

$(ECO1_VIEWS)/trig_top_%.sdc: $(ECO1)/6_final.odb $(CHANNEL)/trig_channel.lef \
  $(foreach corner,$(SDC_CORNERS),$(CHANNEL)/trig_channel_$(corner).lib) FORCE
	$(ECO1_ENV) SIGNOFF_MODE=$* CORNERS="$(SDC_CORNERS)" $(STAGE) eco1-views-$*.sdc $(FORBID) \
	  --inputs $< $(ECO1)/6_final.spef flow/openroad/view_sdc.tcl $(TOP_SETUP) $(CHANNEL)/trig_channel.lef \
	  $(foreach corner,$(SDC_CORNERS),$(CHANNEL)/trig_channel_$(corner).lib) \
	  --outputs $@ --log $(ECO1_VIEWS)/logs/sdc_$*.log -- env VIEW_DIR=$(ECO1_VIEWS) $(OPENROAD) flow/openroad/view_sdc.tcl

# SIGN-OFF
# From the patched copy, whose build folder reaches this one's databases and the partition's report.
.PHONY: signoff-eco1
signoff-eco1: eco1-final eco1-synth
	rm -f build/signoff/trig_top_eco1.status
	cd $(ECO1_SRC) && signoff run signoff/trig_top_eco1.toml --out build/signoff/trig_top_eco1 -j 8; \
	  echo $$? > $(CURDIR)/build/signoff/trig_top_eco1.status

# PICTURE
# The new cells highlighted among the spine's routed cells
pictures: runs/trig_top_eco1_cells.png
runs/trig_top_eco1_cells.png: $(ECO1)/6_final.odb FORCE
	BUILD_DIR=$(ECO1) PICTURE=$@ $(STAGE) picture-eco1 --inputs $< flow/openroad/eco1_picture.tcl --outputs $@ \
	  --log $(ECO1)/logs/picture.log -- xvfb-run -a $(OPENROAD) -gui flow/openroad/eco1_picture.tcl
