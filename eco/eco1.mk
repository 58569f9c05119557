# The first functional ECO's targets, as the Makefile held them at release 1.2 (commit 64546b1), where
# rtl/ was still the frozen RTL. They are not included in the build: rtl/ now holds the ECO's changes.

# first functional ECO
# The patches apply to a copy of rtl/, tb/ and the eco1 cases in build/eco1, so that the frozen design still
# rebuilds. The copy's design.json is the repository's, patched with the rest, and then pointed at the copy's RTL
# and bench, so that a bench patch may add runs to it. Until a bench patch exists, eco1-bench runs the frozen bench
# on the patched RTL.
ECO1 := build/eco1
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_CONFIG := signoff/ghaghara_eco1.toml
ECO1_CHECKS ?= lock,design,bench,coverage,mutants
ECO1_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1)/design.json"))["files"]))')

.PHONY: eco1-rtl eco1-bench eco1-synth eco1-diff eco1-check-reset

eco1-rtl: $(ECO1)/design.json

# Like the frozen stages, the ECO's steps are rebuilt when the content of their inputs changes, through stamps.
INPUTS_eco1rtl := design.json $(ECO1_PATCHES) $(RTL_FILES) $(wildcard rtl/sim/*.sv) $(shell find tb tests/cases/eco1 -type f) \
                  tests/xcheck_tb.sv
INPUTS_eco1synth := flow/synth.tcl $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_speed.script \
                    --value "yosys=$(YOSYS_VERSION)" --value platform=$(PLATFORM_DIR) --value ABC_DELAY_PS=$(ABC_DELAY_PS)
INPUTS_eco1 := eco/registers.txt eco/eco1.tcl eco/eco1_swap.tcl flow/vt_swap.tcl $(STAGE_SETUP) $(STAGE_VALUES)

$(ECO1)/design.json: $(S)/eco1rtl
	rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/tests
	mkdir -p $(ECO1)/tests
	cp -r rtl tb $(ECO1)/
	cp -r tests/cases/eco1 $(ECO1)/tests/cases
	cp tests/xcheck_tb.sv $(ECO1)/tests/
	cp design.json $@
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1) < $$patch; done
	sed -i -e 's|"rtl/|"$(ECO1)/rtl/|' -e 's|"tb/|"$(ECO1)/tb/|' $@

eco1-bench: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) --only $(ECO1_CHECKS) -j $(THREADS)

# synthesis of the copy with the frozen script
eco1-synth: $(ECO1)/1_synth.v
$(ECO1)/1_synth.v: $(ECO1)/design.json $(S)/eco1synth
	mkdir -p $(ECO1)/logs $(ECO1)/reports
	BUILD_DIR=$(ECO1) RTL_FILES="$(ECO1_FILES)" yosys -q -l $(ECO1)/logs/1_synth.log -c flow/synth.tcl

# registers whose gated next state changes, against the list of the plan
eco1-diff: $(B)/1_synth.v $(ECO1)/1_synth.v
	python3 scripts/eco1_diff.py $(B)/1_synth.v $(ECO1)/1_synth.v --expect eco/registers.txt --out $(ECO1)/diff

eco1-check-reset: $(ECO1)/design.json
	python3 scripts/xcheck_reset.py --rtl $(ECO1)/rtl --bench $(ECO1)/tests/xcheck_tb.sv --out $(ECO1)/xcheck

# the ECO on the released database
# eco/eco1.tcl copies the changed registers' cones from the copy's netlist into 8_eco, repairs, and routes the block
# again. eco1-groute stops after the global route, for a look at the copy and the repair without the detailed
# route. The GDS and the views are written as for the frozen design, from the ECO's own database.
ECO1_INPUTS := $(FINAL).odb $(FINAL).spef $(ECO1)/1_synth.v $(S)/eco1
ECO1_RUN = ECO1_START=$(FINAL).odb ECO1_SPEF=$(FINAL).spef ECO1_NETLIST=$(ECO1)/1_synth.v \
           ECO1_REGISTERS=eco/registers.txt ECO1_OUT=$(ECO1) $(OPENROAD) eco/eco1.tcl

.PHONY: eco1 eco1-groute eco1-equiv eco1-views eco1-views-commit eco1-except eco1-signoff eco1-checks

eco1: $(ECO1)/8_eco1.gds eco1-views

eco1-groute: $(ECO1)/8_eco1_groute.odb
$(ECO1)/8_eco1_groute.odb: $(ECO1_INPUTS)
	mkdir -p $(ECO1)/logs
	ECO1_GROUTE_ONLY=1 $(ECO1_RUN) 2>&1 | tee $(ECO1)/logs/8_eco1_groute.log

$(ECO1)/8_eco1.odb $(ECO1)/8_eco1.spef $(ECO1)/frozen_except.toml &: $(ECO1_INPUTS)
	mkdir -p $(ECO1)/logs
	$(ECO1_RUN) 2>&1 | tee $(ECO1)/logs/8_eco1.log
	ECO1_OUT=$(ECO1) $(OPENROAD) eco/eco1_swap.tcl 2>&1 | tee $(ECO1)/logs/8_eco1_swap.log

# the copied logic against the copy's netlist, before the detailed route
eco1-equiv: $(ECO1)/8_eco1_groute.odb
	signoff run $(ECO1_CONFIG) --only equiv -D layout=8_eco1_groute -j $(THREADS) --out $(ECO1)/equiv

eco1-views: $(ECO1)/8_eco1.odb $(ECO1)/8_eco1.gds
	$(SUBMAKE) views VIEWS=$(ECO1)/views VIEW_DB=$(ECO1)/8_eco1.odb VIEW_GDS=$(ECO1)/8_eco1.gds

# The ECO's LEF and Liberty models are committed in views/eco1/, beside the frozen design's, and its sign-off
# compares them with the ones just built. After a run that changes them, make eco1-views-commit copies them in.
eco1-views-commit: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(ECO1)/views/$(TOP),.lef _ss.lib _ff.lib) views/eco1/

# The frozen table lists the released cells that the ECO removes, by name. After a run that changes them, make
# eco1-except copies the list that the script wrote into signoff/.
eco1-except: $(ECO1)/frozen_except.toml
	cp $< signoff/ghaghara_eco1_except.toml

eco1-signoff: eco1
	signoff run $(ECO1_CONFIG) -j $(THREADS)

# the project's own checks on the ECO's database and its patched RTL, side by side; the floorplan and the
# register-file boxes are judged on the final database here, since the ECO keeps the released placement
ECO1_OWN := $(addprefix eco1-own-,floorplan bbox vt size scan clocks)
.PHONY: $(ECO1_OWN)
eco1-checks: $(ECO1)/8_eco1.odb
	$(SUBMAKE) -k -j 7 --output-sync=target $(ECO1_OWN) eco1-check-reset
eco1-own-floorplan:
	python3 scripts/check_floorplan.py $(ECO1)/8_eco1.odb
eco1-own-bbox:
	python3 scripts/check_bbox.py $(ECO1)/8_eco1.odb
eco1-own-vt:
	python3 scripts/check_vt.py $(ECO1)/8_eco1.odb
eco1-own-size:
	python3 scripts/check_size.py $(ECO1)/8_eco1.odb
eco1-own-scan:
	python3 scripts/check_scan.py $(ECO1)/8_eco1.odb --out $(ECO1)/scan
eco1-own-clocks:
	python3 scripts/check_clocks.py $(ECO1)/8_eco1.odb
