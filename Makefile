# Hessian-TSA build

SHELL := /bin/bash
CONFIG := signoff/hessian_tsa.toml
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
$(eval $(call stamp,place,flow/place.tcl constraints/hessian_tsa.sdc))
$(eval $(call stamp,stitch,flow/scan_stitch.tcl))
$(eval $(call stamp,report,flow/report.tcl))
$(eval $(call stamp,cts,flow/cts.tcl flow/scenes.tcl constraints/hessian_tsa.sdc))
$(eval $(call stamp,route,flow/route.tcl flow/scenes.tcl))
$(eval $(call stamp,finish,flow/finish.tcl flow/scenes.tcl))
$(eval $(call stamp,gds,flow/merge_gds.py))
$(eval $(call stamp,clock_report,flow/clock_report.tcl flow/libraries.tcl))

include tools/tools.mk

.PHONY: test model-test bench flow-ci early check-floorplan picture gds signoff scan-shift-final xcheck-final

# Run what CI runs
test: model-test bench flow-ci equivalence early check-floorplan scan-shift xcheck
	@echo "test: every step passed"

# Check the reference model
model-test:
	python3 -m pytest -q model

# Run the bench on the RTL through sign-off, with mutants and coverage
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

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

# Stream the final layout to GDS with the cells' own layouts
gds: build/flow/6_final.gds

build/flow/6_final.gds: build/flow/6_final.def build/stamps/gds.sum
	python3 flow/merge_gds.py --def build/flow/6_final.def --output build/flow/6_final.gds

# Rebuild through GDS, run the project's own checks, then the whole sign-off
signoff: gds clock-report check-floorplan scan-shift xcheck scan-shift-final xcheck-final
	signoff run $(CONFIG) --out build/signoff/full
