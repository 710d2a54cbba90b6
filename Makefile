# Hessian-TSA build

SHELL := /bin/bash
CONFIG := signoff/hessian_tsa.toml
SNR_CONFIG := signoff/hessian_tsa_snr.toml
ECO1_CONFIG := signoff/hessian_tsa_snr_eco1.toml
G150_CONFIG := signoff/hessian_tsa_snr_150.toml
LP_CONFIG := signoff/hessian_tsa_snr_lp.toml
W256_CONFIG := signoff/hessian_tsa_snr_w256.toml
COMPACT_CONFIG := signoff/hessian_tsa_snr_compact.toml
PEAK_CONFIG := signoff/hessian_tsa_snr_compact_peak.toml
FORCE:

# Record a stage's committed inputs by content
# A fresh checkout gives every file a new date, so stages depend on these sums instead and are redone only when
# an input changed.
define stamp
build/stamps/$(1).sum: FORCE
	@mkdir -p build/stamps
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
$(eval $(call stamp,synth,design.json $(RTL_FILES) constraints/hessian_tsa.sdc tools/synth.tcl))
$(eval $(call stamp,floorplan,flow/floorplan.json flow/floorplan.tcl flow/libraries.tcl constraints/hessian_tsa.sdc))
$(eval $(call stamp,pdn,flow/pdn.tcl))
$(eval $(call stamp,scan,flow/scan_swap.tcl))
$(eval $(call stamp,place,flow/place.tcl constraints/hessian_tsa.sdc flow/extra_steps.tcl))
$(eval $(call stamp,spares,flow/spares.tcl flow/spare_plan.py flow/spare_layout.py flow/libraries.tcl))
$(eval $(call stamp,spare_map,flow/spare_map.py flow/spare_layout.py))
$(eval $(call stamp,stitch,flow/scan_stitch.tcl))
$(eval $(call stamp,report,flow/report.tcl))
$(eval $(call stamp,cts,flow/cts.tcl flow/scenes.tcl constraints/hessian_tsa.sdc flow/extra_steps.tcl))
$(eval $(call stamp,route,flow/route.tcl flow/scenes.tcl flow/extra_steps.tcl))
$(eval $(call stamp,finish,flow/finish.tcl flow/scenes.tcl))
$(eval $(call stamp,gds,flow/merge_gds.py))
$(eval $(call stamp,clock_report,flow/clock_report.tcl flow/libraries.tcl))
$(eval $(call stamp,views,flow/views.tcl flow/abstract.tcl flow/shape_abstract.py flow/libraries.tcl constraints/hessian_tsa.sdc))

