Integration notes
=================

The spike router is delivered as one hardened block, ``spike_router``, with the
four quadrant partitions inside it. The chip sees only the top's ports and
supply pins. This chapter lists what the chip team must provide and what it can
rely on.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Location after ``make handoff``
   * - GDS
     - the layout flow, merged with the kit's cells and SRAMs
     - ``build/handoff/spike_router.gds``
   * - LEF abstract
     - the layout flow
     - ``build/handoff/spike_router.lef``
   * - Liberty, slow, typical and fast
     - one timing session per corner
     - ``build/handoff/spike_router_<corner>.lib``
   * - Gate-level netlist
     - the final database
     - ``build/handoff/spike_router.v``
   * - SPEF, per corner
     - extraction of the final database
     - ``build/handoff/spike_router_<corner>.spef``
   * - SDC, per mode
     - the project's constraints
     - ``constraints/``

The quadrant's own views are built the same way under ``build/handoff/quadrant``
and are needed only for flat timing.

Clocks and resets
-----------------

``clk`` (115 MHz), ``dma_clk`` (100 MHz) and ``reg_clk`` (25 MHz) enter on the
west edge and may be asynchronous to each other. Each reset is asserted low and
may be driven asynchronously. The block synchronizes both edges of each reset
to its own clock, so a reset must be held for at least two cycles of its clock
while that clock runs. Until the synchronized reset arrives, two edges after
power-up at the earliest, the block's registers hold their power-up values and
its outputs are undefined, so the chip must hold the cores in reset over that
time. The three resets are independent. The chip must hold
``test_mode`` and ``scan_en`` low in functional operation.

Start-up
--------

After the core reset, the tables must be loaded through the register port
before spikes are sent, because the tables are not initialized. They keep their
contents through later core, DMA and register-port resets in functional mode,
and are undefined after scan testing. Loading takes one register access per
source word and two per fan-out row.

The cores must pulse ``core_done`` only after their last spike of the tick has
been accepted, and must take events when offered, or the tick cannot advance.
A core that stalls its event port holds back only the tick barrier. Entries that
find the pool full are dropped and counted in ``POOL_OVERFLOW``.

Power
-----

The block's supply pins are the TopMetal2 straps of ``VDD`` and ``VSS``, to be
fed at their west and east ends. The block's static IR drop is held to 1.5% of
the supply, leaving 1.5% to the chip's grid.

Timing at the block's edge
--------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Reference
   * - Core spike, event and barrier ports
     - 3.9 ns
     - 3.5 ns
     - ``clk``
   * - DMA bus
     - 5.0 ns
     - 5.0 ns
     - ``dma_clk``
   * - Register port
     - 16 ns
     - 16 ns
     - ``reg_clk``

Each delay is measured from the mean clock arrival at the block's port
registers, with a minimum delay of 0. The chip's clock tree must deliver each
clock to the block's clock pin so that this mean arrival matches the chip's own
registers at the far end of each path. Inputs are specified with a
``sg13g2_buf_4`` driver and outputs with a 20 fF load.

Test
----

Scan chains 0 to 63 enter on ``scan_in`` and leave on ``scan_out``. Chains 0 to 11
are on ``clk``, 12 and 13 on ``dma_clk``, 14 and 15 on ``reg_clk``, and chain
16+12q to 27+12q belongs to quadrant *q*, on ``clk``. Shifting runs at 20 MHz
with ``scan_en`` and ``test_mode`` high.
