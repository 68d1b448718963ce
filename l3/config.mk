# The three-lane derivative takes every setting of the four-lane block, apart from its name, its
# netlist and its run-time platform.
export SYNTH_NETLIST_FILES = $(abspath $(dir $(DESIGN_CONFIG))..)/build/l3/synth/mica_ssc_l3.v

include $(dir $(DESIGN_CONFIG))../flow/config.mk

export DESIGN_NAME = mica_ssc_l3
export DESIGN_NICKNAME = mica_ssc_l3
export PLATFORM_DIR = $(PROJECT_DIR)/build/l3/platform/asap7
