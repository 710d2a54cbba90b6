RTL freeze of the base revision
===============================

The RTL of the base revision is frozen at commit 11ae5bc, the last commit that changed rtl/. From here on an
RTL change needs a reason from a report, a review or a failing test, and the final drop comes as a patch in
eco/ on a copy of this RTL.

The freeze rests on these results for that RTL, all with LANES = 6:

- every bench run passes, with the power figures equal to the model's and 120.07 MAC slots per symbol;
- the mutant check catches 30 of 30 drawn mutants and 16 of 20 in control logic;
- line and branch coverage are 99.8% and 97.8%, and coverage now runs in CI;
- the RTL at 3 and 5 lanes matches the model (tests/run_lanes.sh);
- the whole sign-off on the routed layout ends OPEN, with only the sdc items of signoff/pending
  (signoff-base.rst).

The floorplan description flow/floorplan.json, which fixes the outline, the pins and the macro places, is
frozen with it. It was sized on the LANES = 6 netlist at 51%.
