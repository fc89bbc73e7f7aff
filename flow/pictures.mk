# ==============================================================================
# pictures.mk  Clock-tree picture of the routed layout
# ==============================================================================

KLAYOUT             ?= klayout
CLOCK_PICTURE_LEF   ?= $(FLOW_HOME)/platforms/asap7/lef
CLOCK_PICTURE_DEF   ?= $(BUILD)/layout/6_final.def
CLOCK_PICTURE       ?= $(BUILD)/final/$(TOP)_clock.png

# The die takes 700 pixels and the legend about 230 more
CLOCK_PICTURE_WIDTH := 700

$(CLOCK_PICTURE): $(CLOCK_PICTURE_DEF) flow/clock_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd lef_dir=$(CLOCK_PICTURE_LEF) \
	  -rd def_file=$< -rd png=$@ -rd width=$(CLOCK_PICTURE_WIDTH) \
	  -r flow/clock_picture.py

clock-picture: $(CLOCK_PICTURE)

.PHONY: clock-picture
