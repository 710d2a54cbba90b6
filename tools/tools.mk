# Synthesis and layout tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -threads 8
STRICT_LAYOUT := laypnr --no-guess -exit -threads 8

.PHONY: synth constraints floorplan pdn scan place spares stitch place-report equivalence lanes scan-shift xcheck cts route \
	finish clock-report views views-base views-snr

# Synthesize at the slow corner
synth: build/synth/hessian_tsa.v

build/synth/hessian_tsa.v: build/stamps/synth.sum
	$(SYNTHESIS) tools/synth.tcl design.json build/synth

# Read the constraints of both modes, failing on any name that matches nothing
constraints: build/synth/hessian_tsa.v
	MODE=func $(STRICT_LAYOUT) -log build/synth/constraints_func.log flow/constraints.tcl
	MODE=shift $(STRICT_LAYOUT) -log build/synth/constraints_shift.log flow/constraints.tcl

# Lay out through placement, spare cells and scan stitching, each stage from the database of the one before
floorplan: build/flow/2_floorplan.odb
pdn: build/flow/2_pdn.odb
scan: build/flow/2_scan.odb
place: build/flow/3_place.odb
spares: build/flow/3_spares.odb
stitch: build/flow/3_stitch.odb

build/flow/2_floorplan.odb: build/synth/hessian_tsa.v build/stamps/floorplan.sum
	mkdir -p build/flow
	$(LAYOUT) -log build/flow/2_floorplan.log flow/floorplan.tcl

build/flow/2_pdn.odb: build/flow/2_floorplan.odb build/stamps/pdn.sum
	$(LAYOUT) -log build/flow/2_pdn.log flow/pdn.tcl

