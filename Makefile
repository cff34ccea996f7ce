FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
RTL_DIR ?= $(CURDIR)/rtl
PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR = /tmp

FINGERPRINT = flow/common/fingerprint.sh
ORFS_RESULTS = results/base

# ORFS for one level, with every result under build/LEVEL/{results,logs,reports,objects}/base
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results/base LOG_DIR=$(CURDIR)/build/$(1)/logs/base \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports/base OBJECTS_DIR=$(CURDIR)/build/$(1)/objects/base \
  NUM_CORES=$(NUM_CORES) RTL_DIR=$(RTL_DIR) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: all synth floorplan place cts grt route final abstract pictures clean FORCE
all: gds

synth: build/corr_array/synth.v build/frieze_corr/synth.v
floorplan: build/corr_array/floorplan.odb build/frieze_corr/floorplan.odb
place: build/corr_array/placed.odb build/frieze_corr/placed.odb
cts: build/corr_array/cts.odb build/frieze_corr/cts.odb
grt: build/corr_array/grt.odb build/frieze_corr/grt.odb
route: build/corr_array/routed.odb build/frieze_corr/routed.odb
final: build/corr_array/final.odb build/frieze_corr/final.odb
abstract: build/corr_array/views/corr_array.lef

# corr_array
CORR_ARRAY_RESULTS = build/corr_array/$(call ORFS_RESULTS,corr_array)
CORR_ARRAY_VIEWS = build/corr_array/views/corr_array.lef build/corr_array/views/corr_array_slow.lib \
  build/corr_array/views/corr_array_fast.lib build/corr_array/views/corr_array_typ.lib

build/corr_array/stamps/synth.sum: FORCE
	@mkdir -p build/corr_array && $(call orfs,corr_array) do-yosys-canonicalize > build/corr_array/canonicalize.log 2>&1 || (cat build/corr_array/canonicalize.log; exit 1)
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "corners synthesis" $(CORR_ARRAY_RESULTS)/1_1_yosys_canonicalize.rtlil

# the flow's SDC and the files that it sources; the mode files are sign-off's alone
CORR_ARRAY_FLOW_SDC = $(addprefix constraints/corr_array/,flow.sdc clock.sdc ports.sdc reset.sdc scan.sdc)

build/corr_array/stamps/floorplan.sum: build/corr_array/stamps/synth.sum FORCE
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "floorplan" $< $(CORR_ARRAY_FLOW_SDC) \
	  flow/common/tracks.tcl flow/common/layers.tcl flow/common/scan.tcl flow/corr_array/pins.tcl flow/corr_array/pdn.tcl

build/corr_array/stamps/place.sum: build/corr_array/stamps/floorplan.sum FORCE
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "placement" $< flow/common/placed.tcl flow/common/repair_place.tcl \
	  flow/common/scan_chains.tcl

build/corr_array/stamps/cts.sum: build/corr_array/stamps/place.sum FORCE
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "clock" $< flow/common/cts_repair.tcl flow/common/placed.tcl

build/corr_array/stamps/grt.sum: build/corr_array/stamps/cts.sum FORCE
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "global" $< flow/common/layers.tcl flow/common/routed.tcl

build/corr_array/stamps/route.sum: build/corr_array/stamps/grt.sum FORCE
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "detailed" $<

build/corr_array/stamps/final.sum: build/corr_array/stamps/route.sum FORCE
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "finishing" $<

# frieze_corr: synthesis starts from the array's abstract
FRIEZE_CORR_RESULTS = build/frieze_corr/$(call ORFS_RESULTS,frieze_corr)
build/frieze_corr/stamps/synth.sum: $(CORR_ARRAY_VIEWS) FORCE
	@mkdir -p build/frieze_corr && $(call orfs,frieze_corr) do-yosys-canonicalize > build/frieze_corr/canonicalize.log 2>&1 || (cat build/frieze_corr/canonicalize.log; exit 1)
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "corners synthesis" $(FRIEZE_CORR_RESULTS)/1_1_yosys_canonicalize.rtlil $(CORR_ARRAY_VIEWS)

