# Synthesis and layout tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -threads 8
STRICT_LAYOUT := laypnr --no-guess -exit -threads 8

.PHONY: synth constraints floorplan pdn scan place place-report eqcheck lanes

# Synthesize at the slow corner
synth: build/synth/hessian_tsa.v

build/synth/hessian_tsa.v: build/stamps/synth.sum
	$(SYNTHESIS) tools/synth.tcl design.json build/synth

# Read the constraints of both modes, failing on any name that matches nothing
constraints: build/synth/hessian_tsa.v
	MODE=func $(STRICT_LAYOUT) -log build/synth/constraints_func.log flow/constraints.tcl
	MODE=shift $(STRICT_LAYOUT) -log build/synth/constraints_shift.log flow/constraints.tcl

# Lay out through placement, each stage from the database of the one before
floorplan: build/flow/2_floorplan.odb
pdn: build/flow/2_pdn.odb
scan: build/flow/2_scan.odb
place: build/flow/3_place.odb

build/flow/2_floorplan.odb: build/synth/hessian_tsa.v build/stamps/floorplan.sum
	mkdir -p build/flow
	$(LAYOUT) -log build/flow/2_floorplan.log flow/floorplan.tcl

build/flow/2_pdn.odb: build/flow/2_floorplan.odb build/stamps/pdn.sum
	$(LAYOUT) -log build/flow/2_pdn.log flow/pdn.tcl

build/flow/2_scan.odb: build/flow/2_pdn.odb build/stamps/scan.sum
	$(LAYOUT) -log build/flow/2_scan.log flow/scan_swap.tcl

build/flow/3_place.odb: build/flow/2_scan.odb build/stamps/place.sum
	$(LAYOUT) -log build/flow/3_place.log flow/place.tcl

# Report timing and utilization of the placement
place-report: build/flow/3_place.odb build/stamps/report.sum
	$(LAYOUT) -log build/flow/3_report.log flow/report.tcl

# Prove the placed netlist equal to the RTL
eqcheck: build/flow/3_place.odb
	tools/eqcheck.sh build/flow/3_place.v build/synth build/eqcheck

# Count cells at three to six lanes, apart from the main synthesis
lanes:
	tools/count_lanes.sh build/lanes_synth
