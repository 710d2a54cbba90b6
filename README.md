# Hessian-TSA

Hessian-TSA is the transmitter SNR compliance analyzer of a coherent DSP for DP-16QAM at 140 GBd. It captures
a repeating transmitter test pattern and its symbol labels into 18 SRAM banks, runs up to 16 passes of a
15-tap, T/2-spaced, 2x2 complex LMS equalizer with pilot-aided phase recovery over it, and reports signal and
error power per polarization less a calibrated noise power. The block is one flat level in ASAP7 with a core
clock of 1.09375 GHz, an AHB-Lite register interface on a 400 MHz fabric clock, six MAC lanes, about 46,400
cells at synthesis and 18 `fakeram_256x128` macros.

![Routed layout, coloured by unit](runs/route-base.png)

The base revision is routed and its RTL is frozen. It is **not signed off**: the whole sign-off run ends
SIGNOFF OPEN, with every check passed but `sdc`, whose open items come from the locked limits (below). The
final RTL drop has not been started.

## Targets and results

The figures come from commit 89a881e, the layout of the whole sign-off run in runs/signoff-base.rst, except
where the run column names another record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power figures against the reference model | bit-exact | bit-exact in all 10 bench runs | runs/signoff-base.txt |
| `bench_cycles_per_symbol * bench_lanes` | at most 121 | 20.011 * 6 = 120.07 | runs/signoff-base.txt |
| Lanes | 3 to 6, nearest 50,000 cells | 6 (45,529 cells in the count) | runs/lanes.rst |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | runs/signoff-base.txt |
| Line and branch coverage | 90% | 99.8%, 97.8% | runs/signoff-base.rst |
| Placed core WNS, func, SS, ideal clocks | no worse than -46 ps | +10.9 ps | runs/place-lanes6.rst |
| Setup slack, func and shift, SS | not negative | +22.3 ps, +445.3 ps | runs/signoff-base.rst |
| Hold slack, SS, TT and FF | not negative | +6.7 ps (FF) | runs/signoff-base.rst |
| Core insertion delay and skew at SS | at most 350 ps, within 80 ps | 287.3 ps, 38.2 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 6.4% | `make clock-report` |
| Utilization, cells and macros over the core | 51% for the base | 51.82% placed, 52.36% routed | runs/signoff-base.rst |
| Outline | 1.6:1 | 325.30 x 203.31 um die | `make check-floorplan` |
| Pin edges, macro rows and orientations, layers | as planned | all pass | `make check-floorplan` |
| Scan | 8 chains, no clock mixed | 7 core chains of 1,417 to 1,418, 1 fabric chain of 372, shift simulated | `make scan-shift` |
| Static IR drop | 3% per rail | 1.30% (SRAM power is an estimate) | runs/signoff-base.rst |
| DRC, LVS | clean | 0 violations, LVS passes | runs/signoff-base.txt |
| Equivalence of the stitched netlist with the RTL | proved | proved | `make equivalence` |

## What is closed and what is open

Closed: the specification, the reference model and its cases, the RTL at full size (frozen at commit 11ae5bc,
runs/rtl-freeze.rst), the bench with mutants and coverage, the constraints of both modes, the layout flow
through routing and GDS, the project's own checks, and every sign-off check but one.

Open:

- `sdc` in the whole sign-off run. The locked limits give no `[[timing.port]]` entry for the clock and reset
  inputs, and their port entries hold only one mode each: the functional ports are listed for func, where the
  SDC also times them in shift, and the scan ports for shift, where the SDC also times `scan_out` in func.
  signoff/pending lists each item. No entry can be added to a locked file, so the block cannot reach SIGNOFF
  PASS until the limits gain those entries.
- The hand-off views other than GDS and netlist (LEF abstract, Liberty timing models, SPEF, SDC per mode) are
  not built yet, and `make views` does not exist yet.
- The final RTL drop (per-tributary power, as a patch in eco/) and the comparison of its pins and macros
  with the base revision's are not started.
- The DRC deck ran on a sample of the die's windows, as the sign-off command chooses them. The kit has no
  antenna rules. SRAM timing and power rest on the typical-only view with a 10% derate.

## Using it

You need the installed tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and `signoff`,
the sign-off command that judges every result. Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's self-checks, the bench with mutants and coverage through `signoff`, the flow through scan stitching, equivalence, `signoff --early` on the stitched DEF, the floorplan and scan check, the scan shift and the four-state check |
| `make signoff` | Rebuilds through GDS, runs the clock report and the project's own checks, then the whole sign-off |
| `make picture` | The layout picture of the placed DEF (`python3 flow/picture.py --def X --output Y` draws any DEF) |
| `make lanes` | Synthesis at 3 to 6 lanes, the counts of runs/lanes.rst |
| `tests/run_lanes.sh` | The RTL at 3 and 5 lanes against the model (DR-1) |
| `python3 model/make_cases.py` | Regenerates tests/cases from the reference model |

Documents: doc/plan.rst (the implementation, floorplan and clocking), doc/interface.rst (ports, registers,
arithmetic and resets), doc/integration.rst and doc/design_review.rst. runs/ keeps the run records and their
table. Tool commands live in tools/.
