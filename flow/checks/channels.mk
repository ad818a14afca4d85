# Channel tracks of the top and the global route's use of them

CHANNELS := build/channels
CHANNELS_TOP := $(or $(TOP),build/numbat_bf)
TRACK_ODB ?= $(CHANNELS_TOP)/3_dpl.odb
TRACK_OUT ?= $(CHANNELS)/$(notdir $(CHANNELS_TOP))_tracks.rpt
CHANNEL_ODB ?= $(CHANNELS_TOP)/5_grt.odb
CHANNEL_OUT ?= $(CHANNELS)/$(notdir $(CHANNELS_TOP))_channels.rpt

.PHONY: numbat_bf-track-table numbat_bf-channel-check

# count supply and demand at every cut of a placed top
numbat_bf-track-table:
	TRACK_ODB=$(TRACK_ODB) TRACK_OUT=$(TRACK_OUT) $(OPENROAD) flow/numbat_bf/track_table.tcl

# hold a global route to the track table and the broadcast nets to their span
numbat_bf-channel-check:
	CHANNEL_ODB=$(CHANNEL_ODB) CHANNEL_OUT=$(CHANNEL_OUT) $(OPENROAD) flow/numbat_bf/channel_check.tcl