# Apply the final RTL drop to copies of the frozen RTL and bench
$(eval $(call stamp,snr_rtl,eco/snr_rtl.patch $(wildcard rtl/*.sv)))
$(eval $(call stamp,snr_bench,eco/snr_bench.patch $(wildcard tb/*.sv)))
$(eval $(call stamp,snr_synth,eco/hessian_tsa_snr.json constraints/hessian_tsa.sdc tools/synth.tcl))
$(eval $(call stamp,snr_floorplan,eco/export_floorplan.tcl eco/floorplan.tcl flow/libraries.tcl flow/floorplan.json))

build/snr/rtl/applied: build/stamps/snr_rtl.sum
	rm -rf build/snr/rtl
	mkdir -p build/snr
	cp -r rtl build/snr/
	patch -d build/snr -p1 --forward --no-backup-if-mismatch < eco/snr_rtl.patch
	touch $@

build/snr/tb/applied: build/stamps/snr_bench.sum
	rm -rf build/snr/tb
	mkdir -p build/snr
	cp -r tb build/snr/
	patch -d build/snr -p1 --forward --no-backup-if-mismatch < eco/snr_bench.patch
	touch $@

# Apply the first metal fix to copies of the final drop's RTL and bench
$(eval $(call stamp,eco1_rtl,eco/eco1_rtl.patch))
$(eval $(call stamp,eco1_bench,eco/eco1_bench.patch))
$(eval $(call stamp,eco1_synth,eco/hessian_tsa_snr_eco1.json constraints/hessian_tsa.sdc tools/synth.tcl))

build/eco1/rtl/applied: build/snr/rtl/applied build/stamps/eco1_rtl.sum
	rm -rf build/eco1/rtl
	mkdir -p build/eco1
	cp -r build/snr/rtl build/eco1/
	rm build/eco1/rtl/applied
	patch -d build/eco1 -p1 --forward --no-backup-if-mismatch < eco/eco1_rtl.patch
	touch $@

build/eco1/tb/applied: build/snr/tb/applied build/stamps/eco1_bench.sum
	rm -rf build/eco1/tb
	mkdir -p build/eco1
	cp -r build/snr/tb build/eco1/
	rm build/eco1/tb/applied
	patch -d build/eco1 -p1 --forward --no-backup-if-mismatch < eco/eco1_bench.patch
	touch $@

# Apply the low-power patch to a copy of the fix's RTL; the revision runs the fix's bench
$(eval $(call stamp,lp_rtl,eco/lp_rtl.patch))

build/lp/rtl/applied: build/eco1/rtl/applied build/stamps/lp_rtl.sum
	rm -rf build/lp/rtl
	mkdir -p build/lp
	cp -r build/eco1/rtl build/lp/
	rm build/lp/rtl/applied
	patch -d build/lp -p1 --forward --no-backup-if-mismatch < eco/lp_rtl.patch
	touch $@

# Apply the 256x256 derivative's patch to a copy of the low-power RTL; it too runs the fix's bench
$(eval $(call stamp,w256_rtl,eco/w256_rtl.patch))

build/w256/rtl/applied: build/lp/rtl/applied build/stamps/w256_rtl.sum
	rm -rf build/w256/rtl
	mkdir -p build/w256
	cp -r build/lp/rtl build/w256/
	rm build/w256/rtl/applied
	patch -d build/w256 -p1 --forward --no-backup-if-mismatch < eco/w256_rtl.patch
	touch $@

# Apply the peak-error patch to a copy of the 256x256 derivative's RTL, and its bench patch to the fix's bench
$(eval $(call stamp,peak_rtl,eco/peak_rtl.patch))
$(eval $(call stamp,peak_bench,eco/peak_bench.patch))

build/peak/rtl/applied: build/w256/rtl/applied build/stamps/peak_rtl.sum
	rm -rf build/peak/rtl
	mkdir -p build/peak
	cp -r build/w256/rtl build/peak/
	rm build/peak/rtl/applied
	patch -d build/peak -p1 --forward --no-backup-if-mismatch < eco/peak_rtl.patch
	touch $@

build/peak/tb/applied: build/eco1/tb/applied build/stamps/peak_bench.sum
	rm -rf build/peak/tb
	mkdir -p build/peak
	cp -r build/eco1/tb build/peak/
	rm build/peak/tb/applied
	patch -d build/peak -p1 --forward --no-backup-if-mismatch < eco/peak_bench.patch
	touch $@

include tools/tools.mk

.PHONY: test test-steps model-test bench handshake bus-reset flow-ci early early-g150 early-lp lp-check-floorplan-placed lp-check-floorplan lp-gds \
	lp-scan-shift lp-xcheck bench-lp lp-drop-power lp-picture g150-check-floorplan-placed g150-check-floorplan g150-scan-shift g150-xcheck check-floorplan picture gds signoff scan-shift-final xcheck-final snr-gds \
	snr-check-floorplan compare-layouts bench-snr early-snr spare-check spare-maps intent eco1-gds eco1-check-floorplan \
	eco1-scan-shift eco1-xcheck bench-eco1 bench-w256 early-w256 w256-check-floorplan-placed w256-abort \
	w256-picture w256-gds w256-check-floorplan w256-scan-shift w256-xcheck w256-routing routing-map-test \
	early-compact compact-check-floorplan-placed compact-check-floorplan compact-picture compact-gds \
	compact-scan-shift compact-xcheck compact-routing wire-classes w256-abort-ci compact-abort

# Run what CI runs
# Three steps run side by side, since the benches and the layout stages each leave most cores idle.
test:
	$(MAKE) --no-print-directory -j3 test-steps
	@echo "test: every step passed"

test-steps: model-test bench flow-ci equivalence early check-floorplan spare-check scan-shift xcheck bench-peak \
	bench-snr-ci bench-eco1-ci bench-lp-ci routing-map-test early-compact w256-abort-ci handshake bus-reset

# Judge the released revisions' placed layouts
# CI leaves these out to stay near its time: their RTL, floorplans and stage scripts are released, and the release
# run rebuilds and signs off every revision in full. CI keeps the compact derivative's early check, since the
# peak revision is made on its layout.
released-checks: early-snr snr-check-floorplan early-g150 g150-check-floorplan-placed early-lp \
	lp-check-floorplan-placed early-w256 w256-check-floorplan-placed

# Check the reference model
model-test:
	python3 -m pytest -q model

# Run the bench on the RTL through sign-off, with mutants and coverage
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Start an operation in each cycle around the end of the one before, with each reset in the start's waiting state,
# on the base's RTL and on the fix's, which adds the abort interrupt
handshake: build/eco1/rtl/applied
	python3 tests/handshake/run.py --out build/handshake --jobs 4
	python3 tests/handshake/run.py --rtl build/eco1/rtl --out build/handshake_eco1 --jobs 4

# Cut refused accesses with a fabric reset, on the base's RTL and on each revision that changes the register file
bus-reset: build/snr/rtl/applied build/eco1/rtl/applied build/peak/rtl/applied
	python3 tests/bus_reset/run.py --out build/bus_reset --jobs 4
	python3 tests/bus_reset/run.py --rtl build/snr/rtl --out build/bus_reset_snr --jobs 4
	python3 tests/bus_reset/run.py --rtl build/eco1/rtl --out build/bus_reset_eco1 --jobs 4
	python3 tests/bus_reset/run.py --rtl build/peak/rtl --out build/bus_reset_peak --jobs 4

# Run the final drop's bench on its patched RTL, with mutants and coverage
bench-snr: build/snr/rtl/applied build/snr/tb/applied
	signoff run $(SNR_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/snr_bench

# Judge the final drop's placed constraints and taps
early-snr: build/snr/build/flow/3_stitch.def
	signoff run $(SNR_CONFIG) --early build/snr/build/flow/3_stitch.def --out build/signoff/snr_early

# Judge the 150 GBd grade's placed constraints and taps
early-g150: build/g150/build/flow/3_stitch.def
	signoff run $(G150_CONFIG) --early build/g150/build/flow/3_stitch.def --out build/signoff/g150_early

# Run the low-power revision's bench (the fix's) on its patched RTL, with mutants and coverage
# Run the peak error power revision's bench on its patched RTL and bench, with mutants and coverage
bench-peak: build/peak/rtl/applied build/peak/tb/applied
	signoff run $(PEAK_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/peak_bench

# Run the released revisions' benches alone, as CI does; their mutants and coverage run in the release
bench-snr-ci: build/snr/rtl/applied build/snr/tb/applied
	signoff run $(SNR_CONFIG) --only lock,design,bench --out build/signoff/snr_bench_ci

bench-eco1-ci: build/eco1/rtl/applied build/eco1/tb/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench_ci

bench-lp-ci: build/lp/rtl/applied build/eco1/tb/applied
	signoff run $(LP_CONFIG) --only lock,design,bench --out build/signoff/lp_bench_ci

bench-lp: build/lp/rtl/applied build/eco1/tb/applied
	signoff run $(LP_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/lp_bench

bench-w256: build/w256/rtl/applied build/eco1/tb/applied
	signoff run $(W256_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/w256_bench

# Judge the low-power revision's placed constraints and taps
early-lp: build/lp/build/flow/3_stitch.def
	signoff run $(LP_CONFIG) --early build/lp/build/flow/3_stitch.def --out build/signoff/lp_early

# Hold the low-power revision's placement to the floorplan and scan targets
# The SRAM clock gate item is then seen failing on copies with a macro clock and a test enable moved.
lp-check-floorplan-placed: build/lp/build/flow/3_stitch.def
	python3 flow/check_floorplan.py --def build/lp/build/flow/3_stitch.def --design eco/hessian_tsa_snr_lp.json \
	  --chains-stitched --sram-gates ICGx8DC_ASAP7_75t_R
	python3 tests/floorplan_check/break_sram_gate.py build/lp/build/flow/3_stitch.def \
	  --design eco/hessian_tsa_snr_lp.json --cell ICGx8DC_ASAP7_75t_R --out build/lp/broken_gates

# Compare the 256x256 derivative with the low-power revision at every port and edge, through captures stopped by
# each reset and analyses with no new capture, then count its read selects over the locked cases, then see the
# flush mutant that sign-off's control draw left alive fail the comparison
# ABORT_PASSES narrows the passes, as CI does to 6 lanes and the first seed.
w256-abort: build/lp/rtl/applied build/w256/rtl/applied build/eco1/tb/applied
	python3 tests/w256_abort/run.py --lp build/lp/rtl --derivative build/w256/rtl --out build/w256_abort/ports --jobs 8 \
	  $(ABORT_PASSES)
	python3 tests/w256_abort/run.py --derivative build/w256/rtl --out build/w256_abort/coverage --jobs 4 --coverage
	rm -rf build/w256_abort/mutant
	mkdir -p build/w256_abort/mutant
	cp -r build/w256/rtl build/w256_abort/mutant/
	sed -i 's/if (sample_beat_valid \&\& !sample_beat_index\[0\]) begin/if (!(sample_beat_valid \&\& !sample_beat_index[0])) begin/' \
	  build/w256_abort/mutant/rtl/tsa_capture.sv
	grep -q 'if (!(sample_beat_valid' build/w256_abort/mutant/rtl/tsa_capture.sv
	if python3 tests/w256_abort/run.py --lp build/lp/rtl --derivative build/w256_abort/mutant/rtl \
	  --out build/w256_abort/mutant_run --jobs 8 --only core_s $(ABORT_PASSES) > build/w256_abort/mutant.log 2>&1; then \
	  echo "w256-abort: the flush mutant passed"; exit 1; fi
	grep "differ" build/w256_abort/mutant.log | tail -1

# Run the derivative's stopped-capture scenarios in CI at one lane count and seed, the restarts included
w256-abort-ci:
	$(MAKE) --no-print-directory w256-abort ABORT_PASSES="--lanes 6 --seeds 1"

# Compare the compact derivative's routed netlist with the low-power RTL over the stopped-capture scenarios at its
# 6 lanes, then see a copy with a bank's enable tied low fail
compact-abort: build/lp/rtl/applied build/compact/build/flow/6_final.v build/eco1/tb/applied
	python3 tests/w256_abort/run.py --lp build/lp/rtl --netlist build/compact/build/flow/6_final.v \
	  --out build/compact_abort/ports --jobs 2
	rm -rf build/compact_abort/bad_netlist
	mkdir -p build/compact_abort/bad_netlist
	sed -E "/g_sample_bank\[0\]\.u_bank\.u_macro /,/\);/ s/\.ce_in\([^)]*\)/.ce_in(1'b0)/" \
	  build/compact/build/flow/6_final.v > build/compact_abort/bad_netlist/6_final.v
	grep -q "ce_in(1'b0)" build/compact_abort/bad_netlist/6_final.v
	if python3 tests/w256_abort/run.py --lp build/lp/rtl --netlist build/compact_abort/bad_netlist/6_final.v \
	  --out build/compact_abort/bad_run --seeds 1 --only _new_full --jobs 2 > build/compact_abort/bad.log 2>&1; then \
	  echo "compact-abort: the netlist with a bank's ce_in tied low passed"; exit 1; fi
	grep "scenarios match," build/compact_abort/bad.log

# Compare the peak error power revision's routed netlist with its own RTL over the same scenarios, since its
# CAPS reads the PEAK bit that the low-power RTL lacks, then see a copy with a bank's enable tied low fail
peak-abort: build/peak/rtl/applied build/peak/build/flow/6_final.v build/eco1/tb/applied
	python3 tests/w256_abort/run.py --lp build/peak/rtl --netlist build/peak/build/flow/6_final.v \
	  --out build/peak_abort/ports --jobs 4
	rm -rf build/peak_abort/bad_netlist
	mkdir -p build/peak_abort/bad_netlist
	sed -E "/g_sample_bank\[0\]\.u_bank\.u_macro /,/\);/ s/\.ce_in\([^)]*\)/.ce_in(1'b0)/" \
	  build/peak/build/flow/6_final.v > build/peak_abort/bad_netlist/6_final.v
	grep -q "ce_in(1'b0)" build/peak_abort/bad_netlist/6_final.v
	if python3 tests/w256_abort/run.py --lp build/peak/rtl --netlist build/peak_abort/bad_netlist/6_final.v \
	  --out build/peak_abort/bad_run --seeds 1 --only _new_full --jobs 4 > build/peak_abort/bad.log 2>&1; then \
	  echo "peak-abort: the netlist with a bank's ce_in tied low passed"; exit 1; fi
	grep "scenarios match," build/peak_abort/bad.log

# Judge the 256x256 derivative's placed constraints and taps
early-w256: build/w256/build/flow/3_stitch.def
	signoff run $(W256_CONFIG) --early build/w256/build/flow/3_stitch.def --out build/signoff/w256_early

# Hold the derivative's placement to its own floorplan and the scan targets
# The SRAM clock gate item is then seen failing on copies with a macro clock and a test enable moved.
w256-check-floorplan-placed: build/w256/build/flow/3_stitch.def
	python3 flow/check_floorplan.py --def build/w256/build/flow/3_stitch.def --design eco/hessian_tsa_snr_w256.json \
	  --floorplan flow/floorplan_w256.json --chains-stitched --sram-gates ICGx8DC_ASAP7_75t_R
	python3 tests/floorplan_check/break_sram_gate.py build/w256/build/flow/3_stitch.def \
	  --design eco/hessian_tsa_snr_w256.json --floorplan flow/floorplan_w256.json --cell ICGx8DC_ASAP7_75t_R \
	  --bank 'g_label_bank[0].u_bank' --out build/w256/broken_gates
	python3 tests/floorplan_check/run.py build/w256/build/flow/3_stitch.def --design eco/hessian_tsa_snr_w256.json \
	  --floorplan flow/floorplan_w256.json --sram fakeram7_256x256 --out build/w256/floorplan_check

# Judge the compact derivative's placed constraints and taps
early-compact: build/compact/build/flow/3_stitch.def
	signoff run $(COMPACT_CONFIG) --early build/compact/build/flow/3_stitch.def --out build/signoff/compact_early

# Hold the compact derivative's placement to its own floorplan and the scan targets
# The floorplan check and the SRAM clock gate item are then seen failing on broken copies.
compact-check-floorplan-placed: build/compact/build/flow/3_stitch.def
	python3 flow/check_floorplan.py --def build/compact/build/flow/3_stitch.def --design eco/hessian_tsa_snr_w256.json \
	  --floorplan flow/floorplan_compact.json --chains-stitched --sram-gates ICGx8DC_ASAP7_75t_R --utilization 63
	python3 tests/floorplan_check/break_sram_gate.py build/compact/build/flow/3_stitch.def \
	  --design eco/hessian_tsa_snr_w256.json --floorplan flow/floorplan_compact.json --cell ICGx8DC_ASAP7_75t_R \
	  --bank 'g_label_bank[0].u_bank' --out build/compact/broken_gates
	python3 tests/floorplan_check/run.py build/compact/build/flow/3_stitch.def --design eco/hessian_tsa_snr_w256.json \
	  --floorplan flow/floorplan_compact.json --sram fakeram7_256x256 --out build/compact/floorplan_check

# Break the drop's power down by group, unit and SRAM pin, with the workload's bank accesses, from sign-off's
# power check on the drop's routed layout
lp-drop-power: build/snr/build/flow/6_final.def build/snr/build/flow/6_final.gds
	signoff run $(SNR_CONFIG) --only power --out build/signoff/snr_power
	python3 flow/power_breakdown.py build/signoff/snr_power | tee build/signoff/snr_power/breakdown.txt

# Hold the grade's placement to the floorplan and scan targets
g150-check-floorplan-placed: build/g150/build/flow/3_stitch.def
	python3 flow/check_floorplan.py --def build/g150/build/flow/3_stitch.def --design eco/hessian_tsa_snr_150.json \
	  --chains-stitched

# Lay out through placement and scan stitching, with both modes' constraints read strictly
flow-ci: constraints place-report stitch

# Judge the placed design's constraints and taps
early: build/flow/3_stitch.def
	signoff run $(CONFIG) --early build/flow/3_stitch.def --out build/signoff/early

# Draw the placed layout
picture: build/flow/3_place.png

build/flow/3_place.png: build/flow/3_place.def flow/picture.py
	python3 flow/picture.py --def build/flow/3_place.def --output build/flow/3_place.png

build/flow/3_place.def: build/flow/3_place.odb ;

# Hold the placed design to the floorplan and scan targets, and show the check failing on broken copies
check-floorplan: build/flow/3_stitch.def
	python3 flow/check_floorplan.py --def build/flow/3_stitch.def --chains-stitched
	python3 tests/floorplan_check/run.py build/flow/3_stitch.def

# Run each revision's bench with the intent checks, then each surviving mutant, which its check must catch
# The 150 GBd grade has the fix's RTL and bench and differs only in its core clock period, so the fix's run
# covers it. The low-power revision's and the derivative's runs also bind the SRAM clock gate checks, run the gate
# survivors, and run a capture and an analysis of their own in test mode. The compact derivative has the 256x256
# derivative's RTL and bench, so that run covers it. The peak revision runs its own RTL and bench.
intent: build/snr/rtl/applied build/snr/tb/applied build/eco1/rtl/applied build/eco1/tb/applied build/lp/rtl/applied \
	build/w256/rtl/applied build/peak/rtl/applied build/peak/tb/applied
	python3 tests/intent/run.py --survivors --jobs 4 --out build/intent/base
	python3 tests/intent/run.py --survivors --jobs 4 --design eco/hessian_tsa_snr.json --out build/intent/snr
	python3 tests/intent/run.py --survivors --jobs 4 --design eco/hessian_tsa_snr_eco1.json --out build/intent/eco1
	python3 tests/intent/run.py --survivors --gates --test-mode --jobs 4 --design eco/hessian_tsa_snr_lp.json \
	  --out build/intent/lp
	python3 tests/intent/run.py --survivors --gates --test-mode --jobs 4 --design eco/hessian_tsa_snr_w256.json \
	  --out build/intent/w256
	python3 tests/intent/run.py --survivors --gates --test-mode --jobs 4 \
	  --design eco/hessian_tsa_snr_compact_peak.json --out build/intent/peak

# Show the spare map and finder working on the stitched layout, and failing on bad inputs
spare-check: build/flow/3_stitch.def
	python3 tests/spares/run.py build/flow/3_stitch.def --bare build/flow/3_place.def --out build/spares_test

# Map each revision's spares on its routed layout, for the hand-off views
spare-maps: build/views/hessian_tsa/hessian_tsa_spares.csv build/views/hessian_tsa_snr/hessian_tsa_snr_spares.csv \
	build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_spares.csv \
	build/views/hessian_tsa_snr_150/hessian_tsa_snr_150_spares.csv \
	build/views/hessian_tsa_snr_lp/hessian_tsa_snr_lp_spares.csv \
	build/views/hessian_tsa_snr_w256/hessian_tsa_snr_w256_spares.csv \
	build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_spares.csv

views-base: build/views/hessian_tsa/hessian_tsa_spares.csv

views-snr: build/views/hessian_tsa_snr/hessian_tsa_snr_spares.csv

views-eco1: build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_spares.csv

views-g150: build/views/hessian_tsa_snr_150/hessian_tsa_snr_150_spares.csv

views-lp: build/views/hessian_tsa_snr_lp/hessian_tsa_snr_lp_spares.csv

views-w256: build/views/hessian_tsa_snr_w256/hessian_tsa_snr_w256_spares.csv

views-compact: build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_spares.csv

views-peak: build/views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_spares.csv

build/views/hessian_tsa/hessian_tsa_spares.csv: build/flow/6_final.def build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa
	python3 flow/spare_map.py --def build/flow/6_final.def --revision hessian_tsa --output $@

build/views/hessian_tsa_snr/hessian_tsa_snr_spares.csv: build/snr/build/flow/6_final.def build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr
	python3 flow/spare_map.py --def build/snr/build/flow/6_final.def --revision hessian_tsa_snr --output $@

build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_spares.csv: build/eco1/build/flow/6_final.def \
	build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr_eco1
	python3 flow/spare_map.py --def build/eco1/build/flow/6_final.def --revision hessian_tsa_snr_eco1 --output $@

build/views/hessian_tsa_snr_150/hessian_tsa_snr_150_spares.csv: build/g150/build/flow/6_final.def \
	build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr_150
	python3 flow/spare_map.py --def build/g150/build/flow/6_final.def --revision hessian_tsa_snr_150 --output $@

build/views/hessian_tsa_snr_lp/hessian_tsa_snr_lp_spares.csv: build/lp/build/flow/6_final.def \
	build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr_lp
	python3 flow/spare_map.py --def build/lp/build/flow/6_final.def --revision hessian_tsa_snr_lp --output $@

build/views/hessian_tsa_snr_w256/hessian_tsa_snr_w256_spares.csv: build/w256/build/flow/6_final.def \
	build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr_w256
	python3 flow/spare_map.py --def build/w256/build/flow/6_final.def --revision hessian_tsa_snr_w256 --output $@

build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_spares.csv: build/compact/build/flow/6_final.def \
	build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr_compact
	python3 flow/spare_map.py --def build/compact/build/flow/6_final.def --revision hessian_tsa_snr_compact --output $@

build/views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_spares.csv: build/peak/build/flow/6_final.def \
	build/stamps/spare_map.sum
	mkdir -p build/views/hessian_tsa_snr_compact_peak
	python3 flow/spare_map.py --def build/peak/build/flow/6_final.def --revision hessian_tsa_snr_compact_peak \
	  --output $@

# Draw the low-power revision's routed layout with the SRAM clock gates ringed, for its run record
lp-picture: build/lp/build/flow/6_final.def flow/picture.py
	python3 flow/picture.py --def build/lp/build/flow/6_final.def --output build/lp/route-lp.png \
	  --mark 'u_bank\.u_gate\.u_icg$$'

# Stream the low-power revision's layout to GDS
lp-gds: build/lp/build/flow/6_final.gds

build/lp/build/flow/6_final.gds: build/lp/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/lp/build/flow/6_final.def --output build/lp/build/flow/6_final.gds

# Hold the low-power revision's routed layout to the floorplan and scan targets
lp-check-floorplan: build/lp/build/flow/6_final.def
	python3 flow/check_floorplan.py --def build/lp/build/flow/6_final.def --design eco/hessian_tsa_snr_lp.json \
	  --chains-stitched --sram-gates ICGx8DC_ASAP7_75t_R

# Draw the derivative's routed layout with the SRAM clock gates ringed, for its run record
w256-picture: build/w256/build/flow/6_final.def flow/picture.py
	python3 flow/picture.py --def build/w256/build/flow/6_final.def --output build/w256/route-w256.png \
	  --sram fakeram7_256x256 --mark 'u_bank\.u_gate\.u_icg$$'

# Measure the routing use of the derivative and of the low-power revision by region, for the derivative's record
ROUTING_REGIONS := --region band 0 85.08 210 118.224 --region band_east 160 85.08 210 118.224 \
	--region east_north 246 118.224 323.568 202.23 --region east_south 210 1.08 323.568 85.08 \
	--region ch2 113.46 1.08 127.87 202.23

w256-routing: build/w256/build/flow/6_final.def build/lp/build/flow/6_final.def flow/routing_map.py
	python3 flow/routing_map.py --def build/w256/build/flow/6_final.def $(ROUTING_REGIONS) \
	  --output build/w256/routing-w256.png --table build/w256/routing-w256.csv
	python3 flow/routing_map.py --def build/lp/build/flow/6_final.def $(ROUTING_REGIONS) \
	  --output build/w256/routing-lp.png --table build/w256/routing-lp.csv

# Draw the compact derivative's routed layout with the SRAM clock gates ringed, and measure its routing use by
# region against the 256x256 derivative's
compact-picture: build/compact/build/flow/6_final.def flow/picture.py
	python3 flow/picture.py --def build/compact/build/flow/6_final.def --output build/compact/route-compact.png \
	  --sram fakeram7_256x256 --mark 'u_bank\.u_gate\.u_icg$$'

COMPACT_REGIONS := --region band 0 85.08 192.5 102.288 --region band_east 144 85.08 192.5 102.288 \
	--region east_north 229.96 102.288 298.08 186.3 --region east_south 194.5 1.08 298.08 85.08 \
	--region ch2 97.19 1.08 111.6 186.3 --region ch3 144.85 1.08 159.26 186.3 \
	--region over_banks_north 16.27 102.288 192.52 186.288 --region over_banks_south 16.27 1.08 192.52 85.08
W256_REGIONS := --region band 0 85.08 210 118.224 --region band_east 160 85.08 210 118.224 \
	--region east_north 246 118.224 323.568 202.23 --region east_south 210 1.08 323.568 85.08 \
	--region ch2 113.46 1.08 127.87 202.23 --region ch3 161.12 1.08 175.54 202.23 \
	--region over_banks_north 32.54 118.224 208.79 202.224 --region over_banks_south 32.54 1.08 208.79 85.08

compact-routing: build/compact/build/flow/6_final.def build/w256/build/flow/6_final.def flow/routing_map.py
	python3 flow/routing_map.py --def build/compact/build/flow/6_final.def $(COMPACT_REGIONS) \
	  --output build/compact/routing-compact.png --table build/compact/routing-compact.csv
	python3 flow/routing_map.py --def build/w256/build/flow/6_final.def $(W256_REGIONS) \
	  --output build/compact/routing-w256.png --table build/compact/routing-w256.csv

# Split the routed wire of the low-power revision, the 256x256 derivative and the compact derivative by net class
# and region, then see the split fail on broken inputs
WIRE_LAYOUTS := lp:build/lp/build/flow/6_final.def:flow/floorplan.json \
	w256:build/w256/build/flow/6_final.def:flow/floorplan_w256.json \
	compact:build/compact/build/flow/6_final.def:flow/floorplan_compact.json

wire-classes: build/lp/build/flow/6_final.def build/w256/build/flow/6_final.def build/compact/build/flow/6_final.def \
	flow/wire_classes.py flow/routing_map.py
	mkdir -p build/wire_classes
	for layout in $(WIRE_LAYOUTS); do \
	  IFS=: read label def floorplan <<< "$$layout"; \
	  python3 flow/routing_map.py --def $$def --output build/wire_classes/routing_map_$$label.png \
	    --table build/wire_classes/routing_map_$$label.csv || exit 1; \
	  python3 flow/wire_classes.py measure --def $$def --floorplan $$floorplan \
	    --routing-map build/wire_classes/routing_map_$$label.csv --label $$label --csv build/wire_classes/$$label.csv \
	    --text build/wire_classes/$$label.txt || exit 1; \
	done
	python3 flow/wire_classes.py compare --base build/wire_classes/lp.csv --other build/wire_classes/w256.csv \
	  --text build/wire_classes/lp_w256.txt
	python3 flow/wire_classes.py compare --base build/wire_classes/w256.csv --other build/wire_classes/compact.csv \
	  --text build/wire_classes/w256_compact.txt
	python3 tests/wire_classes/run.py --scratch build/wire_classes/test --routing-map build/wire_classes/routing_map_lp.csv

# Sum the cell area of the 256x256 and compact derivatives' routed layouts by floorplan region, with fill, decap,
# taps and macros apart, then see the sum fail on broken inputs
.PHONY: region-area region-area-test compact-ir-spot

REGION_LAYOUTS := w256:build/w256/build/flow/6_final.def:flow/floorplan_w256.json \
	compact:build/compact/build/flow/6_final.def:flow/floorplan_compact.json

region-area: build/w256/build/flow/6_final.def build/compact/build/flow/6_final.def flow/region_area.py \
	flow/wire_classes.py
	mkdir -p build/region_area
	for layout in $(REGION_LAYOUTS); do \
	  IFS=: read label def floorplan <<< "$$layout"; \
	  PYTHONPATH=flow python3 flow/region_area.py --def $$def --floorplan $$floorplan --label $$label \
	    --csv build/region_area/$$label.csv --text build/region_area/$$label.txt || exit 1; \
	done
	$(MAKE) --no-print-directory region-area-test

region-area-test:
	python3 tests/region_area/run.py --scratch build/region_area/test

# Place the worst static IR spot of both derivatives' record runs against their straps and rails, then see the
# trace fail on a copy of the compact derivative's VDD map with one broken line
compact-ir-spot: build/w256/build/flow/6_final.def build/compact/build/flow/6_final.def flow/ir_spot.py
	mkdir -p build/ir_spot
	for layout in w256 compact; do for net in VDD VSS; do \
	  python3 flow/ir_spot.py --signoff build/signoff/$$layout --def build/$$layout/build/flow/6_final.def \
	    --net $$net --label $$layout --text build/ir_spot/$${layout}_$$net.txt || exit 1; \
	done; done
	rm -rf build/ir_spot/broken
	mkdir -p build/ir_spot/broken/ir build/ir_spot/broken/power
	cp build/signoff/compact/ir/VDD.log build/ir_spot/broken/ir/
	cp build/signoff/compact/power/instances.tsv build/ir_spot/broken/power/
	sed '1000s/,VDD,M1,/,VDD,M1,x/' build/signoff/compact/ir/VDD.voltage.csv > build/ir_spot/broken/ir/VDD.voltage.csv
	grep -q ',VDD,M1,x' build/ir_spot/broken/ir/VDD.voltage.csv
	if python3 flow/ir_spot.py --signoff build/ir_spot/broken --def build/compact/build/flow/6_final.def \
	  > build/ir_spot/broken.log 2>&1; then echo "compact-ir-spot: the broken map passed"; exit 1; fi
	grep "FAIL" build/ir_spot/broken.log

# Stream the compact derivative's layout to GDS
compact-gds: build/compact/build/flow/6_final.gds

build/compact/build/flow/6_final.gds: build/compact/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/compact/build/flow/6_final.def --sram fakeram7_256x256 \
	  --output build/compact/build/flow/6_final.gds

# Hold the compact derivative's routed layout to its floorplan and the scan targets, shift through every chain of
# its routed netlist, and check it for unknowns after reset
compact-check-floorplan: build/compact/build/flow/6_final.def
	python3 flow/check_floorplan.py --def build/compact/build/flow/6_final.def --design eco/hessian_tsa_snr_w256.json \
	  --floorplan flow/floorplan_compact.json --chains-stitched --sram-gates ICGx8DC_ASAP7_75t_R --utilization 63

compact-scan-shift: build/compact/build/flow/6_final.odb
	tools/scan_shift.sh build/compact/build/flow/6_final.v build/compact/build/flow/scan_chains.txt \
	  build/compact/scan_shift

compact-xcheck: build/compact/build/flow/6_final.odb
	tools/xcheck.sh build/compact/build/flow/6_final.v build/compact/xcheck

# Stream the peak error power revision's layout to GDS
peak-gds: build/peak/build/flow/6_final.gds

build/peak/build/flow/6_final.gds: build/peak/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/peak/build/flow/6_final.def --sram fakeram7_256x256 \
	  --output build/peak/build/flow/6_final.gds

# Hold the peak error power revision's routed layout to the compact floorplan and the scan targets, shift through
# every chain of its routed netlist with the new registers on them, and check it for unknowns after reset
peak-check-floorplan: build/peak/build/flow/6_final.def
	python3 flow/check_floorplan.py --def build/peak/build/flow/6_final.def \
	  --design eco/hessian_tsa_snr_compact_peak.json --floorplan flow/floorplan_compact.json --chains-stitched \
	  --sram-gates ICGx8DC_ASAP7_75t_R --utilization 63

peak-scan-shift: build/peak/build/flow/6_final.odb
	tools/scan_shift.sh build/peak/build/flow/6_final.v build/peak/build/flow/scan_chains.txt build/peak/scan_shift

peak-xcheck: build/peak/build/flow/6_final.odb
	tools/xcheck.sh build/peak/build/flow/6_final.v build/peak/xcheck

# Hold the revision's abstract and timing models to the compact derivative's committed ones, then see the
# comparison pass on a renamed copy of those and fail on broken copies
.PHONY: bench-peak bench-snr-ci bench-eco1-ci bench-lp-ci released-checks peak-views-compare peak-record peak-gds peak-check-floorplan peak-scan-shift peak-xcheck peak-abort

peak-views-compare: $(call view_files,hessian_tsa_snr_compact_peak)
	python3 flow/compare_views.py --base views/hessian_tsa_snr_compact \
	  --revision build/views/hessian_tsa_snr_compact_peak --output build/views_compare/peak.txt
	python3 tests/compare_views/run.py --views views/hessian_tsa_snr_compact --scratch build/views_compare/test --jobs 2

# Draw the peak revision's new cells and nets over the placement, and compare its wiring with the compact
# derivative's by layer
peak-record: build/peak/build/flow/6_final.def build/compact/build/flow/6_final.def eco/peak_picture.py
	mkdir -p build/peak/record
	python3 eco/peak_picture.py --start build/compact/build/flow/6_final.def --def build/peak/build/flow/6_final.def \
	  --window 200 0 300 60 --output build/peak/record/peak-nets.png
	python3 eco/wiring_table.py build/compact/build/flow/6_final.def build/peak/build/flow/6_final.def \
	  > build/peak/record/wiring_table.csv
	head -14 build/peak/record/wiring_table.csv

# Show the routing use measure right on a small layout and failing on bad inputs
routing-map-test:
	python3 tests/routing_map/run.py --scratch build/routing_map_test

# Stream the derivative's layout to GDS
w256-gds: build/w256/build/flow/6_final.gds

build/w256/build/flow/6_final.gds: build/w256/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/w256/build/flow/6_final.def --sram fakeram7_256x256 \
	  --output build/w256/build/flow/6_final.gds

# Hold the derivative's routed layout to its floorplan and the scan targets
w256-check-floorplan: build/w256/build/flow/6_final.def
	python3 flow/check_floorplan.py --def build/w256/build/flow/6_final.def --design eco/hessian_tsa_snr_w256.json \
	  --floorplan flow/floorplan_w256.json --chains-stitched --sram-gates ICGx8DC_ASAP7_75t_R

# Shift through every chain of the derivative's routed netlist, and check it for unknowns after reset
w256-scan-shift: build/w256/build/flow/6_final.odb
	tools/scan_shift.sh build/w256/build/flow/6_final.v build/w256/build/flow/scan_chains.txt build/w256/scan_shift

w256-xcheck: build/w256/build/flow/6_final.odb
	tools/xcheck.sh build/w256/build/flow/6_final.v build/w256/xcheck

# Shift through every chain of the low-power revision's routed netlist, and check it for unknowns after reset
lp-scan-shift: build/lp/build/flow/6_final.odb
	tools/scan_shift.sh build/lp/build/flow/6_final.v build/lp/build/flow/scan_chains.txt build/lp/scan_shift

lp-xcheck: build/lp/build/flow/6_final.odb
	tools/xcheck.sh build/lp/build/flow/6_final.v build/lp/xcheck

# Stream the 150 GBd grade's layout to GDS, for its views
.PHONY: g150-gds

g150-gds: build/g150/build/flow/6_final.gds

build/g150/build/flow/6_final.gds: build/g150/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/g150/build/flow/6_final.def --output build/g150/build/flow/6_final.gds

# Stream the final layout to GDS with the cells' own layouts
gds: build/flow/6_final.gds

build/flow/6_final.gds: build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/flow/6_final.def --output build/flow/6_final.gds

# Stream the final drop's layout to GDS
snr-gds: build/snr/build/flow/6_final.gds

build/snr/build/flow/6_final.gds: build/snr/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/snr/build/flow/6_final.def --output build/snr/build/flow/6_final.gds

# Hold the final drop's placement to the same floorplan and scan targets
snr-check-floorplan: build/snr/build/flow/3_stitch.def
	python3 flow/check_floorplan.py --def build/snr/build/flow/3_stitch.def --design eco/hessian_tsa_snr.json \
	  --chains-stitched

# Stream the fix's layout to GDS
eco1-gds: build/eco1/build/flow/6_final.gds

build/eco1/build/flow/6_final.gds: build/eco1/build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/eco1/build/flow/6_final.def --output build/eco1/build/flow/6_final.gds

# Hold the fix's routed layout to the floorplan and scan targets
eco1-check-floorplan: build/eco1/build/flow/6_final.def
	python3 flow/check_floorplan.py --def build/eco1/build/flow/6_final.def --design eco/hessian_tsa_snr_eco1.json \
	  --chains-stitched

# Shift through every chain of the fix's routed netlist, and check it for unknowns after reset
eco1-scan-shift: build/eco1/build/flow/6_final.odb build/eco1/build/flow/scan_chains.txt
	tools/scan_shift.sh build/eco1/build/flow/6_final.v build/eco1/build/flow/scan_chains.txt build/eco1/scan_shift

eco1-xcheck: build/eco1/build/flow/6_final.odb
	tools/xcheck.sh build/eco1/build/flow/6_final.v build/eco1/xcheck

# Hold the grade's routed layout to the floorplan and scan targets
g150-check-floorplan: build/g150/build/flow/6_final.def
	python3 flow/check_floorplan.py --def build/g150/build/flow/6_final.def --design eco/hessian_tsa_snr_150.json \
	  --chains-stitched

# Shift through every chain of the grade's routed netlist, and check it for unknowns after reset
g150-scan-shift: build/g150/build/flow/6_final.odb
	tools/scan_shift.sh build/g150/build/flow/6_final.v build/g150/build/flow/scan_chains.txt build/g150/scan_shift

g150-xcheck: build/g150/build/flow/6_final.odb
	tools/xcheck.sh build/g150/build/flow/6_final.v build/g150/xcheck

# Run the fix's bench on its patched RTL, with mutants and coverage
bench-eco1: build/eco1/rtl/applied build/eco1/tb/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco1_bench

# Compare the final drop's pins and SRAMs with the base's, then see broken copies fail
compare-layouts: build/flow/6_final.def build/snr/build/flow/6_final.def build/eco1/build/flow/6_final.def \
	build/g150/build/flow/6_final.def build/lp/build/flow/6_final.def build/w256/build/flow/6_final.def \
	build/compact/build/flow/6_final.def build/peak/build/flow/6_final.def
	python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/snr/build/flow/6_final.def
	python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/eco1/build/flow/6_final.def
	python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/g150/build/flow/6_final.def
	python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/lp/build/flow/6_final.def
	python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/w256/build/flow/6_final.def \
	  --macros flow/floorplan_w256.json
	if python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/w256/build/flow/6_final.def \
	  > build/compare_layouts_w256_base_macros.log; then \
	  echo "compare-layouts: the derivative's macros matched the base's"; exit 1; fi
	grep "master fakeram_256x128 in the base, fakeram7_256x256 in the revision" build/compare_layouts_w256_base_macros.log \
	  | head -1
	python3 tests/compare_layouts/run.py build/flow/6_final.def --scratch build/compare_layouts
	python3 flow/compare_layouts.py --base build/flow/6_final.def --revision build/compact/build/flow/6_final.def \
	  --macros flow/floorplan_compact.json --plan flow/floorplan_compact.json --aspect 1.6
	python3 tests/compare_layouts/run.py build/compact/build/flow/6_final.def --base build/flow/6_final.def \
	  --plan flow/floorplan_compact.json --aspect 1.6 --scratch build/compare_layouts_compact
	python3 flow/compare_layouts.py --base build/compact/build/flow/6_final.def \
	  --revision build/peak/build/flow/6_final.def --macros flow/floorplan_compact.json \
	  --plan flow/floorplan_compact.json --aspect 1.6

# Rebuild every revision through GDS, run the project's own checks, then the whole sign-off of each
# SIGNOFF_FLAGS passes --record or --release to every sign-off run.
signoff: handshake bus-reset gds clock-report check-floorplan scan-shift xcheck scan-shift-final xcheck-final \
	build/snr/tb/applied snr-gds snr-clock-report snr-check-floorplan snr-scan-shift snr-xcheck compare-layouts views \
	integration-trial model-check build/eco1/tb/applied eco1-gds eco1-clock-report eco1-check-floorplan \
	eco1-scan-shift eco1-xcheck g150-gds g150-clock-report g150-check-floorplan g150-scan-shift g150-xcheck \
	lp-gds lp-clock-report lp-paths lp-check-floorplan lp-scan-shift lp-xcheck w256-gds w256-clock-report w256-paths \
	w256-check-floorplan w256-scan-shift w256-xcheck compact-gds compact-clock-report compact-paths \
	compact-check-floorplan compact-scan-shift compact-xcheck build/peak/tb/applied peak-gds peak-clock-report \
	peak-clock-compare peak-check-floorplan peak-scan-shift peak-xcheck peak-views-compare peak-abort peak-record
	signoff run $(CONFIG) --out build/signoff/full $(SIGNOFF_FLAGS)
	signoff run $(SNR_CONFIG) --out build/signoff/snr $(SIGNOFF_FLAGS)
	signoff run $(ECO1_CONFIG) --out build/signoff/eco1 $(SIGNOFF_FLAGS)
	signoff run $(G150_CONFIG) --out build/signoff/g150 $(SIGNOFF_FLAGS)
	signoff run $(LP_CONFIG) --out build/signoff/lp $(SIGNOFF_FLAGS)
	signoff run $(W256_CONFIG) --out build/signoff/w256 $(SIGNOFF_FLAGS)
	signoff run $(COMPACT_CONFIG) --out build/signoff/compact $(SIGNOFF_FLAGS)
	signoff run $(PEAK_CONFIG) --out build/signoff/peak $(SIGNOFF_FLAGS)