FRIEZE_CORR_FLOW_SDC = $(addprefix constraints/frieze_corr/,flow.sdc clocks_func.sdc flow_downlink.sdc \
  environment.sdc crossings.sdc receiver.sdc uplink.sdc)

build/frieze_corr/stamps/floorplan.sum: build/frieze_corr/stamps/synth.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "floorplan" $< $(FRIEZE_CORR_FLOW_SDC) \
	  flow/common/tracks.tcl flow/common/layers.tcl flow/common/scan.tcl flow/frieze_corr/pad_ring.tcl \
	  flow/frieze_corr/macros.tcl flow/frieze_corr/rows.tcl flow/frieze_corr/pdn.tcl flow/frieze_corr/keep_cells.tcl

build/frieze_corr/stamps/place.sum: build/frieze_corr/stamps/floorplan.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "placement" $< flow/common/placed.tcl flow/common/repair_place.tcl \
	  flow/common/scan_chains.tcl flow/frieze_corr/pad_registers.tcl

build/frieze_corr/stamps/cts.sum: build/frieze_corr/stamps/place.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "clock" $< flow/common/cts_repair.tcl flow/common/placed.tcl \
	  $(wildcard flow/frieze_corr/clock_tree*.tcl) flow/frieze_corr/mode_hold.tcl \
	  constraints/frieze_corr/shift.sdc constraints/frieze_corr/capture.sdc constraints/frieze_corr/test_ports.sdc \
	  constraints/frieze_corr/environment.sdc

build/frieze_corr/stamps/grt.sum: build/frieze_corr/stamps/cts.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "global" $< flow/common/layers.tcl flow/common/routed.tcl \
	  flow/frieze_corr/array_antennas.tcl

build/frieze_corr/stamps/route.sum: build/frieze_corr/stamps/grt.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "detailed" $<

build/frieze_corr/stamps/eco.sum: build/frieze_corr/stamps/route.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "detailed" $< flow/frieze_corr/eco.tcl \
	  flow/common/placed.tcl \
	  $(addprefix constraints/frieze_corr/,func.sdc shift.sdc capture.sdc test_ports.sdc clocks_func.sdc \
	  clocks_downlink.sdc environment.sdc crossings.sdc receiver.sdc uplink.sdc downlink.sdc)

build/frieze_corr/stamps/final.sum: build/frieze_corr/stamps/eco.sum FORCE
	@$(FINGERPRINT) $@ flow/frieze_corr/config.mk "finishing" $<

# stages, the same for both levels; ORFS's do- targets skip its own date checks, and synthesis is
# fingerprinted on the canonical form of the RTL that the level reads
build/%/synth.v: build/%/stamps/synth.sum
	$(call orfs,$*) do-yosys do-1_synth
	cp build/$*/$(call ORFS_RESULTS,$*)/1_2_yosys.v $@
	cp build/$*/reports/base/synth_stat.txt build/$*/synth_stat.txt

build/%/floorplan.odb: build/%/stamps/floorplan.sum build/%/synth.v
	cp constraints/$*/flow.sdc build/$*/$(call ORFS_RESULTS,$*)/1_synth.sdc
	$(call orfs,$*) clean_floorplan
	$(call orfs,$*) do-floorplan
	cp build/$*/$(call ORFS_RESULTS,$*)/2_floorplan.odb $@

build/%/placed.odb: build/%/stamps/place.sum build/%/floorplan.odb
	$(call orfs,$*) clean_place
	$(call orfs,$*) do-place
	cp build/$*/$(call ORFS_RESULTS,$*)/3_place.odb $@

build/%/cts.odb: build/%/stamps/cts.sum build/%/placed.odb
	$(call orfs,$*) clean_cts
	$(call orfs,$*) do-cts
	cp build/$*/$(call ORFS_RESULTS,$*)/4_cts.odb $@

