.PHONY: views pin-order

# HAND-OFF VIEWS
# Each level's views for the chip's top level in build/views/LEVEL, from that level's routed database. The GDS,
# netlist and parasitics are the flow's own, and so are the partition's abstract and timing models. The top's abstract
# and timing models and the SDC of both levels are written here. Each view script takes its output folder from
# VIEW_DIR, which is set inside the stage's command so that the stage hash covers it.
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# ASAP7's extraction rules hold one model (DensityModel 0), so each level has one SPEF for all three corners.
level_views = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_clock_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)

views: $(call level_views,trig_channel) $(call level_views,trig_top) $(VIEWS)/pin_order_trig_channel.csv \
  $(VIEWS)/pin_order_trig_top.csv

# COLLECTED
# $(1) level, $(2) view file, $(3) the flow's file, $(4) the target that makes it
define collect_view
$(VIEWS)/$(1)/$(2): $(4) FORCE
	$$(STAGE) views-$(2) --inputs $(3) --outputs $$@ --log $(VIEWS)/logs/$(2).log -- cp $(3) $$@
endef

$(foreach level,trig_channel trig_top,\
  $(eval $(call collect_view,$(level),$(level).gds,$(BUILD)/$(level)/6_final.gds,$(BUILD)/$(level)/6_final.gds))\
  $(eval $(call collect_view,$(level),$(level).v,$(BUILD)/$(level)/6_final.v,$(BUILD)/$(level)/6_final.odb))\
  $(eval $(call collect_view,$(level),$(level).spef,$(BUILD)/$(level)/6_final.spef,$(BUILD)/$(level)/6_final.odb)))

$(eval $(call collect_view,trig_channel,trig_channel.lef,$(CHANNEL)/trig_channel.lef,$(CHANNEL)/trig_channel.lef))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call collect_view,trig_channel,trig_channel_$(corner).lib,$(CHANNEL)/trig_channel_$(corner).lib,$(CHANNEL)/trig_channel_$(corner).lib))\
  $(eval $(call collect_view,trig_channel,trig_channel_clock_$(corner).txt,$(CHANNEL)/trig_channel_clock_$(corner).txt,$(CHANNEL)/trig_channel_clock_$(corner).txt)))

# TOP ABSTRACT AND TIMING MODELS
$(VIEWS)/trig_top/trig_top.lef: $(TOP)/6_final.odb $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib FORCE
	$(TOP_ENV) $(STAGE) views-trig_top.lef $(FORBID) \
	  --inputs $< flow/openroad/top_abstract.tcl $(TOP_SETUP) $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_SS.lib \
	  --outputs $@ --log $(VIEWS)/logs/trig_top.lef.log -- \
	  env VIEW_DIR=$(VIEWS)/trig_top $(OPENROAD) flow/openroad/top_abstract.tcl

# One session a corner, with the partitions' views of that corner.
$(VIEWS)/trig_top/trig_top_%.lib: $(TOP)/6_final.odb $(CHANNEL)/trig_channel.lef $(CHANNEL)/trig_channel_%.lib FORCE
	$(TOP_ENV) CORNERS=$* TIMING_VIEWS=1 $(STAGE) views-trig_top_$*.lib $(FORBID) \
	  --inputs $< $(TOP)/6_final.spef flow/openroad/top_timing_model.tcl $(TOP_SETUP) $(CHANNEL)/trig_channel.lef \
	  $(CHANNEL)/trig_channel_$*.lib \
	  --outputs $@ $(VIEWS)/trig_top/trig_top_clock_$*.txt --log $(VIEWS)/logs/trig_top_$*.lib.log -- \
	  env VIEW_DIR=$(VIEWS)/trig_top $(OPENROAD) flow/openroad/top_timing_model.tcl

$(VIEWS)/trig_top/trig_top_clock_%.txt: $(VIEWS)/trig_top/trig_top_%.lib ;

# CONSTRAINTS BY MODE
# Each register that a port delay refers to is the one nearest the mean clock arrival at both sign-off corners.
SDC_CORNERS := SS FF
$(VIEWS)/trig_channel/trig_channel_%.sdc: $(CHANNEL)/6_final.odb FORCE
	$(CHANNEL_ENV) SIGNOFF_MODE=$* CORNERS="$(SDC_CORNERS)" $(STAGE) views-trig_channel_$*.sdc $(FORBID) \
	  --inputs $< $(CHANNEL)/6_final.spef flow/openroad/view_sdc.tcl $(CHANNEL_SETUP) \
	  --outputs $@ --log $(VIEWS)/logs/trig_channel_$*.sdc.log -- \
	  env VIEW_DIR=$(VIEWS)/trig_channel $(OPENROAD) flow/openroad/view_sdc.tcl

$(VIEWS)/trig_top/trig_top_%.sdc: $(TOP)/6_final.odb $(CHANNEL)/trig_channel.lef \
  $(foreach corner,$(SDC_CORNERS),$(CHANNEL)/trig_channel_$(corner).lib) FORCE
	$(TOP_ENV) SIGNOFF_MODE=$* CORNERS="$(SDC_CORNERS)" $(STAGE) views-trig_top_$*.sdc $(FORBID) \
	  --inputs $< $(TOP)/6_final.spef flow/openroad/view_sdc.tcl $(TOP_SETUP) $(CHANNEL)/trig_channel.lef \
	  $(foreach corner,$(SDC_CORNERS),$(CHANNEL)/trig_channel_$(corner).lib) \
	  --outputs $@ --log $(VIEWS)/logs/trig_top_$*.sdc.log -- \
	  env VIEW_DIR=$(VIEWS)/trig_top $(OPENROAD) flow/openroad/view_sdc.tcl

# PIN ORDER
# make pin-order also renews the copies in doc/, which are committed.
$(VIEWS)/pin_order_%.csv: $(BUILD)/%/6_final.odb FORCE
	$(STAGE) views-pin-order-$* --inputs $< scripts/pin_order.py --outputs $@ --log $(VIEWS)/logs/pin_order_$*.log -- \
	  $(PYTHON) scripts/pin_order.py $< $@

doc/pin_order_%.csv: $(VIEWS)/pin_order_%.csv
	cp $< $@

pin-order: doc/pin_order_trig_channel.csv doc/pin_order_trig_top.csv
