# global-route congestion over the macros and cells, as a picture
CONGESTION_DEF    ?= $(BUILD)/cts/$(DESIGN).def
CONGESTION_OUT    ?= $(BUILD)/congestion.png
CONGESTION_LAYERS ?=
CONGESTION_LOG    ?= $(BUILD)/$(notdir $(basename $(CONGESTION_OUT))).log

.PHONY: congestion-image

# The DEF is not a prerequisite, so that a picture never sets the stages going again.
congestion-image: $(STACK)/stamp
	@mkdir -p $(dir $(CONGESTION_LOG))
	CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_OUT=$(CONGESTION_OUT) CONGESTION_LAYERS="$(CONGESTION_LAYERS)" \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/congestion_image.tcl > $(CONGESTION_LOG) 2>&1 || \
	    (tail -5 $(CONGESTION_LOG); exit 1)
	@grep -E '^(Total |congestion_image:)' $(CONGESTION_LOG)
