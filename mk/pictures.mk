# ----------------------------------------------------------------------------
# pictures.mk -- layout and IR drop pictures under runs/
# ----------------------------------------------------------------------------

PICTURES_ROOT    := $(patsubst %/,%,$(dir $(abspath $(dir $(lastword $(MAKEFILE_LIST))))))

PICTURES_ODB     ?= $(PICTURES_ROOT)/build/flow/results/asap7/bsd_slice/base/6_final.odb
PICTURES_IR      ?= $(PICTURES_ROOT)/build/signoff/bsd_slice/ir
PICTURES_SOURCES ?= $(PICTURES_ROOT)/signoff/bsd_slice_power.toml
PICTURES_WORK    ?= $(PICTURES_ROOT)/build/pictures
PYTHON_EXE       ?= python3

.PHONY: pictures

# The IR picture reads the voltage files of the last make signoff, which must
# have run on the same final database.
pictures:
	@mkdir -p $(PICTURES_WORK)
	PICTURE_ODB=$(PICTURES_ODB) PICTURE_GEOMETRY=$(PICTURES_WORK)/geometry.tsv \
	  openroad -no_init -no_splash -threads 4 -exit $(PICTURES_ROOT)/scripts/layout_picture.tcl \
	  > $(PICTURES_WORK)/geometry.log
	$(PYTHON_EXE) $(PICTURES_ROOT)/scripts/layout_picture.py --geometry $(PICTURES_WORK)/geometry.tsv \
	  --layout $(PICTURES_ROOT)/runs/layout.png --odb $(PICTURES_ODB) --ir-dir $(PICTURES_IR) \
	  --sources $(PICTURES_SOURCES) --ir $(PICTURES_ROOT)/runs/ir_drop.png
