# demod flow: ORFS synthesis, then the project's own openroad stages

DEMOD_BUILD ?= build/demod
FLOW_THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(DEMOD_BUILD)/orfs NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS := $(DEMOD_BUILD)/orfs/results/ihp-sg13g2/demod/base
ORFS_REPORTS := $(DEMOD_BUILD)/orfs/reports/ihp-sg13g2/demod/base
OPENROAD_STAGE = DEMOD_BUILD=$(DEMOD_BUILD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
SDC_FILES := flow/constraints/demod_func.sdc flow/constraints/demod_scan.sdc
STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/wire_rc.tcl flow/scripts/repair.tcl flow/scripts/spares.tcl
DEMOD_SOURCES ?= $(wildcard design.json rtl/*.sv rtl/lib/*.sv)

.PHONY: synth floorplan place cts grt route eco eco-loss-test final final-image gds handoff check-floorplan early

synth: $(DEMOD_BUILD)/1_synth.odb
floorplan: $(DEMOD_BUILD)/2_floorplan.odb
place: $(DEMOD_BUILD)/3_place.odb $(DEMOD_BUILD)/3_place.png
cts: $(DEMOD_BUILD)/4_cts.odb
grt: $(DEMOD_BUILD)/5_1_grt.odb $(DEMOD_BUILD)/5_1_grt_congestion.png
route: $(DEMOD_BUILD)/5_2_route.odb

# Synthesis
$(DEMOD_BUILD)/1_synth.odb: flow/config.mk flow/constraints/demod_func.sdc $(DEMOD_SOURCES)
	mkdir -p $(DEMOD_BUILD)
	$(ORFS) synth
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-DONT_USE_CELLS \
	  | sed -nE 's/^([A-Z_]+): (.*)$$/set \1 {\2}/p' > $(DEMOD_BUILD)/views.tcl
	cp $(ORFS_RESULTS)/1_2_yosys.v $(DEMOD_BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(DEMOD_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan, pins, scan replacement, region and grid
$(DEMOD_BUILD)/2_floorplan.odb: $(DEMOD_BUILD)/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/demod.pins $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD_STAGE) -log $(DEMOD_BUILD)/2_floorplan.log flow/scripts/floorplan.tcl

# Global placement and repair
$(DEMOD_BUILD)/3_place.odb: $(DEMOD_BUILD)/2_floorplan.odb flow/scripts/place.tcl flow/scripts/scan.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD_STAGE) -log $(DEMOD_BUILD)/3_place.log flow/scripts/place.tcl

# Clock tree, hold and timing repair
$(DEMOD_BUILD)/4_cts.odb: $(DEMOD_BUILD)/3_place.odb flow/scripts/cts.tcl flow/scripts/gate_split.tcl flow/scripts/clock_balance.tcl flow/scripts/region.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD_STAGE) -log $(DEMOD_BUILD)/4_cts.log flow/scripts/cts.tcl

# Global route, antennas and repair on the route estimate
$(DEMOD_BUILD)/5_1_grt.odb: $(DEMOD_BUILD)/4_cts.odb flow/scripts/route.tcl flow/scripts/route_layers.tcl flow/scripts/region.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD_STAGE) -log $(DEMOD_BUILD)/5_1_grt.log flow/scripts/route.tcl

# Congestion map
$(DEMOD_BUILD)/5_1_grt_congestion.png: $(DEMOD_BUILD)/5_1_grt.odb flow/scripts/grt_image.tcl flow/scripts/route_layers.tcl
	rm -f $@
	DEMOD_BUILD=$(DEMOD_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/scripts/grt_image.tcl < /dev/null
	test -s $@

# Detailed route, after a clean global route and its congestion map
$(DEMOD_BUILD)/5_2_route.odb: $(DEMOD_BUILD)/5_1_grt.odb $(DEMOD_BUILD)/5_1_grt_congestion.png flow/scripts/detail_route.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD_STAGE) -log $(DEMOD_BUILD)/5_2_route.log flow/scripts/detail_route.tcl

# Layout picture
$(DEMOD_BUILD)/3_place.png: $(DEMOD_BUILD)/3_place.odb flow/scripts/image.tcl
	rm -f $@
	DEMOD_BUILD=$(DEMOD_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/image.tcl < /dev/null
	test -s $@

# Layout picture of the final routed design
final-image: $(DEMOD_BUILD)/6_final.png
$(DEMOD_BUILD)/6_final.png: $(DEMOD_BUILD)/6_final.odb flow/scripts/final_image.tcl
	rm -f $@
	DEMOD_BUILD=$(DEMOD_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/scripts/final_image.tcl < /dev/null
	test -s $@

# Floorplan and scan targets on the placed design
check-floorplan: $(DEMOD_BUILD)/3_place.odb
	CHECK_ODB=$< openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

early: $(DEMOD_BUILD)/3_place.odb
	signoff run signoff/demod.toml --early $(DEMOD_BUILD)/3_place.odb --out $(DEMOD_BUILD)/early

# Parasitics of the routed database, from a session of its own
$(DEMOD_BUILD)/5_2_route.spef: $(DEMOD_BUILD)/5_2_route.odb flow/scripts/extract.tcl flow/scripts/load.tcl $(SDC_FILES)
	DEMOD_BUILD=$(DEMOD_BUILD) EXTRACT_STAGE=5_2_route openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(DEMOD_BUILD)/5_2_route_extract.log flow/scripts/extract.tcl
	test -s $@

# ECO on the routed database
# Three rounds. The first repairs slew, capacitance, fanout, setup and hold
# on the extracted route, and times the nets that it changes on placement
# estimates. The second times those nets on their own extraction and only
# resizes and mends hold. Runs 24 to 28 had a second round that buffered
# again on placement estimates: on run 26 its sg13g2_buf_1 fanout chain
# drove a detour round the SRAMs and lost 0.585 ns, and a sizing-only third
# round won it back (runs, *ECO round 2's fanout buffers, traced on run 26*).
# The third repairs only slew and capacitance, on the second's extraction:
# run 31's final database missed both limits on nets that its first round
# had routed again. A round that changes nothing routes nothing.
eco: $(DEMOD_BUILD)/5_5_eco.odb
ECO_INPUTS := flow/scripts/eco.tcl flow/scripts/route_layers.tcl flow/scripts/region.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
$(DEMOD_BUILD)/5_3_eco.odb: $(DEMOD_BUILD)/5_2_route.odb $(DEMOD_BUILD)/5_2_route.spef $(ECO_INPUTS)
	ECO_MODE=full $(OPENROAD_STAGE) -log $(DEMOD_BUILD)/5_3_eco.log flow/scripts/eco.tcl

$(DEMOD_BUILD)/5_4_eco.odb: $(DEMOD_BUILD)/5_3_eco.odb $(ECO_INPUTS)
	ECO_MODE=sizing ECO_FROM=5_3_eco ECO_TO=5_4_eco $(OPENROAD_STAGE) -log $(DEMOD_BUILD)/5_4_eco.log flow/scripts/eco.tcl

$(DEMOD_BUILD)/5_5_eco.odb: $(DEMOD_BUILD)/5_4_eco.odb $(ECO_INPUTS)
	ECO_MODE=electrical ECO_FROM=5_4_eco ECO_TO=5_5_eco $(OPENROAD_STAGE) -log $(DEMOD_BUILD)/5_5_eco.log flow/scripts/eco.tcl

# The loss rule seen to fail on a bad input: an electrical round on a copy of
# this build's second round, with ECO_TEST_LOSS=1 (a delay cell in front of
# the worst setup endpoint), must stop with "slow setup fell" and leave only
# *_failed outputs.
ECO_LOSS_TEST := $(DEMOD_BUILD)/eco_loss_test
eco-loss-test: $(DEMOD_BUILD)/5_4_eco.odb $(ECO_INPUTS)
	rm -rf $(ECO_LOSS_TEST)
	mkdir -p $(ECO_LOSS_TEST)
	cp $(DEMOD_BUILD)/views.tcl $(DEMOD_BUILD)/5_4_eco.odb $(DEMOD_BUILD)/5_4_eco.spef $(DEMOD_BUILD)/5_4_eco_drc.rpt $(ECO_LOSS_TEST)/
	if DEMOD_BUILD=$(ECO_LOSS_TEST) ECO_TEST_LOSS=1 ECO_MODE=electrical ECO_FROM=5_4_eco ECO_TO=5_5_eco \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(ECO_LOSS_TEST)/5_5_eco.log flow/scripts/eco.tcl \
	  > $(ECO_LOSS_TEST)/out.txt 2>&1; then echo "eco-loss-test: the round passed a bad input"; exit 1; fi
	grep -q "ECO_TEST_LOSS: delay cell in front of" $(ECO_LOSS_TEST)/out.txt
	grep -q "slow setup fell from" $(ECO_LOSS_TEST)/out.txt
	test -f $(ECO_LOSS_TEST)/5_5_eco_failed.odb
	test ! -e $(ECO_LOSS_TEST)/5_5_eco.odb
	@echo "eco-loss-test: the round failed on the bad input, as it must"

# Final database and GDS
# The GDS merge is ORFS's, run on a copy of the final DEF in its results
# folder, because the layer file finds the LEFs relative to the DEF.
final: $(DEMOD_BUILD)/6_final.odb
gds: $(DEMOD_BUILD)/6_final.gds
$(DEMOD_BUILD)/6_final.odb: $(DEMOD_BUILD)/5_5_eco.odb flow/scripts/final.tcl $(STAGE_SCRIPTS) $(SDC_FILES)
	$(OPENROAD_STAGE) -log $(DEMOD_BUILD)/6_final.log flow/scripts/final.tcl

$(DEMOD_BUILD)/6_final.gds: $(DEMOD_BUILD)/6_final.odb flow/config.mk
	mkdir -p $(ORFS_RESULTS) $(DEMOD_BUILD)/orfs/logs/ihp-sg13g2/demod/base
	cp $(DEMOD_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views
# Liberty and SPEF for each corner in a session of its own, LEF and netlist,
# the SDC of each mode, the GDS and the pin file.
VIEWS := $(DEMOD_BUILD)/views
HANDOFF := $(VIEWS)/demod_slow.lib $(VIEWS)/demod_fast.lib $(VIEWS)/demod_func.sdc $(VIEWS)/demod_shift.sdc \
  $(VIEWS)/demod.gds $(VIEWS)/demod.pins
handoff: $(HANDOFF)
# The model's setup and hold arcs then get the block's derates in a session
# of their own (view_margins.tcl), which writes demod_CORNER.lib.
$(VIEWS)/demod_%.lib: $(DEMOD_BUILD)/6_final.odb flow/scripts/views.tcl flow/scripts/view_margins.tcl flow/scripts/lef_antenna.py $(SDC_FILES)
	mkdir -p $(VIEWS)
	rm -f $@
	DEMOD_BUILD=$(DEMOD_BUILD) VIEW_CORNER=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(VIEWS)/views_$*.log flow/scripts/views.tcl
	test -s $(VIEWS)/demod_$*_model.lib
	DEMOD_BUILD=$(DEMOD_BUILD) VIEW_CORNER=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(VIEWS)/view_margins_$*.log flow/scripts/view_margins.tcl
	test -s $@
	if [ $* = slow ]; then \
	  rm -f $(VIEWS)/demod.lef; \
	  ANTENNA_MODE=write ANTENNA_ODB=$(DEMOD_BUILD)/6_final.odb ANTENNA_LEF_IN=$(VIEWS)/demod_abstract.lef \
	    ANTENNA_LEF_OUT=$(VIEWS)/demod.lef ANTENNA_TABLE=$(VIEWS)/demod_antenna.json \
	    openroad -python -no_splash -exit flow/scripts/lef_antenna.py; \
	  test -s $(VIEWS)/demod.lef; \
	fi

$(VIEWS)/demod_func.sdc $(VIEWS)/demod_shift.sdc: $(VIEWS)/demod_%.sdc: $(DEMOD_BUILD)/6_final.odb flow/scripts/sdc_view.tcl $(SDC_FILES)
	mkdir -p $(VIEWS)
	DEMOD_BUILD=$(DEMOD_BUILD) SIGNOFF_MODE=$* openroad -no_init -no_splash -exit \
	  -log $(VIEWS)/sdc_$*.log flow/scripts/sdc_view.tcl
	test -s $@

$(VIEWS)/demod.gds: $(DEMOD_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/demod.pins: flow/demod.pins
	mkdir -p $(VIEWS)
	cp $< $@

# Floorplan, utilization, pin and region targets on the final database
check-final: $(DEMOD_BUILD)/6_final.odb
	CHECK_ODB=$< openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

# Clock report and hand-off readback
# These rules name no stage of the flow as a prerequisite, so that they never
# rebuild the database or the views that they read.
READBACK_THREADS ?= 4
READBACK := $(VIEWS)/readback
READBACK_SIGNOFF ?= $(BUILD)/signoff/demod
.PHONY: clock-report handoff-check readback-lef readback-antenna readback-antenna-bad readback-lef-bad readback-lib view-margins-bad route-marker-bad clock-census spare-list

# Parasitics of the final database, from a session of its own
$(DEMOD_BUILD)/6_final.spef: flow/scripts/extract.tcl
	test -s $(DEMOD_BUILD)/6_final.odb
	DEMOD_BUILD=$(DEMOD_BUILD) EXTRACT_STAGE=6_final openroad -no_init -no_splash -threads $(READBACK_THREADS) -exit \
	  -log $(DEMOD_BUILD)/6_final_extract.log flow/scripts/extract.tcl
	test -s $@

# Clock insertion delay and skew, each corner in a session of its own
clock-report: $(DEMOD_BUILD)/clocks_slow.rpt $(DEMOD_BUILD)/clocks_fast.rpt
	cat $^

$(DEMOD_BUILD)/clocks_%.rpt: $(DEMOD_BUILD)/6_final.spef flow/scripts/clock_report.tcl $(SDC_FILES)
	DEMOD_BUILD=$(DEMOD_BUILD) CLOCK_CORNER=$* openroad -no_init -no_splash -threads $(READBACK_THREADS) -exit \
	  -log $(DEMOD_BUILD)/clocks_$*.log flow/scripts/clock_report.tcl
	test -s $@

# Hand-off views read back as the chip reads them
# Each check writes its report in views/readback/, and the target fails at
# the end if any of them failed.
handoff-check:
	failed=""; \
	for check in readback-lef readback-antenna readback-lib; do \
	  $(MAKE) --no-print-directory $$check DEMOD_BUILD=$(DEMOD_BUILD) READBACK_SIGNOFF=$(READBACK_SIGNOFF) || failed="$$failed $$check"; \
	done; \
	$(PYTHON) flow/scripts/readback_views.py --build $(DEMOD_BUILD) --signoff $(READBACK_SIGNOFF) || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "readback failed:$$failed"; exit 1; fi

readback-lef:
	DEMOD_BUILD=$(DEMOD_BUILD) openroad -no_init -no_splash -exit flow/scripts/readback_lef.tcl

# The pins' antenna areas in the hand-off LEF, read back by OpenROAD's LEF
# reader against the areas that lef_antenna.py summed from the final database
ANTENNA_CHECK = ANTENNA_MODE=check ANTENNA_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  ANTENNA_TABLE=$(VIEWS)/demod_antenna.json openroad -python -no_splash -exit flow/scripts/lef_antenna.py
readback-antenna:
	ANTENNA_LEF=$(VIEWS)/demod.lef ANTENNA_REPORT=$(READBACK)/antenna.rpt $(ANTENNA_CHECK)

# Must fail: the LEF with the antenna lines of its first pin that has any
# taken out
readback-antenna-bad:
	mkdir -p $(READBACK)
	awk '/^ *PIN / { pin = $$2 } /^ *ANTENNA/ { if (cut == "") cut = pin; if (pin == cut) next } { print }' \
	  $(VIEWS)/demod.lef > $(READBACK)/demod_no_antenna.lef
	! cmp -s $(VIEWS)/demod.lef $(READBACK)/demod_no_antenna.lef
	ANTENNA_LEF=$(READBACK)/demod_no_antenna.lef ANTENNA_REPORT=$(READBACK)/antenna_bad.rpt $(ANTENNA_CHECK)

# Spare cells of the final database by group and place, for a metal-only change
spare-list: $(DEMOD_BUILD)/6_final.odb
	SPARE_ODB=$(DEMOD_BUILD)/6_final.odb openroad -no_init -no_splash -exit flow/scripts/spare_list.tcl

# Clock network census: power by group from sign-off's power and activity,
# the trees, the clock gates and the flip-flops behind no gate
clock-census: $(DEMOD_BUILD)/clocks_slow.rpt $(DEMOD_BUILD)/clocks_fast.rpt
	openroad -python -no_splash -exit -threads 2 flow/scripts/clock_census.py --build $(DEMOD_BUILD) \
	  --signoff $(READBACK_SIGNOFF) --clock-report $(DEMOD_BUILD) --out $(DEMOD_BUILD)/census

# Must fail: the route stage resumed on the routed database with a VSS strip
# planted over one register-file pin, a marker that no route can clear
ROUTE_BAD ?= $(DEMOD_BUILD)/route_marker_bad
route-marker-bad:
	rm -rf $(ROUTE_BAD)
	mkdir -p $(ROUTE_BAD)
	cp $(DEMOD_BUILD)/views.tcl $(DEMOD_BUILD)/5_1_grt.guide $(ROUTE_BAD)/
	DEMOD_BUILD=$(DEMOD_BUILD) ROUTE_BAD=$(ROUTE_BAD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(ROUTE_BAD)/plant.log tests/flow/plant_marker.tcl
	DEMOD_BUILD=$(ROUTE_BAD) ROUTE_RESUME=1 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(ROUTE_BAD)/5_2_route.log flow/scripts/detail_route.tcl

# Must fail: the LEF with s_sym_tdata[0] and s_sym_tdata[1] swapped
readback-lef-bad:
	mkdir -p $(READBACK)
	sed -e 's/s_sym_tdata\[0\]/SWAPPED/g' -e 's/s_sym_tdata\[1\]/s_sym_tdata[0]/g' -e 's/SWAPPED/s_sym_tdata[1]/g' \
	  $(VIEWS)/demod.lef > $(READBACK)/demod_swapped.lef
	DEMOD_BUILD=$(DEMOD_BUILD) READBACK_LEF=$(READBACK)/demod_swapped.lef READBACK_REPORT=$(READBACK)/lef_swapped.rpt \
	  openroad -no_init -no_splash -exit flow/scripts/readback_lef.tcl

# Must fail: the slow model with one setup value of s_sym_tdata[27] moved by
# 10 ps, which the nominal recomputation in view_margins.tcl must catch
view-margins-bad:
	mkdir -p $(READBACK)
	$(PYTHON) -c "import re,sys; t=open(sys.argv[1]).read(); \
	  m=re.search(r'pin\(\"s_sym_tdata\[27\]\"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"([-0-9.]+)', t, re.S); \
	  open(sys.argv[2],'w').write(t[:m.start(1)] + '%.5f' % (float(m.group(1)) + 0.010) + t[m.end(1):])" \
	  $(VIEWS)/demod_slow_model.lib $(READBACK)/demod_slow_model_moved.lib
	DEMOD_BUILD=$(DEMOD_BUILD) VIEW_CORNER=slow VIEW_MODEL=$(READBACK)/demod_slow_model_moved.lib \
	  VIEW_OUTPUT=$(READBACK)/demod_slow_moved.lib VIEW_REPORT=$(READBACK)/view_margins_moved.rpt openroad -no_init -no_splash -threads $(READBACK_THREADS) -exit \
	  -log $(READBACK)/view_margins_moved.log flow/scripts/view_margins.tcl

# Liberty of each corner at a chip-level top, against the flat port slacks
readback-lib: $(READBACK)/flat_slow.txt $(READBACK)/flat_fast.txt
	failed=""; \
	for corner in slow fast; do \
	  DEMOD_BUILD=$(DEMOD_BUILD) VIEW_CORNER=$$corner openroad -no_init -no_splash -threads $(READBACK_THREADS) -exit \
	    -log $(READBACK)/lib_$$corner.log flow/scripts/readback_lib.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "Liberty readback failed:$$failed"; exit 1; fi

# Flat port slacks with sign-off's layout and parasitics,
# then the clock arrivals at the same reference registers with an ideal edge
# at the clock ports, as the view's arcs start
$(READBACK)/flat_%.txt: $(READBACK_SIGNOFF)/report.json flow/scripts/readback_flat.tcl $(SDC_FILES)
	mkdir -p $(READBACK)
	rm -f $@ $(READBACK)/flat_$*_ideal.txt
	test -s $(VIEWS)/demod_func_model.sdc
	DEMOD_BUILD=$(DEMOD_BUILD) VIEW_CORNER=$* READBACK_SIGNOFF=$(READBACK_SIGNOFF) openroad -no_init -no_splash \
	  -threads $(READBACK_THREADS) -exit -log $(READBACK)/flat_$*.log flow/scripts/readback_flat.tcl
	test -s $@
	DEMOD_BUILD=$(DEMOD_BUILD) VIEW_CORNER=$* READBACK_SIGNOFF=$(READBACK_SIGNOFF) READBACK_EDGE=ideal openroad -no_init -no_splash \
	  -threads $(READBACK_THREADS) -exit -log $(READBACK)/flat_$*_ideal.log flow/scripts/readback_flat.tcl
	test -s $(READBACK)/flat_$*_ideal.txt
