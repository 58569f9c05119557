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
CONFIG := signoff/ghaghara.toml

.PHONY: all synth floorplan pdn place cts groute route finish eco gds image views views-commit checks check-floorplan check-bbox \
        check-vt check-size check-clocks check-scan check-reset bound-checks final-checks early bench ci signoff clean-flow \
        FORCE

all: finish

$(B)/.dirs:
	mkdir -p $(B)/logs $(B)/reports $(B)/stamps
	touch $@

# input stamps
# A stage is rebuilt when the content of its inputs changes, not their dates: each stamp holds the hashes of a
# stage's files and the settings that shape it, and is rewritten only when one of them changes. Stamps are kept
# even under make -n, so that a dry run lists only the stages that a real run would rebuild.
S := $(B)/stamps
OPENROAD_VERSION := $(strip $(shell openroad -version 2>/dev/null))
YOSYS_VERSION := $(strip $(shell yosys -V 2>/dev/null))
STAGE_SETUP := flow/setup.tcl constraints/func.sdc /opt/signoff/sdc.tcl
STAGE_VALUES := --value "openroad=$(OPENROAD_VERSION)" --value platform=$(PLATFORM_DIR)

# synthesis reads only the file list of design.json, so a change to its bench runs rebuilds nothing
INPUTS_synth := flow/synth.tcl $(RTL_FILES) $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
                $(FLOW_HOME)/scripts/abc_speed.script --value "files=$(RTL_FILES)" --value "yosys=$(YOSYS_VERSION)" --value platform=$(PLATFORM_DIR) \
                --value ABC_DELAY_PS=$(ABC_DELAY_PS)
INPUTS_floorplan := flow/floorplan.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_pdn := flow/pdn.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_place := flow/place.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_cts := flow/cts.tcl flow/test_tree.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_groute := flow/groute.tcl flow/test_tree.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_route := flow/route.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_finish := flow/finish.tcl flow/test_tree.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_eco := flow/eco.tcl flow/eco_swap.tcl flow/test_tree.tcl flow/vt_swap.tcl $(STAGE_SETUP) $(STAGE_VALUES)
INPUTS_gds := scripts/write_def.tcl $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py \
              $(PLATFORM_DIR)/KLayout/asap7.lyt --value "openroad=$(OPENROAD_VERSION)" --value platform=$(PLATFORM_DIR)

$(S)/%: FORCE | $(B)/.dirs
	+@python3 scripts/stamp.py $@ $(INPUTS_$*)

FORCE:

# stages
synth: $(B)/1_synth.v
$(B)/1_synth.v: $(S)/synth | $(B)/.dirs
	yosys -q -l $(B)/logs/1_synth.log -c flow/synth.tcl

floorplan: $(B)/2_floorplan.odb
$(B)/2_floorplan.odb: $(B)/1_synth.v $(S)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/logs/2_floorplan.log

pdn: $(B)/3_pdn.odb
$(B)/3_pdn.odb: $(B)/2_floorplan.odb $(S)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/logs/3_pdn.log

place: $(B)/4_place.odb
$(B)/4_place.odb: $(B)/3_pdn.odb $(S)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/logs/4_place.log

cts: $(B)/5_cts.odb
$(B)/5_cts.odb: $(B)/4_place.odb $(S)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/5_cts.log

groute: $(B)/6_groute.odb
$(B)/6_groute.odb: $(B)/5_cts.odb $(S)/groute
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(B)/logs/6_groute.log

route: $(B)/6_route.odb
$(B)/6_route.odb: $(B)/6_groute.odb $(S)/route
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/6_route.log

finish: $(B)/7_final.odb
$(B)/7_final.odb $(B)/7_final.spef &: $(B)/6_route.odb $(S)/finish
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/logs/7_final.log

eco: $(B)/8_eco.odb
$(B)/8_eco.odb $(B)/8_eco.spef &: $(B)/7_final.odb $(B)/7_final.spef $(S)/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/8_eco.log
	$(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(B)/logs/8_eco_swap.log

# The scripted ECO's database, repaired on the routed parasitics, routed again and filled, is signed off and
# handed off.
FINAL := $(B)/8_eco

# GDS from the DEF of a database, merged with the kit's cell layouts
# The technology file is written with absolute LEF paths, because klayout reads relative ones from the DEF's
# folder and a missing LEF only loses the vias with a warning. The fake memories have no layout in the kit.
LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
        asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef \
        fakeregfile_128x64.lef fakeregfile_64x64.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
gds: $(FINAL).gds
%.gds: %.odb $(S)/gds
	mkdir -p $(@D)/gds
	DEF_DB=$< DEF_OUT=$(@D)/gds/$(*F).def $(OPENROAD) scripts/write_def.tcl > $(@D)/gds/$(*F).log 2>&1
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/gds/klayout.lyt --lef-files $(LEFS) --reference-dir $(@D)/gds >> $(@D)/gds/$(*F).log
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(@D)/gds/$(*F).def \
	  -rd "in_files=$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/gds/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(@D)/gds/$(*F).log
	rm $(@D)/gds/$(*F).def

# layout picture of the placed block
image: $(B)/4_place.png
$(B)/4_place.png: $(B)/4_place.odb scripts/layout_image.py
	$(OPENROAD) <(echo "read_db $(B)/4_place.odb; write_def $(B)/4_place.def") > $(B)/logs/image.log 2>&1
	klayout -b -r scripts/layout_image.py -rd layout=$(B)/4_place.def -rd "lefs=$(LEFS)" -rd png=$@ >> $(B)/logs/image.log 2>&1

# hand-off views
# VIEW_DB and VIEW_GDS name another database for a trial, such as a copy of the placed one.
VIEWS ?= build/views
VIEW_DB ?= $(FINAL).odb
VIEW_GDS ?= $(FINAL).gds
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .sdc _ss.lib _ff.lib _ss.spef _ff.spef)