# the top's downlink registers and its test modes get their hold repair in a session of each corner
# alone, one mode at a time
build/frieze_corr/cts.odb: build/frieze_corr/stamps/cts.sum build/frieze_corr/placed.odb
	$(call orfs,frieze_corr) clean_cts
	$(call orfs,frieze_corr) do-cts
	for pass in func:slow func:fast capture:slow capture:fast shift:slow shift:fast; do \
	  rm -f $(FRIEZE_CORR_RESULTS)/4_2_mode_hold.odb; \
	  $(call orfs,frieze_corr) run RUN_SCRIPT=$(CURDIR)/flow/frieze_corr/mode_hold.tcl \
	    HOLD_MODE=$${pass%:*} CORNERS=$${pass#*:} RUN_LOG_NAME_STEM=4_2_hold_$${pass%:*}_$${pass#*:} || exit 1; \
	  mv $(FRIEZE_CORR_RESULTS)/4_2_mode_hold.odb $(FRIEZE_CORR_RESULTS)/4_cts.odb || exit 1; \
	done
	cp $(FRIEZE_CORR_RESULTS)/4_cts.odb $@

build/%/grt.odb: build/%/stamps/grt.sum build/%/cts.odb
	$(call orfs,$*) clean_route
	$(call orfs,$*) do-grt
	cp build/$*/$(call ORFS_RESULTS,$*)/5_1_grt.odb $@

build/%/routed.odb: build/%/stamps/route.sum build/%/grt.odb
	rm -f build/$*/$(call ORFS_RESULTS,$*)/5_2_route.odb build/$*/$(call ORFS_RESULTS,$*)/5_3_fillcell.odb
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp build/$*/$(call ORFS_RESULTS,$*)/5_route.odb $@

# the top's ECO on the routed chip: shared tie cells, electrical limits, hold in each test mode, then the
# functional mode.
# Each session reads the parasitics that sign-off extracts from the database as it stands, one SPEF a
# corner, so that the repairs see the slews and slacks that sign-off will judge. The electrical
# session runs twice, because the nets of the buffers that it adds are routed after its own reading.
ECO_PARASITICS = build/frieze_corr/eco_parasitics
build/frieze_corr/eco.odb: build/frieze_corr/stamps/eco.sum build/frieze_corr/routed.odb
	cp build/frieze_corr/routed.odb $(FRIEZE_CORR_RESULTS)/5_route.odb
	step=0; \
	for mode in ties electrical electrical shift capture func; do \
	  step=$$((step + 1)); \
	  rm -f $(FRIEZE_CORR_RESULTS)/5_4_eco.odb; \
	  [ $$mode = ties ] || signoff run signoff/frieze_corr.toml --only parasitics \
	    -D database=$(FRIEZE_CORR_RESULTS)/5_route.odb -j 3 --out $(ECO_PARASITICS) || exit 1; \
	  $(call orfs,frieze_corr) run RUN_SCRIPT=$(CURDIR)/flow/frieze_corr/eco.tcl ECO_MODE=$$mode ECO_STEP=$$step \
	    ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS)/parasitics RUN_LOG_NAME_STEM=5_4_eco_$${step}_$$mode || exit 1; \
	  mv $(FRIEZE_CORR_RESULTS)/5_4_eco.odb $(FRIEZE_CORR_RESULTS)/5_route.odb || exit 1; \
	done
	cp $(FRIEZE_CORR_RESULTS)/5_route.odb $@

build/frieze_corr/final.odb: build/frieze_corr/stamps/final.sum build/frieze_corr/eco.odb
	cp build/frieze_corr/eco.odb $(FRIEZE_CORR_RESULTS)/5_route.odb
	rm -f $(FRIEZE_CORR_RESULTS)/6_*
	$(call orfs,frieze_corr) do-finish
	cp $(FRIEZE_CORR_RESULTS)/6_final.odb $@

build/%/final.odb: build/%/stamps/final.sum build/%/routed.odb
	rm -f build/$*/$(call ORFS_RESULTS,$*)/6_*
	$(call orfs,$*) do-finish
	cp build/$*/$(call ORFS_RESULTS,$*)/6_final.odb $@

# GDS: the flow's merge at each level; the top's merge takes the array's GDS, and its seal ring and
# fill are added in its own cell
.PHONY: gds
gds: $(CORR_ARRAY_RESULTS)/6_final.gds $(FRIEZE_CORR_RESULTS)/6_final.gds

