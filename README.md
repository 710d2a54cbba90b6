# Hessian-TSA

Hessian-TSA is the transmitter SNR compliance analyzer of a coherent DSP for DP-16QAM at 140 GBd. It captures
a repeating transmitter test pattern and its symbol labels into 18 SRAM banks, runs up to 16 passes of a
15-tap, T/2-spaced, 2x2 complex LMS equalizer with pilot-aided phase recovery over it, and reports signal and
error power per polarization less a calibrated noise power. The block is one flat level in ASAP7 with a core
clock of 1.09375 GHz, an AHB-Lite register interface on a 400 MHz fabric clock, six MAC lanes, about 46,400
cells at synthesis and 18 `fakeram_256x128` macros.

It comes in two revisions with the same outline, pins, SRAM placement and power grid. The base revision
`hessian_tsa` is built from rtl/, frozen at commit 11ae5bc. The final RTL drop `hessian_tsa_snr` adds signal
and error power per tributary (XI, XQ, YI, YQ); it is the patch eco/snr_rtl.patch on a copy of the frozen RTL,
laid out on the base's floorplan database.

![Routed base layout, coloured by unit](runs/route-base.png)

Both revisions are **signed off**, with spare cells for a later metal-only fix, an abstract that a chip's
router reaches and timing models of both modes. **Release 1.1 is commit ad46efe**, on which
`signoff run --release` passed for both revisions from a clean checkout (runs/release-1.1.rst). It supersedes release 1.0
(commit f2481f7, runs/release-1.0.rst), which stays buildable from its commit.

## Targets and results

The figures come from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
ad46efe, which ended SIGNOFF PASS for both revisions (runs/release-1.1.txt). The recorded figures of
runs/signoff.csv come from the record run on commit 4c614cc (runs/signoff-record.txt), which built the same
layouts byte for byte, and the release run matched them.

