Placement at six lanes
======================

This run took the RTL at LANES = 6 through synthesis, the floorplan, the power grid, the scan flop swap and
placement, and timed the placed design in func at SS. It decided the lane count of the base revision and
gave the first placed timing against the target of -46 ps (5% of the core period).

The commands were ``make synth``, ``python3 flow/make_floorplan.py --netlist build/synth/hessian_tsa.v
--output flow/floorplan.json`` (once, to size the core), ``make place-report``, ``make check-floorplan`` and
``make equivalence``. The RTL is that of commit be13a14 and the flow that of commit 6132b8b. The whole flow takes
about 30 seconds on 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - Synthesis, ideal clocks, wire load by fanout
     - -324
     - -28,979
     -
     -
     -
     - 45,529 cells, 6,993 um2 of standard cells
   * - Synthesis, its estimate of the layout
     - -39
     -
     -
     -
     -
     -
   * - Placement, func, SS, 5% OCV, placement parasitics, ideal clocks
     - +10.9
     - 0
     - -5.5
     - not routed
     - not routed
     - 8,269 um2 of cells and taps, 51.82% with the SRAMs

The core is 321.84 x 201.15 um inside a die of 325.30 x 203.31 um. The floorplan check counts 51.82% of the
core for cells and SRAMs (the specification's count) and 20.96% for standard cells over the core less the SRAMs.

The worst setup path runs in a lane multiplier, from the rounding register of the tap update to a partial
product register, through a carry chain of full adders::

    Startpoint u_lanes.step_rounding[7]   (SDFHx1_ASAP7_75t_L)
    Endpoint   u_lanes.g_lane[1].u_lane.product_real[25]   (SDFHx1_ASAP7_75t_R)
    data arrival time  833.2
    data required time 844.1
    slack (MET)         10.9

The synthesis report before repair had its worst path in the phase unit, where one label bit drove 33 loads
with a slew of 388 ps. Placement repair buffered it, and the phase unit no longer shows among the ten worst
paths. The hold misses are input ports with zero minimum delay into their pin registers, before any hold
repair and with ideal clocks. Hold repair belongs to the clock tree stage, which was not run. Three repair
buffers miss the slew limit of 320 ps by under 2 ps.

Equivalence of the placed netlist with the RTL was proved in 16 s. The floorplan check passed every item but
the scan chains, which are not stitched yet.

Not run: clock tree, routing, parasitic extraction, the fast corner and the shift mode's timing.

The picture (place-lanes6.png, drawn by flow/picture.py from the placed DEF) shows the units where the data
flow puts them. Capture registers sit at the west end of the band beside the ``cap_*`` pins, and the window's
read mux fills the band from x 74 to 118 um. Lanes 3 and 4 sit further east in the band, with about 600 cells
spilling into the channel between banks 6 and 7, and lanes 0 to 2 and 5 in the east region around the lane
sums. The phase unit takes the far east, and the power unit, register file and sequencer the south-east above
the bus pins. Two things differ from the floorplan. Most first-stage read mux registers sit in the band, not in
the channels, and the label writer sits in a column just east of the label banks, about 50 um west of the
``lbl_*`` pins, leaving the north-east quarter empty. Neither limits timing now. Both are candidates for
region constraints once routing shows where congestion lies.

.. image:: place-lanes6.png