views: $(VIEW_FILES)

$(VIEWS)/.dirs:
	mkdir -p $(VIEWS)/logs
	touch $@

$(VIEWS)/$(TOP).gds: $(VIEW_GDS) | $(VIEWS)/.dirs
	cp $< $@

$(VIEWS)/$(TOP).sdc: constraints/func.sdc | $(VIEWS)/.dirs
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEW_DB) scripts/views.tcl | $(VIEWS)/.dirs
	VIEW=lef VIEW_DB=$< VIEW_OUT=$@ $(OPENROAD) scripts/views.tcl 2>&1 | tee $(VIEWS)/logs/lef.log

$(VIEWS)/$(TOP).v: $(VIEW_DB) scripts/views.tcl | $(VIEWS)/.dirs
	VIEW=verilog VIEW_DB=$< VIEW_OUT=$@ $(OPENROAD) scripts/views.tcl 2>&1 | tee $(VIEWS)/logs/verilog.log

$(VIEWS)/$(TOP)_%.spef: $(VIEW_DB) scripts/views.tcl scripts/corner.tcl | $(VIEWS)/.dirs
	VIEW=spef VIEW_CORNER=$* VIEW_DB=$< VIEW_OUT=$@ $(OPENROAD) scripts/views.tcl 2>&1 | tee $(VIEWS)/logs/spef_$*.log

# write_timing_model counts the clock port's driving cell into every arc, so the model is timed from the
# functional constraints without set_driving_cell
$(VIEWS)/model.sdc: constraints/func.sdc | $(VIEWS)/.dirs
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/model.sdc $(VIEW_DB) scripts/views.tcl scripts/corner.tcl
	VIEW=liberty VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_OUT=$@ VIEW_SPEF=$< VIEW_SDC=$(VIEWS)/model.sdc \
	  $(OPENROAD) scripts/views.tcl 2>&1 | tee $(VIEWS)/logs/liberty_$*.log

# The LEF and the Liberty models are committed in views/, and sign-off compares them with the ones just built.
# After a run that changes them, make views-commit copies the new ones in.
COMMITTED_VIEWS := $(addprefix $(VIEWS)/$(TOP),.lef _ss.lib _ff.lib)
views-commit: $(COMMITTED_VIEWS)
	mkdir -p views
	cp $^ views/

# own checks
# The floorplan and the register-file boxes are judged on the placed database, where the floorplan's utilisation
# holds. Size, threshold voltages, clocks and scan are judged on the database named by CHECK_DB.
CHECK_DB ?= $(B)/4_place.odb
CLOCK_DB ?= $(B)/5_cts.odb
checks: check-floorplan check-bbox check-vt check-size check-clocks check-scan check-reset

check-floorplan: $(B)/4_place.odb
	python3 scripts/check_floorplan.py $<

check-bbox: $(B)/4_place.odb
	python3 scripts/check_bbox.py $<

check-vt: $(CHECK_DB)
	python3 scripts/check_vt.py $<

check-size: $(CHECK_DB)
	python3 scripts/check_size.py $<

check-clocks: $(CLOCK_DB)
	python3 scripts/check_clocks.py $<

check-scan: $(CHECK_DB)
	python3 scripts/check_scan.py $< --out build/scan

check-reset:
	python3 scripts/xcheck_reset.py

# the bench with the checks of tb/bound/, which sign-off's bench may not bind, on the RTL that is handed off
bound-checks:
	python3 scripts/bound_checks.py --rtl rtl --out build/bound

# the unit benches of tests/units/ against their generated vectors
units:
	python3 scripts/unit_benches.py -j 3 --out build/units

# the later checks again on the final database, side by side; -k runs every one of them even when one fails
# The register-file boxes are judged there too, because the ECO stage places pair_rf's R0 operand registers.
FINAL_CHECKS := final-vt final-size final-scan final-clocks final-bbox
.PHONY: $(FINAL_CHECKS)
final-checks: $(FINAL).odb
	$(SUBMAKE) -k -j 4 --output-sync=target $(FINAL_CHECKS)
final-vt:
	python3 scripts/check_vt.py $(FINAL).odb