$(CORR_ARRAY_RESULTS)/6_final.gds: build/corr_array/final.odb
	rm -f $@ $(CORR_ARRAY_RESULTS)/6_1_merged.gds
	$(call orfs,corr_array) do-gds

$(FRIEZE_CORR_RESULTS)/6_final.gds: build/frieze_corr/final.odb $(CORR_ARRAY_RESULTS)/6_final.gds \
  flow/frieze_corr/seal_fill.sh flow/frieze_corr/fill.py
	rm -f $@ $(FRIEZE_CORR_RESULTS)/6_1_merged.gds
	$(call orfs,frieze_corr) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	flow/frieze_corr/seal_fill.sh $(FRIEZE_CORR_RESULTS)/6_final.def $(FRIEZE_CORR_RESULTS)/6_1_merged.gds $@

# the array's views, one corner a session, from the routed block with its extracted parasitics and
# a clock-only SDC; the checks of every landing take them from the placed block instead
# (ARRAY_VIEW_STAGE=placed), so that they need no routing
ARRAY_VIEW_STAGE ?= final

build/corr_array/stamps/views.sum: FORCE
	@mkdir -p build/corr_array/stamps
	@echo $(ARRAY_VIEW_STAGE) > $@.stage
	@$(FINGERPRINT) $@ flow/corr_array/config.mk "views" $@.stage constraints/corr_array/abstract.sdc

$(CORR_ARRAY_VIEWS) &: build/corr_array/stamps/views.sum build/corr_array/$(ARRAY_VIEW_STAGE).odb
	cp build/corr_array/$(ARRAY_VIEW_STAGE).odb $(CORR_ARRAY_RESULTS)/6_9_abstract.odb
	rm -f $(CORR_ARRAY_RESULTS)/6_9_abstract.spef
	if [ $(ARRAY_VIEW_STAGE) = final ]; then cp $(CORR_ARRAY_RESULTS)/6_final.spef $(CORR_ARRAY_RESULTS)/6_9_abstract.spef; fi
	cp constraints/corr_array/abstract.sdc $(CORR_ARRAY_RESULTS)/6_9_abstract.sdc
	for corner in slow fast typ; do \
	  $(call orfs,corr_array) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_9_abstract || exit 1; \
	done
	mkdir -p build/corr_array/views
	cp $(CORR_ARRAY_RESULTS)/corr_array.lef $(CORR_ARRAY_RESULTS)/corr_array_*.lib build/corr_array/views/
	python3 scripts/check_view_corners.py $(filter %_slow.lib,$(CORR_ARRAY_VIEWS)) $(filter %_typ.lib,$(CORR_ARRAY_VIEWS)) \
	  $(filter %_fast.lib,$(CORR_ARRAY_VIEWS))

clean:
	rm -rf build/corr_array build/frieze_corr

# layout pictures after placement and of the finished levels, standard cells included
pictures: runs/corr_array_placed.png runs/frieze_corr_placed.png runs/corr_array_routed.png \
  runs/frieze_corr_routed.png

runs/%_routed.png: build/%/final.odb flow/common/picture.tcl flow/common/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_VIEW=picture_routed.tcl \
	  openroad -no_init -exit flow/common/picture.tcl

runs/%_placed.png: build/%/placed.odb flow/common/picture.tcl flow/common/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=$@ openroad -no_init -exit flow/common/picture.tcl

# pad table and bond diagram from the routed top
.PHONY: bond
bond: build/frieze_corr/final.odb scripts/bond_diagram.py
	openroad -python -exit scripts/bond_diagram.py $< doc/bond_diagram.png doc/pads.rst

# checks of every landing: model, bench and mutants, the flow through placement, early sign-off,
# macros and supplies of the placed levels, the floorplan targets, and the scan chains as stitched
SIGNOFF_CI = build/signoff_ci
SIGNOFF_CORES ?= 8

.PHONY: check check-flow check-model check-width check-bench check-bench-top check-bench-array check-placed check-placed-array check-placed-top check-placed-top-layout check-floorplan \
  check-chains check-grid-topmetal2 check-four-state signoff
