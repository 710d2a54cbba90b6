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

Both revisions are **signed off**: each whole sign-off run ends SIGNOFF PASS. **Release 1.0 is commit
f2481f7**, on which `signoff run --release` passed for both revisions from a clean checkout
(runs/release-1.0.rst).

## Targets and results

The figures come from the release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
f2481f7, which ended SIGNOFF PASS for both revisions (runs/release-1.0.txt). The recorded figures of
runs/signoff.csv come from commit 48bf383 (runs/signoff-record.txt), and the release run matched them.

| Target | Specification | Base | Drop | Run |
|---|---|---|---|---|
| Power figures against the reference model | bit-exact, per polarization (and per tributary in the drop) | bit-exact in all 12 bench runs | bit-exact in all 12 bench runs, per tributary too | sign-off `bench` |
| `bench_cycles_per_symbol * bench_lanes` | at most 121 | 20.011 * 6 = 120.07 | 20.011 * 6 = 120.07 | sign-off `goals` |
| Lanes | 3 to 6, nearest 50,000 cells | 6 (45,529 cells in the count) | 6 | runs/lanes.rst |
| Cells at synthesis | about 50,000; drop about 8% more | 46,404 | 49,286 (+6.2%) | sign-off `size` |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.8%, 98.3% | 99.8%, 98.3% | sign-off `coverage` |
| Setup slack, func and shift, SS | not negative | +21.8 ps, +442.6 ps | +23.4 ps, +380.2 ps | sign-off `slack` |
| Hold slack, func and shift, FF | not negative | +7.5 ps, +1.6 ps | +7.9 ps, +7.9 ps | sign-off `slack` |
| Core insertion delay and skew at SS | at most 350 ps, within 80 ps | 288.0 ps, 37.7 ps | 283.1 ps, 35.2 ps | `make clock-report`, `make snr-clock-report` |
| SLVT share | at most 35% of cells | 6.4% | 8.0% | the same |
| Utilization, cells and SRAMs over the core, placed and routed | 51% for the base, the drop near 55% (52 to 54% by DR-8) | 51.90%, 52.37% | 52.76%, 53.27% | `make check-floorplan`, sign-off `placement` |
| Outline | 1.6:1, frozen at RTL freeze | 325.30 x 203.31 um | the same | sign-off `goals` |
| Pin edges, macro rows and orientations, layers | as planned | all pass | all pass | `make check-floorplan`, `make snr-check-floorplan` |
| Drop's pins and macros against the base's | equal | | 259 pins and 18 SRAMs equal | `make compare-layouts`, sign-off `frozen` |
| Scan | 8 chains, no clock mixed | 7 core chains of 1,417 to 1,418 flops, fabric chain of 372 | 7 core chains of 1,485 to 1,486 flops, fabric chain of 756 | `make scan-shift-final`, `make snr-scan-shift` |
| Static IR drop | 3% per rail | 1.30% (SRAM power is an estimate) | 1.22% | sign-off `ir` |
| DRC, LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | sign-off `drc`, `lvs` |
| Equivalence with the RTL | proved | proved | proved | sign-off `equiv`, `make equivalence` |

## What is closed and what is open

Closed: the specification with the drop's section, the reference model and its cases, the RTL of both
revisions at full size, the bench of each with mutants and coverage, the constraints of both modes, the layout
of both revisions through GDS, the comparison of the drop's pins and SRAMs with the base's, the hand-off views
of both (`make views`), and every sign-off check of both.

Open, and written down where it applies:

- The DRC deck runs on a sample of the die's windows, as the sign-off command chooses them. The kit has no
  antenna rules, so antennas are not judged.
- SRAM timing and power rest on the typical-only Liberty view with a 10% derate, so the SRAM paths, the
  power and the IR drop are estimates (doc/integration.rst lists them).
- The timing models cover the functional mode only, and the three SPEF files carry the same parasitics,
  since the kit has one set of extraction rules.
- Nine mutants survive across three draws (four in the default draw that sign-off judges, five more in two
  extra draws). Each changes a register that no legal stimulus shows at the ports; runs/mutants.rst gives the
  reason for each.
- The worst hold slack of the base is +1.6 ps at FF in shift mode, from `scan_in[7]` through its port buffer
  to the first flop of the fabric chain. It meets the 8 ps uncertainty, with little to spare.
- The drop's bench took up to 59 s of simulation in CI, over the 40 s that sign-off advises for its gate and
  mutant runs; those runs finished within their time.

## Using it

You need the installed tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and `signoff`,
the sign-off command that judges every result. Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's self-checks, the bench of each revision with mutants and coverage through `signoff`, the base flow through scan stitching, equivalence, `signoff --early` on the stitched DEF of each revision, the floorplan and scan checks, the scan shift and the four-state check |
| `make signoff` | Rebuilds both revisions through GDS and their views, runs the clock reports and the project's own checks, then the whole sign-off of each (`SIGNOFF_FLAGS=--record` or `--release` passes a flag to both) |
| `make views` | The hand-off views of both revisions under build/views/ (views/README.rst) |
| `make compare-layouts` | The drop's pins and SRAMs against the base's, then broken copies that must fail |
| `make picture` | The layout picture of the placed DEF (`python3 flow/picture.py --def X --output Y` draws any DEF) |
| `make lanes` | Synthesis at 3 to 6 lanes, the counts of runs/lanes.rst |
| `tests/run_lanes.sh` | The RTL at 3 and 5 lanes against the model (DR-1) |
| `python3 model/make_cases.py` | Regenerates tests/cases from the reference model |

Documents: doc/plan.rst (the implementation, floorplan and clocking), doc/interface.rst (ports, registers,
arithmetic, resets and the final drop), doc/integration.rst (placement, views, IR share and what the drop
cost) and doc/design_review.rst. runs/ keeps the run records and their table. Tool commands live in tools/.
