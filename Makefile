SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ABC_DELAY_PS ?= 889

export THREADS ABC_DELAY_PS FLOW_HOME
export TOP := ghaghara
export BUILD_DIR := build/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

B := $(BUILD_DIR)
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
SETUP := flow/setup.tcl constraints/func.sdc
CONFIG := signoff/ghaghara.toml

.PHONY: all synth floorplan pdn place cts route finish eco image checks check-floorplan check-bbox check-vt \
        early bench ci signoff clean-flow

all: finish

$(B)/.dirs:
	mkdir -p $(B)/logs $(B)/reports
	touch $@

# stages
synth: $(B)/1_synth.v
$(B)/1_synth.v: $(RTL_FILES) design.json flow/synth.tcl | $(B)/.dirs
	yosys -q -l $(B)/logs/1_synth.log -c flow/synth.tcl

floorplan: $(B)/2_floorplan.odb
$(B)/2_floorplan.odb: $(B)/1_synth.v flow/floorplan.tcl $(SETUP)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/logs/2_floorplan.log

pdn: $(B)/3_pdn.odb
$(B)/3_pdn.odb: $(B)/2_floorplan.odb flow/pdn.tcl $(SETUP)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/logs/3_pdn.log

place: $(B)/4_place.odb
$(B)/4_place.odb: $(B)/3_pdn.odb flow/place.tcl $(SETUP)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/logs/4_place.log

cts: $(B)/5_cts.odb
$(B)/5_cts.odb: $(B)/4_place.odb flow/cts.tcl $(SETUP)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/5_cts.log

route: $(B)/6_route.odb
$(B)/6_route.odb: $(B)/5_cts.odb flow/route.tcl $(SETUP)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/6_route.log

finish: $(B)/7_final.odb
$(B)/7_final.odb: $(B)/6_route.odb flow/finish.tcl $(SETUP)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/logs/7_final.log

eco: $(B)/8_eco.odb
$(B)/8_eco.odb: $(B)/7_final.odb flow/eco.tcl $(SETUP)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/8_eco.log

# layout picture of the placed block
LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
        asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef \
        fakeregfile_128x64.lef fakeregfile_64x64.lef)
image: $(B)/4_place.png
$(B)/4_place.png: $(B)/4_place.odb scripts/layout_image.py
	$(OPENROAD) <(echo "read_db $(B)/4_place.odb; write_def $(B)/4_place.def") > $(B)/logs/image.log 2>&1
	klayout -b -r scripts/layout_image.py -rd layout=$(B)/4_place.def -rd "lefs=$(LEFS)" -rd png=$@ >> $(B)/logs/image.log 2>&1

# own checks on the placed database
checks: check-floorplan check-bbox check-vt

check-floorplan: $(B)/4_place.odb
	python3 scripts/check_floorplan.py $(B)/4_place.odb

check-bbox: $(B)/4_place.odb
	python3 scripts/check_bbox.py $(B)/4_place.odb

check-vt: $(B)/4_place.odb
	python3 scripts/check_vt.py $(B)/4_place.odb

# sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench

early: $(B)/4_place.odb
	signoff run $(CONFIG) --early $(B)/4_place.odb

signoff: finish checks
	signoff run $(CONFIG)

# every landing
ci:
	time $(MAKE) bench
	time $(MAKE) place
	time $(MAKE) early
	time $(MAKE) check-floorplan

clean-flow:
	rm -rf $(B)
