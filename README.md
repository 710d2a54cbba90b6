# Hessian-TSA

Hessian-TSA is the transmitter SNR compliance analyzer of a coherent DSP for DP-16QAM at 140 GBd. It captures
a repeating transmitter test pattern and its symbol labels into 18 SRAM banks, runs up to 16 passes of a
15-tap, T/2-spaced, 2x2 complex LMS equalizer with pilot-aided phase recovery over it, and reports signal and
error power per polarization less a calibrated noise power. The block is one flat level in ASAP7 with a core
clock of 1.09375 GHz, an AHB-Lite register interface on a 400 MHz fabric clock, six MAC lanes, about 45,700
cells at synthesis and 18 `fakeram_256x128` macros.

It comes in eight revisions. The first six have the same outline and pins, and the first five also share their
SRAM placement and power grid. The base revision `hessian_tsa` is built from rtl/, frozen at commit 11ae5bc
apart from the register file's start handshake, repaired at commit 4c837bb for every revision (Hessian-TSA
interface, section Where requests meet; runs/busy-repair.rst), and its ERROR response under a fabric reset,
mended at commit 623e759 for every revision (Hessian-TSA interface, section Resets; runs/error-reset.rst). The final RTL drop `hessian_tsa_snr` adds signal
and error power per tributary (XI, XQ, YI, YQ); it is the patch eco/snr_rtl.patch on a copy of the base RTL,
laid out on the base's floorplan database. Its first metal fix `hessian_tsa_snr_eco1` adds an interrupt for an
aborted operation (`IRQ_ENABLE.ABORT`, eco/eco1_rtl.patch) and is laid out anew on the drop's floorplan
database like the drop. Up to release 1.7 the fix was a metal change with eight spare cells on the drop's routed
layout; its scripts (eco/eco1_connect.tcl, eco/eco1_route.tcl, eco/eco1_load.tcl, eco/splice_routes.py,
eco/insert_chain_flop.py, eco/eco1_paths.tcl, eco/eco1_picture.py) name that layout's nets, stay in eco/ outside
the build and CI, and run at commit a001870 (runs/eco1.rst). The 150 GBd speed grade `hessian_tsa_snr_150` is the
fix's RTL with its core clock at 1.171875 GHz (853.33 ps), 1/128 of 150 GBd, synthesized at that period and
laid out anew on every layer in the drop's floorplan, so that a chip can take it in place of the drop
(runs/grade-150.rst). The low-power revision `hessian_tsa_snr_lp` is the fix's RTL with a clock gate in front of
each SRAM (eco/lp_rtl.patch), open only in the cycles that access that bank, laid out anew in the drop's
floorplan at 1.09375 GHz; it draws 64.8 mW on the sustained workload against the fix's 117.4 mW
(runs/low-power.rst). The derivative `hessian_tsa_snr_w256` is the low-power revision's function on nine
`fakeram7_256x256` macros, eight sample banks and one label bank (eco/w256_rtl.patch), laid out anew in the
drop's outline and pins on a floorplan database of its own, for chips that build their memories from that
macro; it draws 64.4 mW (runs/w256.rst). The compact derivative `hessian_tsa_snr_compact` is that
derivative's netlist laid out anew in an outline 15% smaller, 299.81 x 187.38 um (56,178 um2), with the same pins
on the same edges in the same order, for a chip that gives the block a smaller slot; it draws 64.1 mW
(runs/compact.rst). The peak error power revision `hessian_tsa_snr_compact_peak` adds to the compact derivative
the largest error power of one symbol per polarization and the pass symbol where it first occurred
(`PEAK_ERROR_X/Y`, `PEAK_SYMBOL_X/Y`, `CAPS.PEAK`), made as a functional ECO on the compact derivative's routed
layout: 1,119 new cells in free sites, no cell moved or removed, the outline, pins, macros and power grid
kept (eco/peak_rtl.patch, `make peak`, runs/compact-peak.rst); it draws 64.4 mW.

![Routed base layout, coloured by unit](runs/route-base.png)

![Routed 150 GBd grade, coloured by unit](runs/route-g150.png)

![Routed low-power revision, its 18 SRAM clock gates ringed](runs/route-lp.png)

![Routed 256x256 derivative, its nine SRAM clock gates ringed](runs/route-w256.png)

![Routed compact derivative, its nine SRAM clock gates ringed](runs/route-compact.png)

![The peak revision's new cells and nets over the compact derivative's placement](runs/peak-nets.png)

**Release 1.9 (commit b64c42e) is the last release**, signed off with `signoff run --release` for all eight
revisions from a clean checkout, in parts after the drop's first run failed its slew check: all eight ended
SIGNOFF PASS with nothing pending and every recorded figure matched (runs/release-1.9.rst). It carries the mended ERROR response (commit 623e759): an ERROR response whose
first cycle has been given ends with its second cycle when the fabric reset arrives, and the refused access has
no effect. The mend changed every revision's netlist, so every revision was laid out again: seven anew, the peak
revision again as a functional ECO on the compact derivative's new layout, now with its tapped start nets
buffered (runs/error-reset.rst). Release 1.8 (commit 41470be) carries the repaired start handshake
(runs/busy-repair.rst), and releases 1.7 (commit a001870), 1.6 (commit 78e350f), 1.5 (commit ee05acf), 1.4
(commit ad801ea), 1.3 (commit e9b5ec7), 1.2 (commit 6509ba3), 1.1 (commit ad46efe) and 1.0 (commit f2481f7)
stay buildable from their commits; releases up to 1.8 carry the cut ERROR response, and releases up to 1.7 the
old handshake, which refuses a start for about three fabric cycles after `DONE`. The low-power revision, both
derivatives and the peak revision meet the specification's 75 mW with 64.8, 64.4, 64.1 and
64.4 mW.