build/flow/2_scan.odb: build/flow/2_pdn.odb build/stamps/scan.sum
	$(LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/flow/3_place.odb: build/flow/2_scan.odb build/stamps/place.sum
	$(LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/flow/3_spares.odb: build/flow/3_place.odb build/stamps/spares.sum
	python3 flow/spare_plan.py --def build/flow/3_place.def --output build/flow/spare_plan.tcl
	$(LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/flow/3_spares.def build/flow/3_spares.v: build/flow/3_spares.odb ;

build/flow/3_stitch.odb: build/flow/3_spares.odb build/stamps/stitch.sum
	$(LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/flow/3_stitch.def build/flow/3_stitch.v build/flow/scan_chains.txt: build/flow/3_stitch.odb ;

# Build the clock tree, route and write the final views, each stage from the database of the one before
cts: build/flow/4_cts.odb
route: build/flow/5_route.odb
finish: build/flow/6_final.odb

build/flow/4_cts.odb: build/flow/3_stitch.odb build/stamps/cts.sum
	$(LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

build/flow/5_route.odb: build/flow/4_cts.odb build/stamps/route.sum
	$(LAYOUT) -log build/flow/5_route.log flow/route.tcl

build/flow/6_final.odb: build/flow/5_route.odb build/stamps/finish.sum
	$(LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/flow/6_final.def build/flow/6_final.v: build/flow/6_final.odb ;

# Measure the core clock's insertion delay and skew and the SLVT share, then see a 10 ps skew limit fail
clock-report: build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/flow/6_final.odb $(LAYOUT) -log build/flow/6_clock_report.log flow/clock_report.tcl
	if CLOCK_REPORT_DB=build/flow/6_final.odb SKEW_LIMIT_PS=10 $(LAYOUT) -log build/flow/6_clock_report_tight.log \
	  flow/clock_report.tcl > /dev/null 2>&1; then echo "clock-report: a 10 ps skew limit passed"; exit 1; fi
	grep "^clock report: FAIL skew" build/flow/6_clock_report_tight.log

# Report timing and utilization of the placement
place-report: build/flow/3_place.odb build/stamps/report.sum
	$(LAYOUT) -log build/flow/3_report.log flow/report.tcl

# Prove the placed netlist equal to the RTL
equivalence: build/flow/3_stitch.odb
	tools/eqcheck.sh build/flow/3_stitch.v build/synth build/eqcheck

# Count cells at three to six lanes, apart from the main synthesis
lanes:
	tools/count_lanes.sh build/lanes_synth

# Shift a pattern through every chain of the stitched netlist, then see a copy with two links swapped fail
scan-shift: build/flow/3_stitch.odb
	tools/scan_shift.sh build/flow/3_stitch.v build/flow/scan_chains.txt build/scan_shift
	python3 tests/scan_shift/swap_links.py build/flow/3_stitch.v build/flow/scan_chains.txt build/scan_shift/swapped.v
	tools/scan_shift.sh build/scan_shift/swapped.v build/flow/scan_chains.txt build/scan_shift/swapped \
	  > build/scan_shift/swapped.log 2>&1 || true
	grep "^scan_shift: 7 passed, 1 failed" build/scan_shift/swapped.log

# Check the control outputs for unknowns after reset, then see a copy with a reset cut fail
xcheck: build/flow/3_stitch.odb
	tools/xcheck.sh build/flow/3_stitch.v build/xcheck
	python3 tests/xcheck/cut_reset.py build/flow/3_stitch.v build/xcheck/cut.v
	tools/xcheck.sh build/xcheck/cut.v build/xcheck/cut > build/xcheck/cut.log 2>&1 || true
	grep -E "checked, [1-9][0-9]* with an unknown control output" build/xcheck/cut.log

# Compare the label packer's old and current codings on random inputs, then see the mutant flow's reading fail
.PHONY: label-packer

label-packer:
	python3 tests/label_packer/make_codings.py build/label_packer/codings
	tools/label_packer.sh build/label_packer/codings/old build/label_packer/old
	tools/label_packer.sh build/label_packer/codings/reading build/label_packer/reading \
	  > build/label_packer/reading.log 2>&1 || true
	grep -E "label_packer: FAIL, [1-9][0-9]* of [0-9]+ output comparisons differ" build/label_packer/reading.log

# Shift through every chain of the routed netlist, and check it for unknowns after reset
scan-shift-final: build/flow/6_final.odb
	tools/scan_shift.sh build/flow/6_final.v build/flow/scan_chains.txt build/scan_shift_final

xcheck-final: build/flow/6_final.odb
	tools/xcheck.sh build/flow/6_final.v build/xcheck_final

# Lay out the final RTL drop on the base's floorplan and grid, then through the base's stage scripts in build/snr
SNR_LAYOUT := cd build/snr && laypnr -exit -threads 8

.PHONY: snr-synth snr

snr-synth: build/snr/build/synth/hessian_tsa.v
snr: build/snr/build/flow/6_final.odb

build/snr/build/synth/hessian_tsa.v: build/snr/rtl/applied build/stamps/snr_synth.sum
	$(SYNTHESIS) tools/synth.tcl eco/hessian_tsa_snr.json build/snr/build/synth

build/snr/build/flow/2_base_pdn.def: build/flow/2_pdn.odb build/stamps/snr_floorplan.sum
	mkdir -p build/snr/build/flow
	$(LAYOUT) -log build/snr/build/flow/2_export.log eco/export_floorplan.tcl

build/snr/build/flow/2_pdn.odb: build/snr/build/synth/hessian_tsa.v build/snr/build/flow/2_base_pdn.def
	$(LAYOUT) -log build/snr/build/flow/2_floorplan.log eco/floorplan.tcl
	ln -sfn $(CURDIR)/flow build/snr/flow
	ln -sfn $(CURDIR)/constraints build/snr/constraints

build/snr/build/flow/2_scan.odb: build/snr/build/flow/2_pdn.odb build/stamps/scan.sum
	$(SNR_LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/snr/build/flow/3_place.odb: build/snr/build/flow/2_scan.odb build/stamps/place.sum
	$(SNR_LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/snr/build/flow/3_spares.odb: build/snr/build/flow/3_place.odb build/stamps/spares.sum
	cd build/snr && python3 flow/spare_plan.py --def build/flow/3_place.def --output build/flow/spare_plan.tcl
	$(SNR_LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/snr/build/flow/3_stitch.odb: build/snr/build/flow/3_spares.odb build/stamps/stitch.sum
	$(SNR_LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/snr/build/flow/3_stitch.def build/snr/build/flow/3_stitch.v build/snr/build/flow/scan_chains.txt: \
	build/snr/build/flow/3_stitch.odb ;

build/snr/build/flow/4_cts.odb: build/snr/build/flow/3_stitch.odb build/stamps/cts.sum
	$(SNR_LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

# The drop's routed layout leaves a write data buffer over the slew limit, so an ECO step resizes the violating
# drivers and routes their nets again before the final stage (flow/electrical_eco.tcl).
$(eval $(call stamp,electrical_eco,flow/electrical_eco.tcl))

build/snr/build/flow/5_route.odb: build/snr/build/flow/4_cts.odb build/stamps/route.sum \
	build/stamps/electrical_eco.sum
	$(SNR_LAYOUT) -log build/flow/5_route.log flow/route.tcl
	mv build/snr/build/flow/5_route.odb build/snr/build/flow/5_route_routed.odb
	$(SNR_LAYOUT) -log build/flow/5_eco.log flow/electrical_eco.tcl

build/snr/build/flow/6_final.odb: build/snr/build/flow/5_route.odb build/stamps/finish.sum
	$(SNR_LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/snr/build/flow/6_final.def build/snr/build/flow/6_final.v: build/snr/build/flow/6_final.odb ;

# Measure the final drop's clock insertion delay, skew and SLVT share
.PHONY: snr-clock-report snr-scan-shift snr-xcheck

snr-clock-report: build/snr/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/snr/build/flow/6_final.odb $(LAYOUT) -log build/snr/build/flow/6_clock_report.log \
	  flow/clock_report.tcl

# Shift through every chain of the final drop's routed netlist, and check it for unknowns after reset
snr-scan-shift: build/snr/build/flow/6_final.odb
	tools/scan_shift.sh build/snr/build/flow/6_final.v build/snr/build/flow/scan_chains.txt build/snr/scan_shift

snr-xcheck: build/snr/build/flow/6_final.odb
	tools/xcheck.sh build/snr/build/flow/6_final.v build/snr/xcheck

# Synthesize the first metal fix's RTL at the released core period
.PHONY: eco1-synth eco1

eco1-synth: build/eco1/build/synth/hessian_tsa.v

build/eco1/build/synth/hessian_tsa.v: build/eco1/rtl/applied build/stamps/eco1_synth.sum
	$(SYNTHESIS) tools/synth.tcl eco/hessian_tsa_snr_eco1.json build/eco1/build/synth

# Lay out the first metal fix's RTL anew on the drop's floorplan and grid, through the base's stage scripts
# Up to release 1.7 the fix was made in metal on the drop's routed database by eco/eco1_connect.tcl,
# eco/eco1_route.tcl and eco/eco1_load.tcl, which name that netlist's nets and run at commit a001870 only.
ECO1_LAYOUT := cd build/eco1 && laypnr -exit -threads 8

$(eval $(call stamp,eco1_floorplan,eco/floorplan.tcl flow/libraries.tcl flow/floorplan.json))

eco1: build/eco1/build/flow/6_final.odb

build/eco1/build/flow/2_pdn.odb: build/eco1/build/synth/hessian_tsa.v build/snr/build/flow/2_base_pdn.def \
	build/stamps/eco1_floorplan.sum
	mkdir -p build/eco1/build/flow
	FLOORPLAN_NETLIST=build/eco1/build/synth/hessian_tsa.v FLOORPLAN_DB=$@ \
	  $(LAYOUT) -log build/eco1/build/flow/2_floorplan.log eco/floorplan.tcl
	ln -sfn $(CURDIR)/flow build/eco1/flow
	ln -sfn $(CURDIR)/constraints build/eco1/constraints

build/eco1/build/flow/2_scan.odb: build/eco1/build/flow/2_pdn.odb build/stamps/scan.sum
	$(ECO1_LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/eco1/build/flow/3_place.odb: build/eco1/build/flow/2_scan.odb build/stamps/place.sum
	$(ECO1_LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/eco1/build/flow/3_spares.odb: build/eco1/build/flow/3_place.odb build/stamps/spares.sum
	cd build/eco1 && python3 flow/spare_plan.py --def build/flow/3_place.def --output build/flow/spare_plan.tcl
	$(ECO1_LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/eco1/build/flow/3_stitch.odb: build/eco1/build/flow/3_spares.odb build/stamps/stitch.sum
	$(ECO1_LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/eco1/build/flow/3_stitch.def build/eco1/build/flow/3_stitch.v build/eco1/build/flow/scan_chains.txt: \
	build/eco1/build/flow/3_stitch.odb ;

build/eco1/build/flow/4_cts.odb: build/eco1/build/flow/3_stitch.odb build/stamps/cts.sum
	$(ECO1_LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

build/eco1/build/flow/5_route.odb: build/eco1/build/flow/4_cts.odb build/stamps/route.sum
	$(ECO1_LAYOUT) -log build/flow/5_route.log flow/route.tcl

build/eco1/build/flow/6_final.odb: build/eco1/build/flow/5_route.odb build/stamps/finish.sum
	$(ECO1_LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/eco1/build/flow/6_final.def build/eco1/build/flow/6_final.v: build/eco1/build/flow/6_final.odb ;

# Measure the fix's clock insertion delay, skew and SLVT share
.PHONY: eco1-clock-report

eco1-clock-report: build/eco1/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/eco1/build/flow/6_final.odb $(LAYOUT) -log build/eco1/build/flow/6_clock_report.log \
	  flow/clock_report.tcl

# Write a revision's hand-off views from its routed database, GDS and netlist
# Each timing model, one mode at one corner, comes from a session of its own, since a session with several corners
# gives the fast view the slow clock-to-output. The functional session also writes the corner's parasitics. The
# router's stamp is taken off the Liberty and LEF files, which are committed. A revision's own settings of the
# constraints, such as a speed grade's core period, come as a third argument and precede each session.
define view_model
build/views/$(1)/$(1)_$(3)_$(5).lib: $(2)/6_final.odb build/stamps/views.sum
	mkdir -p build/views/$(1)
	$(6) VIEWS_DB=$(2)/6_final.odb VIEWS_DIR=build/views/$(1) VIEWS_REVISION=$(1) VIEWS_MODE=$(3) VIEWS_CORNER=$(4) \
	  $(LAYOUT) -log build/views/$(1)/$(1)_$(3)_$(5).log flow/views.tcl
	sed -i '1{/generated-by: laypnr/d}' build/views/$(1)/$(1)_$(3)_$(5).lib
endef

define view_corner
$(call view_model,$(1),$(2),func,$(3),$(4),$(5))
$(call view_model,$(1),$(2),shift,$(3),$(4),$(5))

build/views/$(1)/$(1)_$(4).spef: build/views/$(1)/$(1)_func_$(4).lib ;
endef

define view_revision
$(call view_corner,$(1),$(2),slow,ss,$(3))
$(call view_corner,$(1),$(2),typical,tt,$(3))
$(call view_corner,$(1),$(2),fast,ff,$(3))

build/views/$(1)/$(1).lef: $(2)/6_final.odb build/stamps/views.sum
	mkdir -p build/views/$(1)
	$(3) VIEWS_DB=$(2)/6_final.odb VIEWS_DIR=build/views/$(1) VIEWS_REVISION=$(1) \
	  $(LAYOUT) -log build/views/$(1)/$(1)_abstract.log flow/abstract.tcl
	sed -i '1{/generated-by: laypnr/d}' build/views/$(1)/$(1).lef

build/views/$(1)/$(1)_func.sdc build/views/$(1)/$(1)_shift.sdc: build/views/$(1)/$(1).lef ;

build/views/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p build/views/$(1)
	cp $(2)/6_final.gds build/views/$(1)/$(1).gds

build/views/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p build/views/$(1)
	cp $(2)/6_final.v build/views/$(1)/$(1).v
endef

view_files = $(addprefix build/views/$(1)/$(1),.gds .v .lef _func_ss.lib _func_tt.lib _func_ff.lib _shift_ss.lib \
	_shift_tt.lib _shift_ff.lib _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)

$(eval $(call view_revision,hessian_tsa,build/flow))
$(eval $(call view_revision,hessian_tsa_snr,build/snr/build/flow))
$(eval $(call view_revision,hessian_tsa_snr_eco1,build/eco1/build/flow))

# Write the 150 GBd grade's views in its own constraint settings
# The settings go in unexpanded and the recipes expand them when they run, because GRADE150_ENV is set further down.
$(eval $(call view_revision,hessian_tsa_snr_150,build/g150/build/flow,$$(GRADE150_ENV)))
$(eval $(call view_revision,hessian_tsa_snr_lp,build/lp/build/flow))
$(eval $(call view_revision,hessian_tsa_snr_w256,build/w256/build/flow,$$(W256_ENV)))
$(eval $(call view_revision,hessian_tsa_snr_compact,build/compact/build/flow,$$(COMPACT_ENV)))
$(eval $(call view_revision,hessian_tsa_snr_compact_peak,build/peak/build/flow,$$(PEAK_ENV)))

# Write the views of every revision
.PHONY: views-eco1 views-g150 views-lp views-w256 views-compact views-peak

views: views-base views-snr views-eco1 views-g150 views-lp views-w256 views-compact views-peak

views-base: $(call view_files,hessian_tsa)

views-snr: $(call view_files,hessian_tsa_snr)

views-eco1: $(call view_files,hessian_tsa_snr_eco1)

views-g150: $(call view_files,hessian_tsa_snr_150)

views-lp: $(call view_files,hessian_tsa_snr_lp)

views-w256: $(call view_files,hessian_tsa_snr_w256)

views-compact: $(call view_files,hessian_tsa_snr_compact)

views-peak: $(call view_files,hessian_tsa_snr_compact_peak)

# Integration trial
# Route a test die to every signal pin of each revision's abstract and join its grid to the block's supply straps,
# then see a copy with a pin moved under the obstruction and a copy with the straps covered fail
TRIAL_REVISIONS := hessian_tsa hessian_tsa_snr hessian_tsa_snr_eco1 hessian_tsa_snr_150 hessian_tsa_snr_lp \
	hessian_tsa_snr_w256 hessian_tsa_snr_compact hessian_tsa_snr_compact_peak

.PHONY: integration-trial

integration-trial: $(foreach revision,$(TRIAL_REVISIONS),build/views/$(revision)/$(revision).lef)
	rm -rf build/integration
	mkdir -p build/integration
	for revision in $(TRIAL_REVISIONS); do \
	  TRIAL_LEF=build/views/$$revision/$$revision.lef TRIAL_DIR=build/integration/$$revision \
	    $(LAYOUT) -log build/integration/$$revision.log flow/integration_trial.tcl || exit 1; \
	  grep -xE "nets 257 route_violations 0 violations 0 unrouted 0 supply_faults 0 joined ([1-9][0-9]*) of \1" \
	    build/integration/$$revision/trial.txt || exit 1; \
	done
	python3 tests/integration_trial/break_abstract.py build/views/hessian_tsa/hessian_tsa.lef build/integration/broken
	for copy in moved_pin covered_straps; do \
	  if TRIAL_LEF=build/integration/broken/$$copy.lef TRIAL_DIR=build/integration/broken/$$copy \
	    $(LAYOUT) -log build/integration/broken/$$copy.log flow/integration_trial.tcl > /dev/null 2>&1; then \
	    echo "integration-trial: the $$copy copy passed"; exit 1; fi; \
	  grep -E "violations [1-9]|unrouted [1-9]|supply_faults [1-9]" \
	    build/integration/broken/$$copy/trial.txt || exit 1; \
	done

# Model check
# Time each timing model under a small top and the routed block flat, with the same port constraints, and compare
# the port groups' worst slack and the clock latency, with the rows of tests/model_check/listed_misses.txt shown as
# misses. Then see broken copies of the base's slow functional model fail, and a listed row that passes. The
# sessions run four at a time on one thread each, and the 150 GBd grade's with its own settings.
MODEL_CHECK_TOOLS := --router "laypnr -exit -threads 1" --sta "sta -no_splash -exit"
model_check_models = $(foreach mode,func shift,$(foreach corner,ss tt ff,build/views/$(1)/$(1)_$(mode)_$(corner).lib))
MODEL_CHECK_REVISIONS := hessian_tsa hessian_tsa_snr hessian_tsa_snr_eco1 hessian_tsa_snr_150 hessian_tsa_snr_lp \
	hessian_tsa_snr_w256 hessian_tsa_snr_compact hessian_tsa_snr_compact_peak

.PHONY: model-check

model-check: $(foreach revision,$(MODEL_CHECK_REVISIONS),$(call model_check_models,$(revision)))
	rm -rf build/model_check
	mkdir -p build/model_check
	set -o pipefail; python3 flow/model_check.py $(MODEL_CHECK_TOOLS) --work build/model_check/sessions \
	  --revision hessian_tsa build/flow/6_final.odb build/views/hessian_tsa \
	  --revision hessian_tsa_snr build/snr/build/flow/6_final.odb build/views/hessian_tsa_snr \
	  --revision hessian_tsa_snr_eco1 build/eco1/build/flow/6_final.odb build/views/hessian_tsa_snr_eco1 \
	  --revision hessian_tsa_snr_150 build/g150/build/flow/6_final.odb build/views/hessian_tsa_snr_150 \
	  --environment hessian_tsa_snr_150 "$(GRADE150_ENV)" \
	  --revision hessian_tsa_snr_lp build/lp/build/flow/6_final.odb build/views/hessian_tsa_snr_lp \
	  --revision hessian_tsa_snr_w256 build/w256/build/flow/6_final.odb build/views/hessian_tsa_snr_w256 \
	  --environment hessian_tsa_snr_w256 "$(W256_ENV)" \
	  --revision hessian_tsa_snr_compact build/compact/build/flow/6_final.odb build/views/hessian_tsa_snr_compact \
	  --environment hessian_tsa_snr_compact "$(COMPACT_ENV)" \
	  --revision hessian_tsa_snr_compact_peak build/peak/build/flow/6_final.odb \
	  build/views/hessian_tsa_snr_compact_peak --environment hessian_tsa_snr_compact_peak "$(PEAK_ENV)" \
	  --listed tests/model_check/listed_misses.txt \
	  | tee build/model_check/table.txt
	python3 tests/model_check/run.py $(MODEL_CHECK_TOOLS) --database build/flow/6_final.odb \
	  --views build/views/hessian_tsa --scratch build/model_check/broken
	{ cat tests/model_check/listed_misses.txt; echo "hessian_tsa_snr_lp func ss capture_in setup a row that passes"; } \
	  > build/model_check/listed_passing.txt
	if python3 flow/model_check.py $(MODEL_CHECK_TOOLS) --work build/model_check/listed_passing --cases func:ss \
	  --revision hessian_tsa_snr_lp build/lp/build/flow/6_final.odb build/views/hessian_tsa_snr_lp \
	  --listed build/model_check/listed_passing.txt > build/model_check/listed_passing.log 2>&1; then \
	  echo "model-check: a listed miss that passes was accepted"; exit 1; fi
	grep "capture_in .* FAIL, listed as a miss but passes" build/model_check/listed_passing.log

# Lay out the 150 GBd speed grade of the final drop in build/g150
# Its RTL is the first metal fix's. It is synthesized at its own core period and laid out anew on the drop's
# floorplan and grid, through the base's stage scripts with the grade's extra steps. The SDC takes the grade's
# core period and crossing bound from the environment that these rules set.
GRADE150_ENV := CORE_PERIOD=853.33 CROSSING_BOUND=850 EXTRA_STEPS=flow/grade150_steps.tcl
G150_LAYOUT := cd build/g150 && $(GRADE150_ENV) laypnr -exit -threads 8

$(eval $(call stamp,g150_synth,eco/hessian_tsa_snr_150.json constraints/hessian_tsa.sdc tools/synth.tcl))
$(eval $(call stamp,g150_floorplan,eco/floorplan.tcl flow/libraries.tcl flow/floorplan.json))
$(eval $(call stamp,g150_steps,flow/grade150_steps.tcl))

.PHONY: g150-synth g150

g150-synth: build/g150/build/synth/hessian_tsa.v
g150: build/g150/build/flow/6_final.odb

build/g150/build/synth/hessian_tsa.v: build/eco1/rtl/applied build/stamps/g150_synth.sum
	$(GRADE150_ENV) $(SYNTHESIS) tools/synth.tcl eco/hessian_tsa_snr_150.json build/g150/build/synth

build/g150/build/flow/2_pdn.odb: build/g150/build/synth/hessian_tsa.v build/snr/build/flow/2_base_pdn.def \
	build/stamps/g150_floorplan.sum
	mkdir -p build/g150/build/flow
	$(GRADE150_ENV) FLOORPLAN_NETLIST=build/g150/build/synth/hessian_tsa.v FLOORPLAN_DB=$@ \
	  $(LAYOUT) -log build/g150/build/flow/2_floorplan.log eco/floorplan.tcl
	ln -sfn $(CURDIR)/flow build/g150/flow
	ln -sfn $(CURDIR)/constraints build/g150/constraints

build/g150/build/flow/2_scan.odb: build/g150/build/flow/2_pdn.odb build/stamps/scan.sum
	$(G150_LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/g150/build/flow/3_place.odb: build/g150/build/flow/2_scan.odb build/stamps/place.sum build/stamps/g150_steps.sum
	$(G150_LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/g150/build/flow/3_spares.odb: build/g150/build/flow/3_place.odb build/stamps/spares.sum
	cd build/g150 && python3 flow/spare_plan.py --def build/flow/3_place.def --output build/flow/spare_plan.tcl
	$(G150_LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/g150/build/flow/3_stitch.odb: build/g150/build/flow/3_spares.odb build/stamps/stitch.sum
	$(G150_LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/g150/build/flow/3_stitch.def build/g150/build/flow/3_stitch.v build/g150/build/flow/scan_chains.txt: \
	build/g150/build/flow/3_stitch.odb ;

build/g150/build/flow/4_cts.odb: build/g150/build/flow/3_stitch.odb build/stamps/cts.sum build/stamps/g150_steps.sum
	$(G150_LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

build/g150/build/flow/5_route.odb: build/g150/build/flow/4_cts.odb build/stamps/route.sum build/stamps/g150_steps.sum
	$(G150_LAYOUT) -log build/flow/5_route.log flow/route.tcl

build/g150/build/flow/6_final.odb: build/g150/build/flow/5_route.odb build/stamps/finish.sum
	$(G150_LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/g150/build/flow/6_final.def build/g150/build/flow/6_final.v: build/g150/build/flow/6_final.odb ;

# Measure the grade's core clock insertion delay, skew and SLVT share
.PHONY: g150-clock-report g150-start g150-paths

g150-clock-report: build/g150/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/g150/build/flow/6_final.odb $(GRADE150_ENV) $(LAYOUT) \
	  -log build/g150/build/flow/6_clock_report.log flow/clock_report.tcl

# Time the drop's routed layout at the grade's period with sign-off's slow parasitics, and group its failing
# endpoints by unit and class, then see the grouping fail on a report cut short
g150-start: build/snr/build/flow/6_final.def
	signoff run $(SNR_CONFIG) --only slack --out build/signoff/snr_slack
	mkdir -p build/g150/start
	$(GRADE150_ENV) PATH_DB=build/snr/build/flow/6_final.odb PATH_SPEF=build/signoff/snr_slack/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_CHECK=max PATH_COUNT=4000 $(LAYOUT) -log build/g150/start/drop_ss_max.log \
	  flow/path_report.tcl > /dev/null
	python3 flow/path_classes.py build/g150/start/drop_ss_max.log | tee build/g150/start/drop_classes.txt
	head -n -1 build/g150/start/drop_ss_max.log > build/g150/start/cut_short.log
	if python3 flow/path_classes.py build/g150/start/cut_short.log > build/g150/start/cut_short.txt 2>&1; then \
	  echo "g150-start: a report without its summary passed"; exit 1; fi
	grep "^path_classes: FAIL" build/g150/start/cut_short.txt

# Time the grade's routed layout with sign-off's parasitics: endpoints within 30 ps at SS by class, the classes
# that failed on the drop's layout against the grade's, the port and synchronizer paths at SS, and the worst hold
# paths at FF
g150-paths: build/g150/build/flow/6_final.def g150-start
	signoff run $(G150_CONFIG) --only slack --out build/signoff/g150_slack
	mkdir -p build/g150/paths
	$(GRADE150_ENV) PATH_DB=build/g150/build/flow/6_final.odb PATH_SPEF=build/signoff/g150_slack/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_CHECK=max PATH_COUNT=4000 $(LAYOUT) -log build/g150/paths/ss_max.log \
	  flow/path_report.tcl > /dev/null
	python3 flow/path_classes.py --limit 30 build/g150/paths/ss_max.log | tee build/g150/paths/classes.txt
	python3 flow/path_classes.py build/g150/paths/ss_max.log --against build/g150/start/drop_ss_max.log \
	  | tee build/g150/paths/against_drop.txt
	$(GRADE150_ENV) PATH_DB=build/g150/build/flow/6_final.odb PATH_SPEF=build/signoff/g150_slack/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_CHECK=max PATH_COUNT=10 PATH_TO="cap_ready lbl_ready" $(LAYOUT) \
	  -log build/g150/paths/ss_ready.log flow/path_report.tcl > /dev/null
	$(GRADE150_ENV) PATH_DB=build/g150/build/flow/6_final.odb PATH_SPEF=build/signoff/g150_slack/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_CHECK=max PATH_COUNT=10 PATH_FROM="cap_valid cap_data[*] lbl_valid lbl_data[*]" $(LAYOUT) \
	  -log build/g150/paths/ss_streams.log flow/path_report.tcl > /dev/null
	$(GRADE150_ENV) PATH_DB=build/g150/build/flow/6_final.odb PATH_SPEF=build/signoff/g150_slack/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_CHECK=max PATH_COUNT=10 PATH_FROM="*stage_meta*/CLK" $(LAYOUT) \
	  -log build/g150/paths/ss_synchronizers.log flow/path_report.tcl > /dev/null
	$(GRADE150_ENV) PATH_DB=build/g150/build/flow/6_final.odb PATH_SPEF=build/signoff/g150_slack/parasitics/FF.spef \
	  PATH_CORNER=FF PATH_CHECK=min PATH_COUNT=20 $(LAYOUT) -log build/g150/paths/ff_min.log \
	  flow/path_report.tcl > /dev/null
	grep -h "^path_report:" build/g150/paths/*.log

# Lay out the low-power revision of the final drop in build/lp
# Its RTL is the first metal fix's with the low-power patch. It is synthesized at the released core period and
# laid out anew on the drop's floorplan and grid, through the base's stage scripts with the revision's extra
# steps, which place each SRAM's clock gate beside its clock pin.
LP_ENV := EXTRA_STEPS=flow/lp_steps.tcl
LP_LAYOUT := cd build/lp && $(LP_ENV) laypnr -exit -threads 8

$(eval $(call stamp,lp_synth,eco/hessian_tsa_snr_lp.json constraints/hessian_tsa.sdc tools/synth.tcl))
$(eval $(call stamp,lp_floorplan,eco/floorplan.tcl flow/libraries.tcl flow/floorplan.json))
$(eval $(call stamp,lp_steps,flow/lp_steps.tcl))

.PHONY: lp-synth lp

lp-synth: build/lp/build/synth/hessian_tsa.v
lp: build/lp/build/flow/6_final.odb

build/lp/build/synth/hessian_tsa.v: build/lp/rtl/applied build/stamps/lp_synth.sum
	$(LP_ENV) $(SYNTHESIS) tools/synth.tcl eco/hessian_tsa_snr_lp.json build/lp/build/synth

build/lp/build/flow/2_pdn.odb: build/lp/build/synth/hessian_tsa.v build/snr/build/flow/2_base_pdn.def \
	build/stamps/lp_floorplan.sum
	mkdir -p build/lp/build/flow
	$(LP_ENV) FLOORPLAN_NETLIST=build/lp/build/synth/hessian_tsa.v FLOORPLAN_DB=$@ \
	  $(LAYOUT) -log build/lp/build/flow/2_floorplan.log eco/floorplan.tcl
	ln -sfn $(CURDIR)/flow build/lp/flow
	ln -sfn $(CURDIR)/constraints build/lp/constraints

build/lp/build/flow/2_scan.odb: build/lp/build/flow/2_pdn.odb build/stamps/scan.sum
	$(LP_LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/lp/build/flow/3_place.odb: build/lp/build/flow/2_scan.odb build/stamps/place.sum build/stamps/lp_steps.sum
	$(LP_LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/lp/build/flow/3_spares.odb: build/lp/build/flow/3_place.odb build/stamps/spares.sum
	cd build/lp && python3 flow/spare_plan.py --def build/flow/3_place.def --output build/flow/spare_plan.tcl
	$(LP_LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/lp/build/flow/3_stitch.odb: build/lp/build/flow/3_spares.odb build/stamps/stitch.sum
	$(LP_LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/lp/build/flow/3_stitch.def build/lp/build/flow/3_stitch.v build/lp/build/flow/scan_chains.txt: \
	build/lp/build/flow/3_stitch.odb ;

build/lp/build/flow/4_cts.odb: build/lp/build/flow/3_stitch.odb build/stamps/cts.sum build/stamps/lp_steps.sum
	$(LP_LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

build/lp/build/flow/5_route.odb: build/lp/build/flow/4_cts.odb build/stamps/route.sum build/stamps/lp_steps.sum
	$(LP_LAYOUT) -log build/flow/5_route.log flow/route.tcl

build/lp/build/flow/6_final.odb: build/lp/build/flow/5_route.odb build/stamps/finish.sum
	$(LP_LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/lp/build/flow/6_final.def build/lp/build/flow/6_final.v: build/lp/build/flow/6_final.odb ;

# Measure the low-power revision's core clock insertion delay and skew, at the flops and the gated SRAM clock
# pins, and its SLVT share
.PHONY: lp-clock-report

lp-clock-report: build/lp/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/lp/build/flow/6_final.odb $(LAYOUT) -log build/lp/build/flow/6_clock_report.log \
	  flow/clock_report.tcl

# Time the low-power revision's SRAM clock gate enables and SRAM paths on sign-off's parasitics
.PHONY: lp-paths

lp-paths: build/lp/build/flow/6_final.def
	signoff run $(LP_CONFIG) --only slack --out build/signoff/lp_slack
	mkdir -p build/lp/paths
	PATH_DB=build/lp/build/flow/6_final.odb PATH_SPEF=build/signoff/lp_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=18 PATH_TO='g_*u_gate.u_icg/ENA' $(LAYOUT) -log build/lp/paths/ss_enable.log \
	  flow/path_report.tcl > /dev/null
	PATH_DB=build/lp/build/flow/6_final.odb PATH_SPEF=build/signoff/lp_slack/parasitics/FF.spef PATH_CORNER=FF \
	  PATH_CHECK=min PATH_COUNT=18 PATH_TO='g_*u_gate.u_icg/ENA' $(LAYOUT) -log build/lp/paths/ff_enable.log \
	  flow/path_report.tcl > /dev/null
	PATH_DB=build/lp/build/flow/6_final.odb PATH_SPEF=build/signoff/lp_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=20 PATH_FROM='g_*u_macro/clk' $(LAYOUT) -log build/lp/paths/ss_sram_out.log \
	  flow/path_report.tcl > /dev/null
	PATH_DB=build/lp/build/flow/6_final.odb PATH_SPEF=build/signoff/lp_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=20 PATH_TO='g_*u_macro/*' $(LAYOUT) -log build/lp/paths/ss_sram_in.log \
	  flow/path_report.tcl > /dev/null
	PATH_DB=build/lp/build/flow/6_final.odb PATH_SPEF=build/signoff/lp_slack/parasitics/FF.spef PATH_CORNER=FF \
	  PATH_CHECK=min PATH_COUNT=20 PATH_TO='g_*u_macro/*' $(LAYOUT) -log build/lp/paths/ff_sram_in.log \
	  flow/path_report.tcl > /dev/null
	for log in build/lp/paths/*.log; do echo "$$log"; grep -A4 "^slack_ps" $$log; done

# Lay out the 256x256 derivative of the low-power revision in build/w256
# It has a floorplan database of its own: the base's outline, rows, tracks and pins with the nine macros of
# flow/floorplan_w256.json and their grid. The stages after it are the base's, with the low-power revision's gate
# placement step. SRAM_MACRO names the macro to every stage script.
W256_ENV := SRAM_MACRO=fakeram7_256x256 EXTRA_STEPS=flow/lp_steps.tcl
W256_LAYOUT := cd build/w256 && $(W256_ENV) laypnr -exit -threads 8

$(eval $(call stamp,w256_synth,eco/hessian_tsa_snr_w256.json constraints/hessian_tsa.sdc tools/synth.tcl))
$(eval $(call stamp,w256_floorplan,flow/floorplan_w256.json flow/floorplan.tcl flow/libraries.tcl \
	constraints/hessian_tsa.sdc))

.PHONY: w256-synth w256 w256-place

w256-synth: build/w256/build/synth/hessian_tsa.v
w256-place: build/w256/build/flow/3_place.odb
w256: build/w256/build/flow/6_final.odb

build/w256/build/synth/hessian_tsa.v: build/w256/rtl/applied build/stamps/w256_synth.sum
	$(W256_ENV) $(SYNTHESIS) tools/synth.tcl eco/hessian_tsa_snr_w256.json build/w256/build/synth

build/w256/build/flow/2_floorplan.odb: build/w256/build/synth/hessian_tsa.v build/stamps/w256_floorplan.sum
	mkdir -p build/w256/build/flow
	ln -sfn $(CURDIR)/flow build/w256/flow
	ln -sfn $(CURDIR)/constraints build/w256/constraints
	cd build/w256 && FLOORPLAN_JSON=flow/floorplan_w256.json $(W256_ENV) laypnr -exit -threads 8 \
	  -log build/flow/2_floorplan.log flow/floorplan.tcl

build/w256/build/flow/2_pdn.odb: build/w256/build/flow/2_floorplan.odb build/stamps/pdn.sum
	$(W256_LAYOUT) -log build/flow/2_pdn.log flow/pdn.tcl

build/w256/build/flow/2_scan.odb: build/w256/build/flow/2_pdn.odb build/stamps/scan.sum
	$(W256_LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/w256/build/flow/3_place.odb: build/w256/build/flow/2_scan.odb build/stamps/place.sum build/stamps/lp_steps.sum
	$(W256_LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/w256/build/flow/3_place.def: build/w256/build/flow/3_place.odb ;

build/w256/build/flow/3_spares.odb: build/w256/build/flow/3_place.odb build/stamps/spares.sum
	cd build/w256 && python3 flow/spare_plan.py --srams 9 --def build/flow/3_place.def \
	  --output build/flow/spare_plan.tcl
	$(W256_LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/w256/build/flow/3_stitch.odb: build/w256/build/flow/3_spares.odb build/stamps/stitch.sum
	$(W256_LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/w256/build/flow/3_stitch.def build/w256/build/flow/3_stitch.v build/w256/build/flow/scan_chains.txt: \
	build/w256/build/flow/3_stitch.odb ;

build/w256/build/flow/4_cts.odb: build/w256/build/flow/3_stitch.odb build/stamps/cts.sum build/stamps/lp_steps.sum
	$(W256_LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

build/w256/build/flow/5_route.odb: build/w256/build/flow/4_cts.odb build/stamps/route.sum build/stamps/lp_steps.sum
	$(W256_LAYOUT) -log build/flow/5_route.log flow/route.tcl

build/w256/build/flow/6_final.odb: build/w256/build/flow/5_route.odb build/stamps/finish.sum
	$(W256_LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/w256/build/flow/6_final.def build/w256/build/flow/6_final.v: build/w256/build/flow/6_final.odb ;

# Measure the derivative's core clock insertion delay and skew, at the flops and the nine gated SRAM clock pins,
# and its SLVT share
.PHONY: w256-clock-report w256-paths

w256-clock-report: build/w256/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/w256/build/flow/6_final.odb $(W256_ENV) $(LAYOUT) \
	  -log build/w256/build/flow/6_clock_report.log flow/clock_report.tcl

# Time the derivative's SRAM clock gate enables and SRAM paths on sign-off's parasitics
w256-paths: build/w256/build/flow/6_final.def
	signoff run $(W256_CONFIG) --only slack --out build/signoff/w256_slack
	mkdir -p build/w256/paths
	PATH_DB=build/w256/build/flow/6_final.odb PATH_SPEF=build/signoff/w256_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=9 PATH_TO='g_*u_gate.u_icg/ENA' $(W256_ENV) $(LAYOUT) \
	  -log build/w256/paths/ss_enable.log flow/path_report.tcl > /dev/null
	PATH_DB=build/w256/build/flow/6_final.odb PATH_SPEF=build/signoff/w256_slack/parasitics/FF.spef PATH_CORNER=FF \
	  PATH_CHECK=min PATH_COUNT=9 PATH_TO='g_*u_gate.u_icg/ENA' $(W256_ENV) $(LAYOUT) \
	  -log build/w256/paths/ff_enable.log flow/path_report.tcl > /dev/null
	PATH_DB=build/w256/build/flow/6_final.odb PATH_SPEF=build/signoff/w256_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=20 PATH_FROM='g_*u_macro/clk' $(W256_ENV) $(LAYOUT) \
	  -log build/w256/paths/ss_sram_out.log flow/path_report.tcl > /dev/null
	PATH_DB=build/w256/build/flow/6_final.odb PATH_SPEF=build/signoff/w256_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=20 PATH_TO='g_*u_macro/*' $(W256_ENV) $(LAYOUT) \
	  -log build/w256/paths/ss_sram_in.log flow/path_report.tcl > /dev/null
	PATH_DB=build/w256/build/flow/6_final.odb PATH_SPEF=build/signoff/w256_slack/parasitics/FF.spef PATH_CORNER=FF \
	  PATH_CHECK=min PATH_COUNT=20 PATH_TO='g_*u_macro/*' $(W256_ENV) $(LAYOUT) \
	  -log build/w256/paths/ff_sram_in.log flow/path_report.tcl > /dev/null
	for log in build/w256/paths/*.log; do echo "$$log"; grep -A4 "^slack_ps" $$log; done

# Lay out the compact derivative in build/compact
# It takes the 256x256 derivative's synthesized netlist unchanged and a floorplan database of its own: the smaller
# outline, rows, tracks, pins, nine macros and soft blockage of flow/floorplan_compact.json. The stages after it
# are the derivative's, with global placement driven by routability too (flow/compact_steps.tcl) and spare
# clusters allowed within 4.5 um of a macro, so that the band and channels get theirs.
COMPACT_ENV := SRAM_MACRO=fakeram7_256x256 EXTRA_STEPS=flow/compact_steps.tcl
COMPACT_LAYOUT := cd build/compact && $(COMPACT_ENV) laypnr -exit -threads 8

$(eval $(call stamp,compact_floorplan,flow/floorplan_compact.json flow/floorplan.tcl flow/libraries.tcl \
	constraints/hessian_tsa.sdc))
$(eval $(call stamp,compact_steps,flow/compact_steps.tcl flow/lp_steps.tcl))

.PHONY: compact compact-place compact-route

compact-place: build/compact/build/flow/3_place.odb
compact-route: build/compact/build/flow/5_route.odb
compact: build/compact/build/flow/6_final.odb

build/compact/build/synth/hessian_tsa.v: build/w256/build/synth/hessian_tsa.v
	mkdir -p build/compact/build/synth
	cp build/w256/build/synth/hessian_tsa.v $@

build/compact/build/flow/2_floorplan.odb: build/compact/build/synth/hessian_tsa.v build/stamps/compact_floorplan.sum
	mkdir -p build/compact/build/flow
	ln -sfn $(CURDIR)/flow build/compact/flow
	ln -sfn $(CURDIR)/constraints build/compact/constraints
	cd build/compact && FLOORPLAN_JSON=flow/floorplan_compact.json $(COMPACT_ENV) laypnr -exit -threads 8 \
	  -log build/flow/2_floorplan.log flow/floorplan.tcl

build/compact/build/flow/2_pdn.odb: build/compact/build/flow/2_floorplan.odb build/stamps/pdn.sum
	$(COMPACT_LAYOUT) -log build/flow/2_pdn.log flow/pdn.tcl

build/compact/build/flow/2_scan.odb: build/compact/build/flow/2_pdn.odb build/stamps/scan.sum
	$(COMPACT_LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/compact/build/flow/3_place.odb: build/compact/build/flow/2_scan.odb build/stamps/place.sum \
	build/stamps/compact_steps.sum
	$(COMPACT_LAYOUT) -log build/flow/3_place.log flow/place.tcl

build/compact/build/flow/3_place.def: build/compact/build/flow/3_place.odb ;

build/compact/build/flow/3_spares.odb: build/compact/build/flow/3_place.odb build/stamps/spares.sum
	cd build/compact && python3 flow/spare_plan.py --srams 9 --keepout 4.5 --def build/flow/3_place.def \
	  --output build/flow/spare_plan.tcl
	$(COMPACT_LAYOUT) -log build/flow/3_spares.log flow/spares.tcl

build/compact/build/flow/3_stitch.odb: build/compact/build/flow/3_spares.odb build/stamps/stitch.sum
	$(COMPACT_LAYOUT) -log build/flow/3_stitch.log flow/scan_stitch.tcl

build/compact/build/flow/3_stitch.def build/compact/build/flow/3_stitch.v build/compact/build/flow/scan_chains.txt: \
	build/compact/build/flow/3_stitch.odb ;

build/compact/build/flow/4_cts.odb: build/compact/build/flow/3_stitch.odb build/stamps/cts.sum \
	build/stamps/compact_steps.sum
	$(COMPACT_LAYOUT) -log build/flow/4_cts.log flow/cts.tcl

build/compact/build/flow/5_route.odb: build/compact/build/flow/4_cts.odb build/stamps/route.sum \
	build/stamps/compact_steps.sum
	$(COMPACT_LAYOUT) -log build/flow/5_route.log flow/route.tcl

build/compact/build/flow/6_final.odb: build/compact/build/flow/5_route.odb build/stamps/finish.sum
	$(COMPACT_LAYOUT) -log build/flow/6_finish.log flow/finish.tcl

build/compact/build/flow/6_final.def build/compact/build/flow/6_final.v: build/compact/build/flow/6_final.odb ;

# Measure the compact derivative's core clock insertion delay and skew, at the flops and the nine gated SRAM clock pins,
# and its SLVT share
.PHONY: compact-clock-report compact-paths

compact-clock-report: build/compact/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/compact/build/flow/6_final.odb $(COMPACT_ENV) $(LAYOUT) \
	  -log build/compact/build/flow/6_clock_report.log flow/clock_report.tcl

# Time the compact derivative's SRAM clock gate enables and SRAM paths on sign-off's parasitics
compact-paths: build/compact/build/flow/6_final.def
	signoff run $(COMPACT_CONFIG) --only slack --out build/signoff/compact_slack
	mkdir -p build/compact/paths
	PATH_DB=build/compact/build/flow/6_final.odb PATH_SPEF=build/signoff/compact_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=9 PATH_TO='g_*u_gate.u_icg/ENA' $(COMPACT_ENV) $(LAYOUT) \
	  -log build/compact/paths/ss_enable.log flow/path_report.tcl > /dev/null
	PATH_DB=build/compact/build/flow/6_final.odb PATH_SPEF=build/signoff/compact_slack/parasitics/FF.spef PATH_CORNER=FF \
	  PATH_CHECK=min PATH_COUNT=9 PATH_TO='g_*u_gate.u_icg/ENA' $(COMPACT_ENV) $(LAYOUT) \
	  -log build/compact/paths/ff_enable.log flow/path_report.tcl > /dev/null
	PATH_DB=build/compact/build/flow/6_final.odb PATH_SPEF=build/signoff/compact_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=20 PATH_FROM='g_*u_macro/clk' $(COMPACT_ENV) $(LAYOUT) \
	  -log build/compact/paths/ss_sram_out.log flow/path_report.tcl > /dev/null
	PATH_DB=build/compact/build/flow/6_final.odb PATH_SPEF=build/signoff/compact_slack/parasitics/SS.spef PATH_CORNER=SS \
	  PATH_CHECK=max PATH_COUNT=20 PATH_TO='g_*u_macro/*' $(COMPACT_ENV) $(LAYOUT) \
	  -log build/compact/paths/ss_sram_in.log flow/path_report.tcl > /dev/null
	PATH_DB=build/compact/build/flow/6_final.odb PATH_SPEF=build/signoff/compact_slack/parasitics/FF.spef PATH_CORNER=FF \
	  PATH_CHECK=min PATH_COUNT=20 PATH_TO='g_*u_macro/*' $(COMPACT_ENV) $(LAYOUT) \
	  -log build/compact/paths/ff_sram_in.log flow/path_report.tcl > /dev/null
	for log in build/compact/paths/*.log; do echo "$$log"; grep -A4 "^slack_ps" $$log; done

# Make the peak error power revision in build/peak by a functional ECO on the compact derivative's routed layout
# The change's RTL is synthesized with the block's script and the read multiplexer patch with its own. The patch
# copies the new registers' cones from that netlist into a copy of the compact derivative's routed database, which
# eco/peak_eco.tcl places in free sites, hooks to the clock and scan, repairs and routes. The stages after it are
# the compact derivative's.
PEAK_ENV := SRAM_MACRO=fakeram7_256x256

$(eval $(call stamp,peak_synth,eco/hessian_tsa_snr_compact_peak.json constraints/hessian_tsa.sdc tools/synth.tcl))
$(eval $(call stamp,peak_read_patch,eco/peak_read_patch.sv eco/peak_read_patch.sdc tools/synth_patch.tcl))
$(eval $(call stamp,peak_patch,eco/peak_patch.py))
$(eval $(call stamp,peak_eco,eco/peak_eco.tcl flow/scenes.tcl flow/extra_steps.tcl))

.PHONY: peak-synth peak peak-clock-report peak-clock-compare

peak-synth: build/peak/build/synth/hessian_tsa.v
peak: build/peak/build/flow/6_final.odb

build/peak/build/synth/hessian_tsa.v: build/peak/rtl/applied build/stamps/peak_synth.sum
	$(PEAK_ENV) $(SYNTHESIS) tools/synth.tcl eco/hessian_tsa_snr_compact_peak.json build/peak/build/synth

build/peak/build/patch/peak_read_patch.v: build/stamps/peak_read_patch.sum
	$(SYNTHESIS) tools/synth_patch.tcl eco/peak_read_patch.sv peak_read_patch eco/peak_read_patch.sdc \
	  build/peak/build/patch

build/peak/build/flow/peak_patch.tcl: build/peak/build/synth/hessian_tsa.v build/peak/build/patch/peak_read_patch.v \
	build/compact/build/synth/hessian_tsa.v build/compact/build/flow/6_final.v build/stamps/peak_patch.sum
	mkdir -p build/peak/build/flow
	python3 eco/peak_patch.py --new build/peak/build/synth/hessian_tsa.v --old build/compact/build/synth/hessian_tsa.v \
	  --layout build/compact/build/flow/6_final.v --read-patch build/peak/build/patch/peak_read_patch.v \
	  --tcl build/peak/build/flow/peak_patch.tcl --list build/peak/build/flow/peak_patch.txt

build/peak/build/flow/5_route.odb: build/peak/build/flow/peak_patch.tcl build/compact/build/flow/6_final.odb \
	build/stamps/peak_eco.sum
	cp build/compact/build/flow/6_final.odb build/peak/build/flow/5_start.odb
	ln -sfn $(CURDIR)/flow build/peak/flow
	ln -sfn $(CURDIR)/constraints build/peak/constraints
	ln -sfn $(CURDIR)/eco build/peak/eco
	cd build/peak && $(PEAK_ENV) laypnr -exit -threads 8 -log build/flow/5_eco.log eco/peak_eco.tcl

build/peak/build/flow/scan_chains.txt build/peak/build/flow/peak_removed.txt: build/peak/build/flow/5_route.odb ;

build/peak/build/flow/6_final.odb: build/peak/build/flow/5_route.odb build/stamps/finish.sum
	cd build/peak && $(PEAK_ENV) laypnr -exit -threads 8 -log build/flow/6_finish.log flow/finish.tcl

build/peak/build/flow/6_final.def build/peak/build/flow/6_final.v: build/peak/build/flow/6_final.odb ;

# Measure the revision's core clock insertion delay and skew, at the flops and the nine gated SRAM clock pins, and
# its SLVT share
peak-clock-report: build/peak/build/flow/6_final.odb build/stamps/clock_report.sum
	CLOCK_REPORT_DB=build/peak/build/flow/6_final.odb $(PEAK_ENV) $(LAYOUT) \
	  -log build/peak/build/flow/6_clock_report.log flow/clock_report.tcl

# Compare every clock pin's arrival in the revision with the compact derivative's, then see the comparison fail
# on a tighter limit and on a broken arrival list
peak-clock-compare: build/peak/build/flow/6_final.odb build/compact/build/flow/6_final.odb \
	build/stamps/clock_report.sum flow/compare_arrivals.py
	mkdir -p build/clock_compare
	for layout in compact peak; do \
	  CLOCK_REPORT_ARRIVALS=build/clock_compare/$$layout.txt CLOCK_REPORT_DB=build/$$layout/build/flow/6_final.odb \
	    $(PEAK_ENV) $(LAYOUT) -log build/clock_compare/$$layout.log flow/clock_report.tcl > /dev/null || exit 1; \
	done
	python3 flow/compare_arrivals.py --start build/clock_compare/compact.txt --changed build/clock_compare/peak.txt \
	  --limit 10 > build/clock_compare/peak_compact.txt || { cat build/clock_compare/peak_compact.txt; exit 1; }
	cat build/clock_compare/peak_compact.txt
	if python3 flow/compare_arrivals.py --start build/clock_compare/compact.txt \
	  --changed build/clock_compare/peak.txt --limit 1 > build/clock_compare/tight.log; then \
	  echo "peak-clock-compare: a 1 ps limit passed"; exit 1; fi
	sed '5s/ [0-9.]* / late /' build/clock_compare/peak.txt > build/clock_compare/broken.txt
	if python3 flow/compare_arrivals.py --start build/clock_compare/compact.txt \
	  --changed build/clock_compare/broken.txt > build/clock_compare/broken.log 2>&1; then \
	  echo "peak-clock-compare: a broken arrival list passed"; exit 1; fi
	grep FAIL build/clock_compare/tight.log build/clock_compare/broken.log
