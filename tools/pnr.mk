# Router settings for the layout flow

# Run the stock flow's stages on laypnr
export OPENROAD_EXE ?= $(shell command -v laypnr)
PNR_BATCH = $(OPENROAD_EXE) -exit -no_splash

# Pictures come from OpenROAD itself, because laypnr draws none
PICTURE_EXE ?= $(shell command -v openroad)
