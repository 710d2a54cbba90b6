Integration trial of the abstracts
==================================

The trial places a revision's abstract as a macro in a test die and routes to it as a chip would.
flow/integration_trial.tcl builds the die from the abstract alone, so it runs on whatever LEF is in
build/views/. The die is 532.656 x 410.67 um, with the block at (103.68, 103.68) um in its own orientation. The
margin is the first multiple of 8.64 um above 100 um, which keeps the block's pins on the die's tracks. Each of
the block's 257 signal pins gets a net of its own to a top pin that the pin placer puts on the facing die edge,
at least 1 um from the next one:

.. list-table::
   :header-rows: 1

   * - Interface
     - Block edge and layer
     - Nets
   * - Capture stream (``cap_*``)
     - West, M4
     - 130
   * - Label stream (``lbl_*``)
     - North, M5
     - 18
   * - AHB-Lite and ``irq_done``
     - South, M5
     - 87
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - South, M5
     - 4
   * - Scan and test pins
     - East, M4
     - 18

The top grid has M8 and M9 straps of the block's own width (1.6 um), spacing (1.6 um) and pitch (21.6 um),
with the M9 straps in line with the block's 30 supply straps. The grid generator stops its straps short of the
block, so the trial closes each gap with an M9 piece of the strap's width laid over the block's strap. Signals
are routed globally and in detail on M2 to M7. The trial then counts the router's violations, those of every
shape with the supply straps included (the router's own check), the nets without wire, and checks
that each supply is one piece with the block's pins. It fails on any count above 0, and on a supply strap of
the block that no top strap lines up with.

Before: the release abstract
----------------------------

The release 1.0 abstracts block M1 to M9 over the whole outline, the pins included. Both revisions still routed
every signal net without a violation, since the router reached each pin from outside the outline through the
obstruction that covered it. The supply did not connect. The block's M9 straps end 1.071 um inside the north and
south edges, and the M9 obstruction fills that gap, so the router's check reports each of the 30 pieces that
join the top grid to them as a short of VDD or VSS with the block on M9 (the first of VSS over (110.008, 103.68)
to (111.608, 306.99) um). Without those pieces, the grid's connectivity check finds the block's supply pins cut
off from the top grid.

Fix
---

flow/abstract.tcl now passes the written abstract through flow/shape_abstract.py, which opens the obstruction
at the pins and nowhere else. Each signal pin's layer is opened from the edge to 0.072 um past the pin's inner
end and 0.072 um to each side, which is the spacing of M4 and M5 to wide metal. M9 is opened along each supply
strap for the whole height of the block and 1.0 um to each side, the M9 spacing of a 1.6 um strap, so each
VSS and VDD pair shares one opening 6.8 um wide. In the routed layout these openings hold only the pin's own
wire and the straps. Every other layer stays blocked over the whole outline. The abstracts were rebuilt from
the release databases (build/flow/6_final.odb and build/snr/build/flow/6_final.odb), and the two revisions'
abstracts are again the same file.

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, after
     - Drop, before
     - Drop, after
   * - Router's violations
     - 30
     - 0
     - 30
     - 0
   * - Violations of every shape
     - 30 (M9 shorts)
     - 0
     - 30 (M9 shorts)
     - 0
   * - Signal nets without wire
     - 0
     - 0
     - 0
     - 0
   * - Block supply straps joined, supplies in one piece
     - 30, shorted
     - 30, yes
     - 30, shorted
     - 30, yes

The layouts were then rebuilt with spare cells. The abstracts written from the new databases are the same files,
and both trials passed on them again with the same counts. Both revisions routed 31,023 um of wire with 624
vias. Each trial took under 1 s of wall time (0.58 s for the base, 0.54 s for the drop) and 380 MB on 4
threads. The trial's log of the base ends::

    integration trial: 257 nets, route_violations 0 violations 0 unrouted 0 supply_faults 0 joined 30 of 30
    integration trial: PASS

.. image:: integration-trial.png

The picture shows the routed test die of the base. flow/integration_picture.tcl draws it from the trial's DEF
in OpenROAD, with ``TRIAL_LEF``, ``TRIAL_DEF`` and ``TRIAL_PNG`` set and ``QT_QPA_PLATFORM=offscreen``.

Failing copies
--------------

``make integration-trial`` runs the trial on both revisions' abstracts in build/views/ and then on two broken
copies of the base's, which tests/integration_trial/break_abstract.py writes. Both must fail with a count
above 0:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - moved_pin
     - ``cap_data[0]`` moved 2.016 um into the block, under the M4 obstruction
     - 1 violation, a short of ``cap_data[0]`` with the block on M4, after 82 s of routing
   * - covered_straps
     - M9 blocked over the whole outline again
     - 30 violations, the M9 shorts of the release abstract

On the moved pin the router searched in vain for a way past the obstruction, then gave up after 22 rounds
with the one short left, and named a pin behind an obstruction as the likely cause. The target's recipe, run
on 4 threads with the rebuilt abstracts in a scratch folder in place of build/views/, took 1 min 24 s,
nearly all of it on that copy.

What was not checked
--------------------

The top nets are plain wires without timing, buffers or neighbours, so the trial says nothing about the port
budgets. Opens are not counted apart from the router's violations and the nets without wire. No GDS was written
for the test die, so the sign-off DRC deck and LVS did not run on it, and the chip's IR drop was not analysed.
The openings were judged by the kit's router. OpenROAD's own router, run once on the same die written out before
routing by a copy of the trial script, also ended with 0 violations and both supplies in one piece. Routers that
treat the obstruction differently were not tried.