# the top is placed on views of the placed array, as CI does; a later plain make rebuilds it on the
# routed array's views
check:
	$(MAKE) -j 2 --output-sync=target check-bench check-flow ARRAY_VIEW_STAGE=placed

# The bench and its mutants run beside the flow, on threads of their own. Each ORFS call is serial
# (-j 1 in its macro), because ORFS takes its do- targets in the order given; the checks of the
# array, the model tests and the four-state check run beside the top's flow. The flow's metrics
# reports, which no check reads, are skipped here; the databases are the same without them.
BENCH_CORES ?= 6
ARRAY_BENCH_CORES ?= 3

check-flow:
	$(MAKE) -j 3 --output-sync=target check-model check-width check-four-state check-placed check-floorplan \
	  check-chains check-grid-topmetal2 SKIP_REPORT_METRICS=1

check-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_view_corners.py tests/test_antenna_ratios.py \
	  tests/test_topmetal2_rules.py

# the chip testbench on the RTL at w = 8, the width that the requirements plan, besides the built 7
check-width:
	scripts/bench_width.sh 8 workload config

check-bench:
	$(MAKE) -j 2 --output-sync=target check-bench-top check-bench-array

check-bench-top:
	signoff run signoff/frieze_corr.toml --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) \
	  --out $(SIGNOFF_CI)/frieze_corr_bench

# the array's bench check runs the chip testbench; its coverage and mutants also run the array testbench
check-bench-array:
	signoff run signoff/corr_array.toml --only lock,design,bench,coverage,mutants -j $(ARRAY_BENCH_CORES) \
	  --out $(SIGNOFF_CI)/corr_array_bench

check-placed: check-placed-array check-placed-top check-placed-top-layout

# the array's checks run while the top is synthesised and placed, on fewer threads
check-placed-array: build/corr_array/placed.odb
	signoff run signoff/corr_array.toml --early build/corr_array/placed.odb -j 4 --out $(SIGNOFF_CI)/corr_array_early
	signoff run signoff/corr_array.toml --only macros,grid -D database=build/corr_array/placed.odb --out $(SIGNOFF_CI)/corr_array_placed

# the top's early sign-off and its macro and grid checks run side by side, beside the floorplan check
check-placed-top: build/frieze_corr/placed.odb
	signoff run signoff/frieze_corr.toml --early build/frieze_corr/placed.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/frieze_corr_early

check-placed-top-layout: build/frieze_corr/placed.odb
	signoff run signoff/frieze_corr.toml --only macros,grid -D database=build/frieze_corr/placed.odb --out $(SIGNOFF_CI)/frieze_corr_placed

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py build/frieze_corr/placed.odb build/corr_array/placed.odb \
	  flow/frieze_corr/config.mk flow/corr_array/config.mk

check-chains: place
	scripts/scan_chains.sh build/frieze_corr/placed.odb build/corr_array/placed.odb

# the top's supply grid on TopMetal2 against the kit's TM2.bR (drc-topmetal2 checks the whole GDS)
check-grid-topmetal2: place
	SUPPLY_ODB=build/frieze_corr/placed.odb SUPPLY_BOXES=build/frieze_corr/supply_topmetal2.txt \
	  openroad -no_init -exit scripts/supply_topmetal2.tcl
	python3 scripts/topmetal2_rules.py build/frieze_corr/supply_topmetal2.txt frieze_corr

check-four-state: synth
	scripts/four_state.sh build/frieze_corr/synth.v build/corr_array/synth.v

# the project's own checks of the routed chip: scan shift through every chain, four-state reset,
# floorplan and flat utilization, flat timing with clock arrivals and bus latencies, signal layers,
# and the reports of signal wire over the SRAMs and of the cells on the receiver pad paths
ROUTED_NETLISTS = build/frieze_corr/results/base/6_final.v build/corr_array/results/base/6_final.v