final-size:
	python3 scripts/check_size.py $(FINAL).odb
final-scan:
	python3 scripts/check_scan.py $(FINAL).odb --out build/scan
final-clocks:
	python3 scripts/check_clocks.py $(FINAL).odb
final-bbox:
	python3 scripts/check_bbox.py $(FINAL).odb

# sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

early: $(B)/4_place.odb
	signoff run $(CONFIG) --early $(B)/4_place.odb

# Every stage is rebuilt as its stamps require, the sign-off command runs on the final layout, and the
# project's own checks run even when it fails, so that one run reports every miss. --record writes the level's rows
# of runs/signoff.csv. The checks are called through SUBMAKE, not MAKE, because make -n runs any recipe line that
# names MAKE, sign-off included.
SUBMAKE = $(firstword $(MAKE))
signoff: $(FINAL).gds views
	status=0; \
	signoff run $(CONFIG) --record -j $(THREADS) || status=1; \
	$(SUBMAKE) -k -j 7 --output-sync=target check-floorplan check-reset bound-checks final-checks || status=1; \
	exit $$status

# every landing
# CI builds the flow through global placement in a folder of its own, beside the sign-off checks of the RTL and the
# bench. Under make -k every part runs as far as it can, so that one run reports every failure, and any failure
# fails CI. Each part prints its time.
CI_BUILD ?= build/ci
CI_TIME = TIMEFORMAT="$@: %0lR"; time
INPUTS_gplace := flow/place.tcl flow/gplace.tcl constraints/shift.sdc $(STAGE_SETUP) $(STAGE_VALUES)

.PHONY: units ci-bench ci-bound ci-units ci-tests ci-gplace ci-early ci-floorplan

ci:
	+$(SUBMAKE) -k -j 4 --output-sync=target --no-print-directory ci-bench ci-bound ci-units ci-tests ci-early ci-floorplan

ci-bench:
	$(CI_TIME) signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_BUILD)/bench

ci-bound:
	$(CI_TIME) python3 scripts/bound_checks.py --rtl rtl --out $(CI_BUILD)/bound

ci-units:
	$(CI_TIME) python3 scripts/unit_benches.py -j 2 --out $(CI_BUILD)/units

ci-tests:
	$(CI_TIME) python3 tests/make_test.py

ci-gplace:
	$(CI_TIME) $(SUBMAKE) --no-print-directory BUILD_DIR=$(CI_BUILD) $(CI_BUILD)/4_gplace.odb

ci-early: ci-gplace
	$(CI_TIME) signoff run $(CONFIG) --early $(CI_BUILD)/4_gplace.odb -j $(THREADS) --out $(CI_BUILD)/early

ci-floorplan: ci-gplace
	$(CI_TIME) python3 scripts/check_floorplan.py $(CI_BUILD)/4_gplace.odb

# CI's placement: global placement, the scan chains and legalisation, with the checks of flow/gplace.tcl
$(B)/4_gplace.odb: $(B)/3_pdn.odb $(S)/gplace
	PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/logs/4_gplace.log

clean-flow:
	rm -rf $(B)

# layout pictures
# The units and the global route's usage are drawn from the databases, and the IR map from the voltage files that
# sign-off's ir check leaves, which exist only after a full sign-off run. make signoff draws the first two.
PICTURE_DB ?= $(FINAL).odb
IR_FILES = $(wildcard build/signoff/ghaghara/ir/*.voltage.csv)
PICTURE_SCRIPTS := scripts/picture.py scripts/layout_dump.py

.PHONY: pictures ir-map
pictures: $(B)/reports/units.png $(B)/reports/congestion.png
signoff: pictures

$(B)/reports/units.png: $(PICTURE_DB) scripts/layout_units.py $(PICTURE_SCRIPTS) | $(B)/.dirs
	python3 scripts/layout_units.py $< $@ | tee $(B)/logs/units.log

$(B)/reports/congestion.png: $(B)/6_groute.odb scripts/congestion_map.py $(PICTURE_SCRIPTS) | $(B)/.dirs
	python3 scripts/congestion_map.py $< $@ $(addprefix --report ,$(wildcard $(B)/reports/congestion*.rpt)) \
	  | tee $(B)/logs/congestion.log

ir-map: $(PICTURE_DB) scripts/ir_map.py $(PICTURE_SCRIPTS) | $(B)/.dirs
	test -n "$(IR_FILES)" || { echo "no voltage files in build/signoff/ghaghara/ir: run make signoff first"; exit 1; }
	python3 scripts/ir_map.py $< $(B)/reports/ir.png $(IR_FILES) | tee $(B)/logs/ir_map.log

# integrator's read-back of the views
# The views are read as they stand and are not rebuilt first, so that a delivered set can be checked alone.
READ_VIEWS_REPORT ?= $(VIEWS)/read_views.txt

.PHONY: read-views
read-views:
	python3 scripts/read_views.py $(VIEWS) --report $(READ_VIEWS_REPORT)