## Targets and results

The figures come from release 1.9's run (runs/release-1.9.rst): its record check matched every figure of
runs/signoff.csv, whose size, placement, routing and slack figures come from the record runs on the working build
(runs/error-reset.rst) and whose power and endpoint figures from release 1.8's record. Its routed DEFs are byte
for byte the working build's. The clock reports, floorplan checks, scan shift, model check, integration trial
and the peak revision's comparisons come from the same release run. The surviving mutants' row comes from
`make intent` on the mended RTL in the working build, beside the release run, which caught every survivor and
gate edit of all six of its runs (runs/release-1.9.rst); the mutant check of release 1.9's run left the same
survivors as release 1.8's.

| Target | Specification | Base | Drop | Fix | 150 GBd grade | Low-power revision | 256x256 derivative | Compact derivative | Peak revision | Run |
|---|---|---|---|---|---|---|---|---|---|---|
| Core clock period, longest `set_max_delay` | 1/128 of the symbol rate; a crossing within one core period | 914.28 ps, 900 ps | 914.28 ps, 900 ps | 914.28 ps, 900 ps | 853.33 ps, 850 ps | 914.28 ps, 900 ps | 914.28 ps, 900 ps | 914.28 ps, 900 ps | 914.28 ps, 900 ps | sign-off `sdc` |
| Power figures against the reference model | bit-exact, per polarization (and per tributary in the drop) | bit-exact in all 12 bench runs | bit-exact in all 12 bench runs, per tributary too | bit-exact in all 12 bench runs, and `irq_done` and the flags against the model at every edge of `abort_interrupt` | bit-exact in all 12 bench runs, on the fix's RTL and the grade's netlist | bit-exact in all 12 bench runs, on the fix's bench, the revision's RTL and netlist | bit-exact in all 12 bench runs, on the fix's bench, the derivative's RTL and netlist; equal to the low-power revision at every port and edge in 339 captures stopped by a reset (`make w256-abort`) | the 256x256 derivative's RTL: bit-exact in all 12 bench runs, and on its routed netlist | bit-exact in all 12 bench runs, the peaks and their symbols too, on its RTL and netlist; equal to its RTL at every port in 846 captures stopped by a reset (`make peak-abort`) | sign-off `bench` |
| `bench_cycles_per_symbol * bench_lanes` | at most 121 | 20.011 * 6 = 120.06 | 20.011 * 6 = 120.06 | 20.011 * 6 = 120.06 | 20.033 * 6 = 120.20 | 20.011 * 6 = 120.06 | 20.011 * 6 = 120.06 | 20.011 * 6 = 120.06 | 20.011 * 6 = 120.06 | sign-off `goals` |
| Lanes | 3 to 6, nearest 50,000 cells | 6 (45,529 cells in the count) | 6 | 6 | 6 | 6 | 6 | 6 | 6 | runs/lanes.rst |
| Cells at synthesis | about 50,000; drop about 8% more | 45,669 | 49,209 (+7.8%) | 49,255 | 50,719 (+3.0% on the fix, synthesized at 853.33 ps) | 49,284 | 51,428 (+4.4% on the low-power revision) | 51,428 (the 256x256 derivative's netlist) | 52,416 for the resynthesized change (the layout keeps the compact derivative's cells and adds 1,119) | sign-off `size` |
| Spare cells | about 1 to 2% of the placed cells, spread by unit | 640 spares and 128 ties in 32 clusters, 1.48% of the cells, 1.01% of their area | 768 cells of its own placement, 1.37%, 0.94% | 768 cells of its own placement, none taken | 768 cells of its own placement, none taken | 768 cells of its own placement, none taken | 768 cells of its own placement, none taken | 768 cells of its own placement, none taken, the window's clusters in the band and channels | the compact derivative's 768, none taken | `make check-floorplan`, views/*/\*_spares.csv |
| Mutants caught, all and control logic | 85% of 30, 70% of 20 | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |
| Surviving mutants of three draws | a test for each | 9, each caught by an intent check outside sign-off | the same 9, each caught | the drop's 4 in the default draw, and the same 9, each caught by its intent check | the fix's RTL: the fix's intent run covers it | the fix's 9, each caught by its intent check, and 2 edits that hold an SRAM gate open, caught by the gate check | the low-power revision's 9 and 2 gate edits, and the inverted gate clock of the default draw, each caught by `make intent`; the held word's load of the control draw, caught by `make w256-abort` | the 256x256 derivative's RTL and bench: its runs cover it | the four of the default draw are in released logic and survive the 256x256 derivative's bench too; its own intent run catches 13 of 13 survivors and edits | `make intent` |
| Line and branch coverage | 90% | 99.8%, 98.3% | 99.8%, 98.3% | 99.8%, 98.3% | 99.8%, 98.3% | 99.8%, 98.3% | 99.8%, 98.3% | 99.8%, 98.3% | 100.0%, 98.6% | sign-off `coverage` |
| Setup slack, func and shift, SS | not negative | +23.5 ps, +433.8 ps | +33.4 ps, +385.7 ps | +26.0 ps, +389.0 ps | +16.8 ps, +345.3 ps at 853.33 ps | +76.3 ps, +381.4 ps | +45.5 ps, +356.9 ps | +9.8 ps, +412.1 ps | +8.4 ps, +412.0 ps | sign-off `slack` |
| Hold slack, func and shift, FF | not negative | +9.3 ps, +8.3 ps | +7.6 ps, +7.6 ps | +8.0 ps, +8.0 ps | +8.6 ps, +8.6 ps | +8.1 ps, +8.1 ps | +8.5 ps, +8.5 ps | +6.7 ps, +5.0 ps | +6.7 ps, +4.0 ps | sign-off `slack` |
| Core insertion delay and skew at SS | at most 350 ps, within 80 ps | 286.8 ps, 34.4 ps | 297.3 ps, 43.2 ps | 285.4 ps, 39.0 ps | 277.4 ps, 35.3 ps | 309.2 ps, 33.5 ps (SRAM pins 275.7 to 292.7 ps, behind their gates) | 298.7 ps, 30.6 ps (SRAM pins 268.2 to 276.1 ps, behind their gates) | 300.0 ps, 30.7 ps (SRAM pins 269.3 to 281.9 ps, behind their gates) | 300.0 ps, 30.7 ps (SRAM pins 269.3 to 281.9 ps, behind their gates); start clock pins within +5.97 ps of the compact derivative's, +9.89 ps behind the result gate | `make clock-report`, `make snr-clock-report`, `make eco1-clock-report`, `make g150-clock-report`, `make lp-clock-report`, `make w256-clock-report`, `make compact-clock-report`, `make peak-clock-report`, `make peak-clock-compare` |
| SLVT share | at most 35% of cells | 6.9% | 7.9% | 6.3% | 11.6% | 15.2% | 11.4% | 7.2% | 7.2% | the same |
| Utilization, cells and SRAMs over the core, placed and routed | 51% for the base, the drop near 55% (52 to 54% by DR-8) | 51.91%, 52.37% | 52.90%, 53.41% | 53.38% routed | 53.59% routed (grade's target at most 56%) | 53.43% routed (target at most 56%) | 53.85% routed (target at most 56%) | 63.48% routed (near 63% by its floorplan) | 63.79% routed (the compact derivative's placement and 1,119 new cells) | `make check-floorplan`, sign-off `placement` |
| Outline | 1.6:1, frozen at RTL freeze; the compact derivative 15% smaller | 325.30 x 203.31 um | the same | the same | the same | the same | the same | 299.81 x 187.38 um, 1.6000:1, 56,178 um2 (goal 56,150 to 56,250 um2) | the compact derivative's | sign-off `goals` |
| Pin edges, macro rows and orientations, layers | as planned | all pass | all pass | all pass | all pass | all pass, each SRAM clock behind its own gate | all pass against flow/floorplan_w256.json, each SRAM clock behind its own gate | all pass against flow/floorplan_compact.json, each SRAM clock behind its own gate | all pass against flow/floorplan_compact.json, the new flops on their chains | `make check-floorplan`, `make snr-check-floorplan`, `make eco1-check-floorplan`, `make lp-check-floorplan`, `make w256-check-floorplan`, `make compact-check-floorplan`, `make peak-check-floorplan` |
| Pins and macros against the base's | equal | | 259 pins and 18 SRAMs equal | 259 pins and 18 SRAMs equal | 259 pins and 18 SRAMs equal; outline, pins and pin order equal to the drop's | 259 pins and 18 SRAMs equal; outline, pins and pin order equal to the drop's | 259 pins equal, 9 SRAMs at the places of flow/floorplan_w256.json; outline, pins and pin order equal to the drop's | 259 pins on the base's edges in its order, at the places of flow/floorplan_compact.json, 9 SRAMs at its places, 1.6000:1; ports and pin order equal to the 256x256 derivative's | 259 pins and 9 SRAMs equal to the compact derivative's; ports, pins, pin order, outline and placement kept | `make compare-layouts`, sign-off `frozen` |
| Scan | 8 chains, no clock mixed | 7 core chains of 1,417 to 1,418 flops, fabric chain of 372 | 7 core chains of 1,485 to 1,486 flops, fabric chain of 756 | 7 core chains of 1,485 to 1,486 flops, fabric chain of 757 | 7 core chains of 1,485 to 1,486 flops, fabric chain of 757 | 7 core chains of 1,485 to 1,486 flops, fabric chain of 757 | 7 core chains of 1,548 to 1,549 flops, fabric chain of 757 | 7 core chains of 1,548 to 1,549 flops, fabric chain of 757 | core chains of 1,548 to 1,618 flops, fabric chain of 847, the new flops on chains 0, 1, 2 and 7 | `make scan-shift-final`, `make snr-scan-shift`, `make eco1-scan-shift`, `make g150-scan-shift`, `make lp-scan-shift`, `make w256-scan-shift`, `make compact-scan-shift`, `make peak-scan-shift` |
| Abstract in a chip | every edge's pins reached, supplies joined | 257 nets routed, 0 violations, 0 unrouted, 30 of 30 straps joined | the same | the drop's abstract, byte for byte; 257 nets, 0 violations, 0 unrouted, 30 of 30 straps | the drop's abstract, byte for byte; 257 nets, 0 violations, 0 unrouted, 30 of 30 straps | the drop's abstract apart from its name; 257 nets, 0 violations, 0 unrouted, 30 of 30 straps | the drop's abstract, byte for byte; 257 nets, 0 violations, 0 unrouted, 30 of 30 straps | new outline and pin places; 257 nets, 0 violations, 0 unrouted, 28 of 28 straps | the compact derivative's abstract apart from its name; 257 nets, 0 violations, 0 unrouted, 28 of 28 straps | `make integration-trial` |
| Timing models | func and shift at SS, TT and FF | 6 models, every port group within 2.00 ps of flat timing | 6 models, within 4.98 ps but `label_in` setup at SS, 8.53 ps (listed miss, pessimistic) | 6 models, within 3.53 ps | 6 models, within 2.96 ps but `label_in` setup at SS, 6.18 ps (listed miss, pessimistic) | 6 models, within 4.83 ps but `label_in` setup at SS, 7.67 ps (listed miss, pessimistic) | 6 models, within 4.68 ps | 6 models, within 5.00 ps (`label_in` setup at SS, pessimistic) | 6 models, within 5.00 ps; capture and label arcs within 0.01 ps of the compact derivative's, AHB-Lite setup up to 98 ps longer (`make peak-views-compare`) | `make model-check` |
| Power on the sustained workload at TT | no limit; at most 75 mW for the low-power revision | 117.3 mW | 117.2 mW | 117.4 mW | 123.5 mW | 64.8 mW | 64.4 mW | 64.1 mW | 64.4 mW | sign-off `power` |
| Static IR drop | 3% per rail | 1.22% on VDD, 0.75% on VSS | 1.16% on VDD, 0.67% on VSS | 1.19% on VDD, 0.68% on VSS | 1.35% on VDD, 1.03% on VSS | 0.78% on VDD, 0.65% on VSS | 0.84% on VDD, 1.03% on VSS | 0.95% on VDD, 0.83% on VSS | 0.95% on VDD, 0.83% on VSS | sign-off `ir` |
| DRC, LVS | clean | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | 0 violations, LVS passes | sign-off `drc`, `lvs` |
| Equivalence with the RTL | proved | proved | proved | proved | proved | proved | proved | proved | proved against the resynthesized change | sign-off `equiv`, `make equivalence` |
| Functional ECO | for the peak revision: no cell moved, pins, outline and M8 and M9 kept | | not an ECO: every layer laid out anew, then 1 buffer resized by the electrical ECO stage | not an ECO: every layer laid out anew | not an ECO: every layer laid out anew | not an ECO: every layer laid out anew | not an ECO: every layer laid out anew | not an ECO: every layer laid out anew | a functional ECO on the compact derivative's new layout: 1,119 cells added, 0 removed, resized or moved; 1,511 nets rerouted; M8, M9, V7 and V8 unchanged | sign-off `frozen`, runs/compact-peak.rst, runs/error-reset.rst |

## Changes from release 1.8 to 1.9

- The register file's ERROR response under a fabric reset (Hessian-TSA interface, section Resets;
  runs/error-reset.rst). An ERROR response whose first cycle has been given ends with its second cycle when the
  logic sees the reset at the next edge, and the refused access has no effect. Before, the reset turned the
  second cycle into a stall, and after the reset a write refused for `BUSY` completed with OKAY and took effect,
  and other refused accesses got a second ERROR response.
- `make bus-reset` (tests/bus_reset, in CI and `make signoff`) makes refused word writes and byte accesses with
  `fabric_rst_n` falling in each fabric cycle from four before the address phase to one after, at eight offsets,
  on the base's, the drop's, the fix's and the peak revision's RTL: 192 scenarios each. On the register file of
  release 1.8 it fails 32 of them.
- Every revision laid out again with the mended RTL. The electrical ECO stage (flow/electrical_eco.tcl) now
  runs on the drop's routed layout, where it resizes one write data buffer that the router left at 365 ps of
  slew, and no longer on the fix's, which has no driver over 300 ps. The peak revision's ECO stage buffers
  each tapped start net at its driver, lets repair split a tapped net's load, and gives a clock branch of
  strength 12 a BUFx12, since on the compact derivative's new layout the taps cost the power unit 36 ps of setup
  and the branch moved the result registers' clock by 16 ps. `make peak-clock-compare` now stops on its own
  failure. Views, records and pictures are those of the new layouts.
- The model check lists the drop's, the grade's and the low-power revision's `lbl_valid` setup arc at SS (8.53,
  6.18 and 7.67 ps pessimistic); the fix's arc is within 3.53 ps on its new layout, and its listed rows are gone.
- The integration notes give the reset shares of the new views: one bound for every revision at 140 GBd,
  806 ps, and 771 ps for the grade.

## Changes from release 1.7 to 1.8

- The register file's start handshake (Hessian-TSA interface, sections Operations and Where requests meet;
  Hessian-TSA plan, section Clocks and resets; runs/busy-repair.rst). `BUSY` clears at the edge that sets `DONE`,
  and a start taken while the acknowledge of the last operation is still returning gets OKAY and waits for it,
  at most 3 fabric cycles. Before, a start or configuration write in the three fabric cycles after `DONE` got
  ERROR, STATUS read `BUSY` and `DONE` together, and a core reset then set `ABORTED` on a finished operation.
  The bench's run `back_to_back` checks it in every revision; the change's review is H-1 to H-4 in the design
  review.
- `make handshake` (tests/handshake, in CI and `make signoff`) starts an operation at each edge around the end of
  the one before and puts each reset, alone and together, into the start's waiting state: 447 scenarios on the
  base's RTL and 447 on the fix's.
- Every revision laid out again with the repaired RTL. The fix is laid out anew on the drop's floorplan
  database like the drop (`make eco1`), since its metal change names the nets of the release 1.7 drop; the peak
  revision's ECO stage (`make peak`) ran unchanged on the compact derivative's new layout. Views, records and
  pictures are those of the new layouts.
- An electrical ECO stage on the routed database (flow/electrical_eco.tcl), which the fix's route rule runs: it
  gives every buffer over 300 ps of slew a stronger one and routes its nets again. The fix's first new layout
  failed sign-off's electrical check with two drivers over 320 ps; the stage resized 14 buffers.
- The model check lists the drop's and the fix's `lbl_valid` setup arc at SS (6.73 and 5.18 ps pessimistic);
  the low-power revision's arc is within 0.17 ps on its new layout, and its listed rows are gone.
- The interface gives the latencies of an operation, counts the extra edge of a reset pin that changes within
  the block's share of its bound, and fills gaps in the bus responses. The integration notes list every
  revision's reset shares and one bound for every revision at 140 GBd, 760 ps (756 ps for the grade).

## Changes from release 1.6 to 1.7

- The peak error power revision `hessian_tsa_snr_compact_peak` (Hessian-TSA interface, section Peak error power;
  Hessian-TSA plan, section Functional ECO: peak error power; runs/compact-peak.rst). eco/peak_rtl.patch adds the
  error power per symbol, a byte-wise comparison and the peaks to the power unit, a last-pass strobe to the phase
  unit and four result registers to the register file. The model, five new cases in tests/peak/ and
  eco/peak_bench.patch check the peaks bit-exactly in every bench run. The plan was reviewed before the counted
  ECO run (P-1 to P-13 in the design review), which changed the clock branch, the scan enables and segments.
- A scripted functional ECO stage (`make peak`): eco/peak_patch.py copies the new registers' cones from the
  resynthesized netlist and puts a read patch (eco/peak_read_patch.sv) ahead of `hrdata`; eco/peak_eco.tcl
  places the new cells in free sites with every start cell locked, gives them a clock branch per clock, scan
  enable buffers and scan segments, repairs only new cells and nets, routes, puts the fill back and traces the
  chains. Sign-off's `frozen` check keeps ports, pins, pin order, outline and placement, and M8, M9, V7 and V8.
- New checks: `make peak-views-compare` (flow/compare_views.py) holds a revision's abstract and timing models to
  another's by port group; `make peak-clock-compare` (flow/compare_arrivals.py) compares every clock pin's
  arrival; `make peak-abort` runs the stopped-capture scenarios on the peak netlist; `make peak-record` draws the
  new cells and compares the wiring by layer.
- From the review of release 1.6: the compact derivative's lower IR drop is traced to its clock buffers' places
  (`make compact-ir-spot`, runs/compact.rst); the cell area by region is counted by `make region-area`
  (flow/region_area.py); `make compact-abort` ran to its end (846 of 846 match).
- CI runs the base's bench and the peak revision's bench with mutants and coverage, the released revisions'
  benches alone, the base flow through placement, the compact derivative's early check and the 256x256
  derivative's stopped-capture comparison; the other released revisions' placed checks moved to
  `make released-checks`, and the release run covers them. `make test` runs three steps side by side.

## Changes from release 1.5 to 1.6

- The compact derivative `hessian_tsa_snr_compact` (Hessian-TSA plan, section Compact derivative;
  runs/compact.rst): the 256x256 derivative's netlist in an outline of 299.808 x 187.38 um, 15% smaller, with
  the drop's pins on the drop's edges in the drop's order at the places of a new pin plan. Its floorplan
  (flow/make_floorplan_compact.py, flow/floorplan_compact.json) moves the derivative's columns 16.272 um west and
  puts the rows at the core's edges, which leaves a band of 17.2 um. The plan was reviewed before the counted
  run (C-1 to C-9 in the design review); the review found that the band alone cannot carry the read buses.
  `make compact` places with routability too (flow/compact_steps.tcl), keeps cells out of the band where the
  read buses meet (a soft blockage that flow/floorplan.tcl takes from the description) and lets spare clusters
  stand 4.5 um from a macro. Run compact-1 met every target with no ECO; run compact-0, before the review,
  left six gcells one track over at global route.
- `make compare-layouts` holds a revision with a floorplan of its own to the outline and pin places of its
  description, the base's edges, order and shapes, and its width over height (`--plan`, `--aspect`); its test
  gains broken copies with two pins swapped and the die stretched, and runs on the compact layout too. The
  floorplan check's test gains a widened die. The integration trial accepts a block with another strap count.
- flow/wire_classes.py (`make wire-classes`) splits routed wire by net class and region; runs/w256.rst traces the
  256x256 derivative's 16.4% over the low-power revision to the write data and merging selects (+61,762 um, as
  planned) and the lanes (+18,972 um).
- `make w256-abort` runs its 339 stopped captures at 6 and 4 lanes with two seeds and adds 84 scenarios a pass
  where a new capture starts right after the reset: 1,692 in all (CI runs the 423 of 6 lanes and the first
  seed). `make compact-abort` runs the 846 of 6 lanes on the compact derivative's routed netlist.
- The 256x256 derivative's `lbl_valid` setup arc at SS (4.76 ps pessimistic) has the low-power revision's
  traced cause, written in runs/w256.rst and on the listed miss's row.

## Changes from release 1.4 to 1.5

- The 256x256 derivative `hessian_tsa_snr_w256` (Hessian-TSA plan, section Derivative on the 256x256 SRAM;
  runs/w256.rst): the low-power revision's RTL with eco/w256_rtl.patch, eight sample banks and one label bank of
  `fakeram7_256x256`. A sample word holds two beats and a label word sixteen, with interleaved bits. A capture
  that a reset stops flushes its held beat, and the eighth beat of a label group writes the group, each by a
  write that merges the old half at the macro's pins, so the stores hold what the low-power revision's hold.
  The plan was reviewed before the first layout run (W-1 to W-12 in the design review); the review found that
  the first RTL changed an analysis after a stopped capture, and the merging writes answer it.
- Its floorplan (flow/make_floorplan_w256.py, flow/floorplan_w256.json): the drop's outline and pins, each
  sample bank where a back-to-back pair stood, facing its own channel, and the label bank at the north row's
  east end. `make w256` lays it out on a floorplan database of its own with the released stages and the
  low-power revision's gate step. Run w256-2 met every target; run w256-1 left one M4 spacing violation between
  two macros.
- The stage scripts, the SDC's SRAM derate and the own checks take the SRAM by name (`SRAM_MACRO`, `--sram`,
  `--floorplan`, the design description's `macros`); the released revisions' layouts and views rebuild byte
  for byte.
- tests/w256_abort (`make w256-abort`, in CI) compares the derivative with the low-power revision at every port
  and edge over 339 captures stopped by a reset, counts its read selects, and catches the control draw's new
  survivor. flow/routing_map.py measures routing use by region (`make w256-routing`).
- `make intent` gains a run of its own in test mode for the low-power revision and the derivative, where the
  SRAM gate check's test-mode part fires (447,408 times over the 18 banks, 223,704 over the nine) and catches the
  test enable tied low, and an edit that inverts a gate's clock. The model check's listed miss now carries its
  traced cause.

## Changes from release 1.3 to 1.4

- The low-power revision `hessian_tsa_snr_lp` (Hessian-TSA plan, section Low-power revision; runs/low-power.rst):
  the fix's RTL with eco/lp_rtl.patch, which clocks each SRAM through its own ICGx8DC gate (tsa_sram_clock_gate),
  enabled by the bank's registered enable and opened by `test_mode`. It is synthesized at 914.28 ps and laid out
  anew in the drop's floorplan database with the released stages and one extra step that puts each gate beside
  its macro's clock pin (`make lp`). Its one layout run met every target. The plan was reviewed before that
  run, and the design review holds the review (LP-1 to LP-6), which changed the gate cell.
- The drop's power broken down by group, SRAM pin and unit, with the workload's bank accesses
  (flow/power_breakdown.py, `make lp-drop-power`).
- The revision's sign-off configuration with the specification's limits of the revision (power at most 75 mW),
  its own checks in `make signoff`, its bench and early check in CI, and its committed abstract, timing models
  and spare map. The views, the integration trial, the model check and `make intent` cover all five revisions.
- The floorplan check holds each SRAM clock pin to its own gate (`--sram-gates`), seen failing on two broken
  copies. The intent run checks each macro's clock edges against its sampled enable in both directions
  (tests/intent/tsa_sram_intent_checks.sv, `--gates`).
- The model check prints the rows of tests/model_check/listed_misses.txt as misses and fails on a listed row
  that passes. `make test` runs its steps two at a time.

## Changes from release 1.2 to 1.3

- The 150 GBd speed grade `hessian_tsa_snr_150` (Hessian-TSA plan, section 150 GBd speed grade; runs/grade-150.rst):
  the fix's RTL synthesized at 853.33 ps and laid out anew in the drop's floorplan database with the released
  stage scripts (`make g150`). Its first run closed every target, so it needed no extra step, ECO or RTL
  change. The drop's layout at the grade's period missed by 39.3 ps at 315 endpoints (`make g150-start`).
  The interface names the grade's clock, and the design review holds the plan's review (GR-1 to GR-12).
- One SDC for every revision: the core period and the crossing bound come from the configuration
  (`CORE_PERIOD`, `CROSSING_BOUND`), and the released revisions read 914.28 ps and 900 ps as before. Their
  views rebuilt byte for byte.
- The layout stages take a configuration's extra steps at fixed points (flow/extra_steps.tcl), none for the
  released revisions, none needed for the grade.
- The grade's sign-off configuration with the specification's limits of the grade, its own checks in
  `make signoff`, its early check in CI, and its committed abstract, timing models and spare map. The views,
  the integration trial and the model check cover all four revisions.
- The fix's checks left open at release 1.2 were run: the model check of its six models, the integration
  trial of its abstract and `make intent` (runs/eco1.rst).

## Changes from release 1.1 to 1.2

- The metal fix `hessian_tsa_snr_eco1` (Hessian-TSA plan, section Metal fix 1; runs/eco1.rst): the abort
  interrupt, specified in the interface's drop section with its cycle behaviour, as eco/eco1_rtl.patch on the
  drop's RTL, and in the layout as eight spares connected on the drop's routed database. The changed nets are
  routed on M2 to M4 with every other net held as fixed wiring and spliced into the patched layout
  (`make eco1`). The new register is on the fabric scan chain.
- The model steps the flags and the interrupt at every fabric edge, and the fix's bench checks them against
  it in a new run, `abort_interrupt`, which CI runs. The design review lists the fix's hazards (EC-1 to EC-9).
- The fix's views, spare map and sign-off configuration, and its own checks in `make signoff`: clock report,
  floorplan and scan check with the taken spare, scan shift, four-state run, comparison with the base's pins
  and SRAMs, the timing of its new paths and its record picture and wiring table (`make eco1-record`).
- The floorplan check reads a routed layout (fill and decap cells left out of the utilization) and takes the
  names of spare flops that a fix has taken.

## Changes from release 1.0 to 1.1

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

Closed: the specification with the drop's section, its metal fix, the 150 GBd grade, the low-power revision,
the 256x256 derivative and the compact derivative's outline, the reference model and its cases, the RTL of every
revision at full size with the repaired start handshake and the mended ERROR response, the bench of each with
mutants and coverage, the handshake's own sweep (`make handshake`), the test of refused accesses cut by a fabric
reset (`make bus-reset`), one set of constraints for both modes of every revision, the layout of
all eight through GDS with their spare cells, the comparison of each revision's pins with the base's and of its
SRAMs with the base's or, for the derivatives, with their own floorplans, the compact derivative's outline,
aspect and pin places against its pin plan, the hand-off views of all eight (`make views`), the integration
trial of all eight, the model check of all eight with six listed misses, the power goal of the low-power
revision, the derivatives and the peak revision against 75 mW, and every sign-off check of all eight in
release 1.9's run on a clean checkout (SIGNOFF PASS for all eight with `--release`, commit b64c42e), and the
intent checks of every surviving mutant and SRAM gate edit on the mended RTL (`make intent`).

Open, and written down where it applies:

- The timing models of the drop, the grade and the low-power revision give the `lbl_valid` setup arc at SS
  8.53, 6.18 and 7.67 ps more pessimistic than flat timing, over the model check's 5 ps limit, in both modes;
  they are listed misses of `make model-check` (tests/model_check/listed_misses.txt). In these layouts the
  `lbl_ready` port net also drives the AND2x4 that joins `lbl_valid` and `lbl_ready`, and the model writer times
  the input arcs with `lbl_ready` at the last load of its tables (184.32 fF), as was traced on the low-power
  revision's layout of release 1.4. Only a layout that keeps internal loads off the port net clears it; the fix
  has the same structure within the limit (3.53 ps).
- Release 1.9's run is not one uninterrupted `make signoff` on one commit. Make at commit def5336 passed the base
  and stopped at the drop's slew miss; the other revisions were then signed off one after another with
  `signoff run --release` on the same clone at commit b64c42e (the fix from def5336), and the drop last after
  make rebuilt it and its own checks. Two runs crashed when the disk filled and were run again
  (runs/release-1.9.rst). The finish stage reports a driver over the slew limit but does not stop on it, so a
  layout can reach sign-off with one; the electrical ECO stage runs on the drop alone.
- `make bus-reset` drives the fabric reset alone. The simulator has no metastability, so the register file
  always takes the reset at the third edge after the pin falls; the fourth-edge case is only allowed for in the
  expected outcomes. It does not check `hrdata` during an ERROR response, which the interface leaves open. The
  interface's "every register returns to its reset value" means the registers of the register map: the
  address-phase registers have no reset, so that a transfer that arrives in reset is kept.
- The low-power revision and the derivatives: a gate held open changes only power, so the two edits that hold one
  open are survivors of any port test, caught by the gate check in `make intent`; so is the derivative's
  default-draw survivor, a gate's clock inverted, which zero-delay simulation cannot show at the ports. The
  intent runs cover the RTL, not the routed netlist. The test-mode run checks the gates, not the test-mode
  results of the power accumulators, which the interface does not specify. Measures (b) to (d) of the
  low-power plan were not taken, since (a) met the target with 10.6 mW to spare.
- The 256x256 derivative: its control draw's survivor (the held word's load) is caught by `make w256-abort`, not
  by the locked bench, which has no stopped capture followed by an analysis; sign-off still counts it (15 of
  20, against 70%). `make w256-abort` runs N of 256 and 512 on the RTL, not on a routed netlist. In its restart
  scenarios no start was refused, so the bench's retry on an error never ran. The west strips next to the
  capture pins stayed empty. Its early check and placed floorplan check run in `make released-checks`, not in CI, which runs
  `make w256-abort-ci`, and its bench with mutants runs in `make signoff`.
- The peak revision: a pass with no active symbol, one of the cases asked for, cannot be set up with legal
  settings (every pass of at least 1,024 symbols locks a segment at a pilot); the bench checks the values after
  each reset instead. The ECO stage's trial runs were made by hand from the script of their time. Repair kept 36
  of the 92 tap buffers. The result registers' clock arrives up to 9.89 ps later than in the compact derivative,
  within 0.11 ps of the comparison's 10 ps limit, and the core clock pins up to 5.97 ps later (`make
  peak-clock-compare`). Its setup slack at SS, +8.4 ps, is the smallest of the eight. The AHB-Lite inputs' setup
  arcs grew (up to 104 ps for `hready` at SS, `make peak-views-compare`), which the chip must time again. Its
  default-draw mutant survivors are in released logic; `make intent` catches them on its RTL. 1,275 fill and decap cells under the new cells are gone, and the block's decap falls from 15,890 to
  15,718 um2 (counted from both routed DEFs of the working build of commit b64c42e). The scan chains 0, 1, 2 and 7 are
  longer (up to 1,618 flops).
- The compact derivative: its scratch runs compact-0b and compact-1a to -1d ran by hand from the steps files in
  runs/compact-trials, not by make. Its hold at the SRAM inputs rests on the typical-only SRAM view. `make intent` runs its RTL, which is the 256x256 derivative's. The IR trace reads
  voltages at cell terminals only.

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
- Several benches take more than the 40 s of simulation that sign-off advises for its gate and mutant runs: in
  release 1.9's run 49.9 s for the grade, 50.9 s for the low-power revision, 40.3 s for the 256x256 derivative
  and 49.0 s for the peak revision, against 39.5 s for the fix and 33.5 s for the drop (the times move
  with the machine's load); those runs finished within their time. The fix's bench merges `sweep` and `large` into one run, since sign-off allows 12 runs.
- The grade has no ECO stage, since its routed layout had no violation left, and no intent run of its own,
  since its RTL and bench are the fix's. No MTBF is given for its synchronizers, whose resolution time at SS
  is at least 638 ps, because the kit has no metastability figures. The SDC rounds the core scan ports' 30%
  down to 255 ps at the grade (256.0 ps exactly), as it does to 274 ps for the released revisions, and
  sign-off's sdc check accepts both. The grade's bench measures 20.033 cycles per symbol against the drop's
  20.011, for a reason reasoned but not traced (runs/grade-150.rst).
- The metal change that made the fix up to release 1.7 names nets of that drop's netlist (eco/eco1_connect.tcl
  checks each driver and stops on the rebuilt drop), so it runs at commit a001870 only and is outside the build.
  The abort edge in the bench's write sweeps is predicted from earlier aborts, since the bus is busy with the
  write (runs/eco1.rst, section Bench notes).
- The intent checks of `make intent` do not read the handshake's new waiting state (a start taken while the last
  acknowledge returns); the bench's run `back_to_back` and `make handshake` test it at the ports.

## Using it

You need the installed tools listed in tools/README.rst, the ASAP7 platform in `$FLOW_HOME`, and `signoff`,
the sign-off command that judges every result. Only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make test` | What CI runs: the model's self-checks, the base's and the peak revision's benches with mutants and coverage through `signoff`, the drop's, the fix's and the low-power revision's benches alone, the base flow through spare cells and scan stitching, equivalence, `signoff --early` on the base's stitched DEF, the floorplan and scan checks, the spare map and finder, the scan shift and the four-state check, the routing use test, `signoff --early` on the compact derivative's stitched DEF, the 256x256 derivative's comparison with the low-power revision after stopped captures at 6 lanes and the first seed (`make w256-abort-ci`) the handshake sweep (`make handshake`) and the test of refused accesses cut by a fabric reset (`make bus-reset`). Its steps run three at a time. It took 18.1 minutes with an empty HOME on a clean clone of commit b64c42e, beside release 1.9's run (12.1 minutes on commit def5336); later commits change only documents |
| `make handshake` | Starts an operation at each edge around the end of the one before and puts each reset into the start's waiting state, on the base's and the fix's RTL (about 5 minutes with 4 jobs) |
| `make bus-reset` | Makes refused accesses with the fabric reset falling in each cycle around their address phase, on the base's, the drop's, the fix's and the peak revision's RTL (about 40 s) |
| `make signoff` | Rebuilds all eight revisions through GDS and their views, runs the clock reports, the project's own checks, the integration trial and the model check, then the whole sign-off of each (`SIGNOFF_FLAGS=--record` or `--release` passes a flag to all eight) |
| `make released-checks` | The early and placed floorplan checks of the drop, the grade, the low-power revision and the 256x256 derivative, which CI leaves out |
| `make peak` | The peak error power revision: synthesis of the change and of its read patch, the patch, the ECO stage on a copy of the compact derivative's routed database and the final stage in build/peak |
| `make peak-clock-compare`, `make peak-views-compare`, `make peak-abort`, `make peak-record` | The revision's clock arrivals and views against the compact derivative's, its routed netlist in the stopped-capture scenarios against its RTL (about 13 minutes), and its record picture and wiring table |
| `make compact` | The compact derivative: layout of the 256x256 derivative's netlist on its own floorplan database in build/compact |
| `make compact-abort` | The stopped-capture scenarios on the compact derivative's routed netlist against the low-power RTL, then a broken netlist that must fail (about 30 minutes) |
| `make compact-paths`, `make compact-routing`, `make compact-picture`, `make wire-classes` | The compact derivative's gate enable and SRAM paths with sign-off's parasitics; its routing use by region against the 256x256 derivative's; its layout picture with its gates ringed; the routed wire of the low-power revision and both derivatives by net class and region |
| `make w256` | The 256x256 derivative: synthesis and layout on its own floorplan database in build/w256 |
| `make w256-abort`, `make w256-paths`, `make w256-routing`, `make w256-picture` | The derivative against the low-power revision at every port after stopped captures, with its read select coverage; its gate enable and SRAM paths with sign-off's parasitics; its routing use by region against the low-power revision's; its layout picture with its gates ringed |
| `make lp` | The low-power revision: synthesis and layout on the drop's floorplan database in build/lp |
| `make lp-paths`, `make lp-drop-power`, `make lp-picture` | The revision's gate enable and SRAM paths with sign-off's parasitics, the drop's power broken down, and the revision's layout picture with its gates ringed |
| `make g150` | The 150 GBd grade: synthesis at 853.33 ps and layout on the drop's floorplan database in build/g150 |
| `make g150-start`, `make g150-paths` | The drop's layout timed at the grade's period, and the grade's layout, with sign-off's parasitics, the failing or nearest endpoints grouped by unit and class |
| `make eco1` | The metal fix: synthesis and layout on the drop's floorplan database in build/eco1 |
| `make views` | The hand-off views of all eight revisions under build/views/ (views/README.rst) |
| `make compare-layouts` | Each revision's pins and SRAMs against the base's (the 256x256 derivative's SRAMs against flow/floorplan_w256.json, the compact derivative's outline, pin places and SRAMs against flow/floorplan_compact.json), then broken copies that must fail |
| `make integration-trial` | Routes a test die to every pin of each revision's abstract, then broken copies that must fail |
| `make model-check` | Compares each timing model with the routed block timed flat, then broken models that must fail |
| `make intent` | The bench of each revision with the intent checks, then the nine surviving mutants, and for the low-power revision and the derivative the SRAM gate check with its edits and a run of its own in test mode |
| `make spare-maps` | The spare map of each revision; `python3 flow/find_spares.py --def X --instance Y` lists the nearest free spares |
| `make picture` | The layout picture of the placed DEF (`python3 flow/picture.py --def X --output Y` draws any DEF) |
| `make lanes` | Synthesis at 3 to 6 lanes, the counts of runs/lanes.rst |
| `tests/run_lanes.sh` | The RTL at 3 and 5 lanes against the model (DR-1) |
| `python3 model/make_cases.py` | Regenerates tests/cases from the reference model |

Documents: doc/plan.rst (the implementation, floorplan, clocking and spare cells), doc/interface.rst (ports,
registers, arithmetic, resets and the final drop), doc/integration.rst (placement, routing over the block,
power connection, views, timing at the top, IR share and what the drop cost) and doc/design_review.rst. runs/
keeps the run records and their table. Tool commands live in tools/.
