Lane count trial synthesis
==========================

The lane count sets most of the block's size. This run synthesized the full top at each of the four counts that
the requirements accept, with the project's own synthesis script at the slow corner and the lane count given as a
parameter of the top, so the RTL default stays as it is. The RTL default is 6.

RTL as of 2d2a070. The RTL files last changed in be13a14 and had no uncommitted change when the run was made.

You can repeat the run with ``make lanes``, which calls ``tools/count_lanes.sh`` and leaves each netlist, its
reports and its log in build/lanes_synth/. The script fails if a netlist holds any other number of lanes than the
one asked for. Each synthesis took under 10 seconds on 8 threads, and the whole run about 30 seconds.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cycles per symbol
     - Cells
     - Flops
     - Standard cell area (um2)
     - Area with SRAMs (um2)
     - Estimated core slack (ps)
   * - 3
     - 40
     - 35,903
     - 8,598
     - 5,515.5
     - 30,282.4
     - -3
   * - 4
     - 30
     - 38,801
     - 9,127
     - 5,953.7
     - 30,720.6
     - -24
   * - 5
     - 24
     - 43,305
     - 9,772
     - 6,584.0
     - 31,350.9
     - 0
   * - 6
     - 20
     - 45,529
     - 10,301
     - 6,993.5
     - 31,760.5
     - -39

Cycles per symbol are 120 divided by the lane count, from the schedule in the plan, not a measurement. The cell
count includes the 18 SRAMs and the 76 clock gates. Flops are counted before they are swapped to scan flops.
Areas come from the Liberty views, in which the 18 SRAMs take 24,766.9 um2 against 25,280.6 um2 in their LEF, so
they are lower than the LEF areas with scan flops on which the core is sized.

On average each lane adds about 3,200 cells and 490 um2 of standard cells. Six lanes have 27% more cells and
standard cell area than three.

The slack is the synthesis estimate of the layout with ideal clocks, not a timing result. No layout was run at
three, four or five lanes.

LANES is set to 6, whose 45,529 cells are nearest the planned 50,000. No count reaches 50,000, so the planned
size is corrected to about 45,500 cells at synthesis. Nothing was added to reach the plan's figure.