| Target | Specification | Base | Drop | Run |
|---|---|---|---|---|
| Power figures against the reference model | bit-exact, per polarization (and per tributary in the drop) | bit-exact in all 12 bench runs | bit-exact in all 12 bench runs, per tributary too | sign-off `bench` |
| `bench_cycles_per_symbol * bench_lanes` | at most 121 | 20.011 * 6 = 120.07 | 20.011 * 6 = 120.07 | sign-off `goals` |
| Lanes | 3 to 6, nearest 50,000 cells | 6 (45,529 cells in the count) | 6 | runs/lanes.rst |
| Cells at synthesis | about 50,000; drop about 8% more | 46,404 | 49,286 (+6.2%) | sign-off `size` |
| Spare cells | about 1 to 2% of the placed cells, spread by unit | 640 spares and 128 ties in 32 clusters, 1.52% of the cells, 1.04% of their area | the same cells, 1.44%, 0.97% | `make check-floorplan`, views/*/\*_spares.csv |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | sign-off `mutants` |
| Surviving mutants of three draws | a test for each | 9, each caught by an intent check outside sign-off | the same 9, each caught | `make intent` |
| Line and branch coverage | 90% | 99.8%, 98.3% | 99.8%, 98.3% | sign-off `coverage` |
| Setup slack, func and shift, SS | not negative | +36.7 ps, +436.6 ps | +21.7 ps, +380.2 ps | sign-off `slack` |
| Hold slack, func and shift, FF | not negative | +5.9 ps, +5.9 ps | +8.5 ps, +8.5 ps | sign-off `slack` |
| Core insertion delay and skew at SS | at most 350 ps, within 80 ps | 280.3 ps, 38.6 ps | 290.4 ps, 39.6 ps | `make clock-report`, `make snr-clock-report` |
| SLVT share | at most 35% of cells | 13.0% | 5.9% | the same |
| Utilization, cells and SRAMs over the core, placed and routed | 51% for the base, the drop near 55% (52 to 54% by DR-8) | 52.03%, 52.56% (51.90%, 52.43% without spares) | 52.89%, 53.40% (52.76%, 53.27% without spares) | `make check-floorplan`, sign-off `placement` |
| Outline | 1.6:1, frozen at RTL freeze | 325.30 x 203.31 um | the same | sign-off `goals` |
| Pin edges, macro rows and orientations, layers | as planned | all pass | all pass | `make check-floorplan`, `make snr-check-floorplan` |
| Drop's pins and macros against the base's | equal | | 259 pins and 18 SRAMs equal | `make compare-layouts`, sign-off `frozen` |
| Scan | 8 chains, no clock mixed | 7 core chains of 1,417 to 1,418 flops, fabric chain of 372 | 7 core chains of 1,485 to 1,486 flops, fabric chain of 756 | `make scan-shift-final`, `make snr-scan-shift` |
| Abstract in a chip | every edge's pins reached, supplies joined | 257 nets routed, 0 violations, 0 unrouted, 30 of 30 straps joined | the same | `make integration-trial` |
| Timing models | func and shift at SS, TT and FF | 6 models, every port group within 1.6 ps of flat timing | 6 models, within 2.7 ps | `make model-check` |
| Static IR drop | 3% per rail | 1.17% (SRAM power is an estimate) | 1.29% | sign-off `ir` |
| DRC, LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | sign-off `drc`, `lvs` |
| Equivalence with the RTL | proved | proved | proved | sign-off `equiv`, `make equivalence` |

## Changes since release 1.0

- Spare cells in both revisions (doc/plan.rst, section Spare cells): 32 clusters of 20 spares and 4 tie cells,
  placed by unit after global placement, gates kept through every repair and flops on the clock trees. The
  spare map of each revision is in views/, and flow/find_spares.py lists the nearest free spares of each kind.
  runs/spares.rst compares both revisions with release 1.0.
- The abstract opens its obstruction at the signal pins and along the M9 supply straps. The release 1.0
  abstract shorted a chip's M9 grid to the block (runs/integration-trial.rst). doc/integration.rst says what
  the chip may route over the block and how its grid meets the straps.
- Timing models of both modes at SS, TT and FF, with the reset pins free of clock arcs. doc/integration.rst
  says how to bound the resets (811 ps to the pin) and how to time the scan ports, and `make model-check`
  compares each model with the block timed flat.
- Intent checks for the nine surviving mutants (tb/tsa_intent_checks.sv, `make intent`), and the evidence of
  the mutant flow's reading of a variable-offset slice write (`make label-packer`, runs/mutants.rst).

## What is closed and what is open

Closed: the specification with the drop's section, the reference model and its cases, the RTL of both
revisions at full size, the bench of each with mutants and coverage, the constraints of both modes, the layout
of both revisions through GDS with their spare cells, the comparison of the drop's pins and SRAMs with the
base's, the hand-off views of both (`make views`) with the integration trial and the model check, and every
sign-off check of both.

Open, and written down where it applies:

- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses them. The kit has no
  antenna rules, so antennas are not judged.
- SRAM timing and power rest on the typical-only Liberty view with a 10% derate, so the SRAM paths, the
  power and the IR drop are estimates (doc/integration.rst lists them). The three SPEF files carry the same
  parasitics, since the kit has one set of extraction rules.
- Nine mutants survive across the three draws of sign-off's mutant check on each revision (four in the
  default draw that sign-off judges, five more in two extra draws). Each changes a register that no legal
  stimulus shows at the ports. Intent checks catch all nine in `make intent`, but they cannot count in
  sign-off, because its bench may not reach inside the design and its mutant runs simulate a flattened
  netlist without the internal names, so sign-off still lists them (runs/mutants.rst).
- Sign-off's mutant flow simulates Yosys's Verilog of the RTL in Verilator, which takes a part-select with a
  negative base as base 0, so a variable-offset slice write runs there as a write of slice 0 alone. The label
  packer is therefore written with constant slices (commit 890d152). `make label-packer` shows that the old
  and current codings agree on random inputs and that the misread coding does not (runs/mutants.rst). It
  needs the repository's history.
- The integration trial routes plain nets without timing and writes no GDS of the test die, so DRC, LVS and
  IR drop were not run on it. The abstract keeps M8 and M9 blocked between the supply straps, although no
  signal of the block uses them.
- The drop's bench took 44.9 s of simulation in the release run (the base's 24.2 s), over the 40 s that
  sign-off advises for its gate and mutant runs; those runs finished within their time.

## Using it

You need the installed tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and `signoff`,
the sign-off command that judges every result. Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's self-checks, the bench of each revision with mutants and coverage through `signoff`, the base flow through spare cells and scan stitching, equivalence, `signoff --early` on the stitched DEF of each revision, the floorplan and scan checks, the spare map and finder, the scan shift and the four-state check |
| `make signoff` | Rebuilds both revisions through GDS and their views, runs the clock reports, the project's own checks, the integration trial and the model check, then the whole sign-off of each (`SIGNOFF_FLAGS=--record` or `--release` passes a flag to both) |
| `make views` | The hand-off views of both revisions under build/views/ (views/README.rst) |
| `make compare-layouts` | The drop's pins and SRAMs against the base's, then broken copies that must fail |
| `make integration-trial` | Routes a test die to every pin of each revision's abstract, then broken copies that must fail |
| `make model-check` | Compares each timing model with the routed block timed flat, then broken models that must fail |
| `make intent` | The bench of each revision with the intent checks, then the nine surviving mutants |
| `make spare-maps` | The spare map of each revision; `python3 flow/find_spares.py --def X --instance Y` lists the nearest free spares |
| `make picture` | The layout picture of the placed DEF (`python3 flow/picture.py --def X --output Y` draws any DEF) |
| `make lanes` | Synthesis at 3 to 6 lanes, the counts of runs/lanes.rst |
| `tests/run_lanes.sh` | The RTL at 3 and 5 lanes against the model (DR-1) |
| `python3 model/make_cases.py` | Regenerates tests/cases from the reference model |

Documents: doc/plan.rst (the implementation, floorplan, clocking and spare cells), doc/interface.rst (ports,
registers, arithmetic, resets and the final drop), doc/integration.rst (placement, routing over the block,
power connection, views, timing at the top, IR share and what the drop cost) and doc/design_review.rst. runs/
keeps the run records and their table. Tool commands live in tools/.