.PHONY: check-routed
check-routed: final
	scripts/scan_shift.sh $(ROUTED_NETLISTS)
	scripts/four_state.sh $(ROUTED_NETLISTS) build/four_state_routed
	openroad -python -exit scripts/check_floorplan.py build/frieze_corr/final.odb build/corr_array/final.odb \
	  flow/frieze_corr/config.mk flow/corr_array/config.mk
	scripts/flat_timing.sh
	python3 scripts/check_view_corners.py $(filter %_slow.lib,$(CORR_ARRAY_VIEWS)) \
	  $(filter %_typ.lib,$(CORR_ARRAY_VIEWS)) $(filter %_fast.lib,$(CORR_ARRAY_VIEWS))
	openroad -python -exit scripts/signal_layers.py build/frieze_corr/final.odb TopMetal1
	openroad -python -exit scripts/signal_layers.py build/corr_array/final.odb Metal5
	openroad -python -no_splash -exit scripts/wires_over_srams.py build/frieze_corr/final.odb > build/wires_over_srams.rpt
	PAD_PATH_ODB=build/frieze_corr/final.odb openroad -no_init -exit scripts/pad_path_cells.tcl

# the whole sign-off, array first, then the own checks; each runs whatever the one before gave.
# A release passes SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
signoff: gds
	status=0; \
	signoff run signoff/corr_array.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/frieze_corr.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k check-routed drc-topmetal2 || status=1; \
	exit $$status

# The kit's extra DRC rules, which sign-off leaves out at a release of a die this size, run on the
# top's GDS in a run of their own, from a copy of its configuration with them switched on.
EXTRA_RULES = build/signoff_extra_rules
.PHONY: drc-extra
drc-extra: gds
	mkdir -p $(EXTRA_RULES)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/frieze_corr.toml > $(EXTRA_RULES)/frieze_corr.toml
	grep -q '^extra_rules = true$$' $(EXTRA_RULES)/frieze_corr.toml
	signoff run $(EXTRA_RULES)/frieze_corr.toml --only drc -j $(SIGNOFF_CORES) --out $(EXTRA_RULES)/run

# TopMetal2 space beside wide lines (the kit's TM2.bR) on the top's GDS. Sign-off's drc runs the
# kit's deck, whose separation against the wide parts finds no two wide lines side by side, such
# as the lines of the core ring; scripts/topmetal2_rules.py measures the rule as the deck states it.
.PHONY: drc-topmetal2
drc-topmetal2: gds
	python3 scripts/topmetal2_rules.py $(FRIEZE_CORR_RESULTS)/6_final.gds frieze_corr build/topmetal2_markers.txt

# Antennas across the array's edge. Sign-off reads the array's abstract, which has no antenna
# values, and the kit's antenna deck counts a diode that only a higher metal joins. This copy of
# the deck, made at run time, counts a layer's metal only while no diode is joined yet. Its deep
# mode writes a gate on a net inside the array in the array's own coordinates.
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT = build/antenna_strict
.PHONY: antenna-strict
antenna-strict: gds
	mkdir -p $(ANTENNA_STRICT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_STRICT)/strict.drc
	test $$(diff $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_STRICT)/strict.drc | grep -c '^>') = 4
	klayout -b -r $(ANTENNA_STRICT)/strict.drc -rd input=$(CURDIR)/$(FRIEZE_CORR_RESULTS)/6_final.gds \
	  -rd topcell=frieze_corr -rd report=$(CURDIR)/$(ANTENNA_STRICT)/antenna.lyrdb \
	  -rd threads=$(SIGNOFF_CORES) > $(ANTENNA_STRICT)/klayout.log 2>&1
	python3 scripts/antenna_ratios.py $(ANTENNA_STRICT)/antenna.lyrdb

# hand-off views of both levels
-include flow/views.mk

# each level's Liberty views hold their own corner's delays (scripts/check_view_corners.py)
.PHONY: check-views
check-views: views
	for level in $(VIEW_LEVELS); do \
	  python3 scripts/check_view_corners.py $(VIEWS)/$$level/$${level}_slow.lib $(VIEWS)/$$level/$${level}_typ.lib \
	    $(VIEWS)/$$level/$${level}_fast.lib || exit 1; \
	done
