# ============================================================================
# pictures.mk : unit and routing pictures for the hand-off documents
# ============================================================================

SHELL := /bin/bash

export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON_EXE          ?= python3

PICTURES_DIR         = build/pictures
PICTURES_DEF         = build/flow/final.def
PICTURES_GDS         = build/flow/final.gds

.PHONY: pictures

pictures: $(PICTURES_DIR)/tnr_units.png $(PICTURES_DIR)/tnr_routed.png

# Neither picture asks for a flow stage: with no final DEF or GDS, make
# stops with no rule to make it. Each picture is written under a temporary
# name first, so that a failed run leaves no picture behind.
$(PICTURES_DIR)/tnr_units.png: $(PICTURES_DEF) flow/unit_picture.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 flow/unit_picture.py $(PICTURES_DEF) $(@D)/tnr_units.new.png > $(@D)/tnr_units.txt
	@cat $(@D)/tnr_units.txt
	@mv $(@D)/tnr_units.new.png $@

$(PICTURES_DIR)/tnr_routed.png: $(PICTURES_GDS) flow/routed_picture.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON_EXE) flow/routed_picture.py $(PICTURES_GDS) $(@D)/tnr_routed.new.png
	@mv $(@D)/tnr_routed.new.png $@
