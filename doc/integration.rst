================================
Boulia-MGT Integration Notes
================================

.. sectnum::

``mgt_top`` is delivered to the chip as one hard block: a 5:1 strip of eight
``mgt_slice`` partitions in a row, with a north band for the request ports,
a south band for the copy buses, and the ring, TAP and test ports on the west
edge. The figures below are those of the current databases (run top-route-15
for the top and slice-final-2 for the slice). Each table names its run, and
the generated tables are rewritten from the final run by
``make integration-tables`` and ``make cell-census``.

Outline and pins
================

Signal pins
-----------

The outline and the signal pins by edge and layer are given in the table
below. The function of each port is given in the Boulia-MGT Interface
Specification.

.. include:: integration_pins.inc

Supply pins
-----------

The block's supply pins are its M9 straps, which run north to south over the
whole die. They are listed in the table below.

.. include:: integration_supply.inc

Bumps
-----

The block is fed through bumps placed over it. They form one array on a
50 um pitch in which VDD and VSS alternate in both directions, so the nearest
bumps of one rail are 71 um apart. The array has three rows, at y = 36, 86
and 136 um, and 17 columns from x = 47.63 um, which centres the array on the
slice row and gives 26 VDD and 25 VSS bumps. The first bump (x = 47.63,
y = 36 um) is VDD. Each 20 um pad covers two M9 straps of its own net, and the sign-off of the block places its voltage
sources across those landings. A chip array with another pitch or phase
changes the block's IR drop, which must then be analysed again.

IR drop
-------

The chip allows a static drop of 3% per rail at 1.25 times the workload
power (all slices expanding at full rate while updates run). The block's
share is the drop of the top and of a slice added, as in the table below,
which is measured at the workload's own power and scaled by 1.25. The shares
are 2.0% for the top and 0.4% for a slice (Boulia-MGT Specification, section
Power grid). The last column is what the block leaves of the chip's 3% for
the grid above the bumps. The power and the drops are estimates, because each
SRAM macro is taken at 2.5 mW.

.. include:: integration_ir.inc

Routing layers
==============

The layers are used as given in the table below. The chip can route across
the block only above M9, and must keep its own metal off M1 to M9 inside the
outline.

========== ======================================================================
Layer      Use inside the outline
========== ======================================================================
M1, M2     standard-cell rails (0.54 um pitch) and signal routing
M2 to M7   top signal routing, clock nets on M4 to M7
M1 to M6   the slices' own routing and grid, under their outlines
M4         pins on the west edge
M5         pins on the north and south edges, and grid straps on a 5.4 um pitch
M6         grid straps on a 5.4 um pitch, and the slices' supply pins
M7         grid straps on an 11.424 um pitch over the slices, and the only layer
           on which top signals cross a slice (north to south)
M8, M9     power mesh only, 2 um VDD and VSS straps on a 12.5 um pitch over the
           whole die; M9 straps are the supply pins
========== ======================================================================

Clocks
======

The block has three clocks, all asynchronous to each other: ``core_clk``
(1.0 ns), ``ring_clk`` (4.0 ns) and ``tck`` (20 ns). In scan shift
``core_clk`` and ``ring_clk`` are replaced inside the block by ``tck``. The
insertion delay from each clock pin to the registers is given in the table
below. The chip's tree balances the block's clock pin to arrive earlier than
the chip's own registers by the mean insertion of the corner. The slice pins
column gives the arrival at the slices' ``clk`` pins, behind which each slice
adds its own tree (a mean of 238.5 ps at SS and 147.6 ps at FF in its timing
view, run slice-final-2; 245.0 ps and 150.4 ps in flat timing, where the
slice's clock pin sees the slew of the top's trunk). The slices' registers
lie -2.5 to +6.9 ps from the mean of the top's own registers at SS and
+4.1 to +20.0 ps at FF (run top-route-15), so the block's registers have
one mean at SS within a few picoseconds, and at FF the slices' come about
13 ps later on average.

.. include:: integration_clocks.inc

The port registers of ``core_clk`` lie within 50 ps of their mean at SS,
as sign-off requires (42.0 ps at most, whole sign-off run of top-route-15). The insertion
figures are estimates, because every timing view of the slice rests on the
typical-only SRAM model.

Port timing
===========

Every port budget counts from the mean arrival of its clock at the block's
own registers in the corner, not from the clock pin. At SS in the whole
sign-off run of top-route-15 that mean is 640.8 ps for ``core_clk`` and 152.1 ps for
``ring_clk``, and the 5% derate makes the late arrival of the reference
register 681.9 ps for ``core_clk`` (func setup at SS from ``update_data[34]``,
read on the final database). Counted over every register of the block, the
slices' included, as the project's flat timing counts it, the mean is
1.9 ps later at SS and 10.4 ps later at FF. The budgets, as a share of the period that the chip may use
outside the block, are given in the table below. Minimum delays are 0, every
input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with
10 fF.

=========================================== ============ ============= ==========
Ports                                       Input delay  Output delay  Clock
=========================================== ============ ============= ==========
``lookup_*``                                400 ps       400 ps        core_clk
``update_*``                                550 ps       550 ps        core_clk
``copy0_*``, ``copy1_*``                    450 ps       450 ps        core_clk
``ring_in_*``, ``ring_out_*``               1.6 ns       1.6 ns        ring_clk
``tms``, ``tdi``, ``tdo``                   8 ns         8 ns          tck
``test_mode``, ``scan_enable``, ``scan_*``  8 ns         8 ns          tck
``core_rst_n``, ``ring_rst_n``, ``trst_n``  1 ns bound   no hold check none
=========================================== ============ ============= ==========

In shift the functional ports keep the same share of the ``tck`` period. The
resets are asynchronous, and each is released through the synchronizer of
its domain inside the block.

Resets
======

Each domain has its own active-low reset, and the three are independent, so
the chip may release them in any order. Each must be held for its minimum
length with its clock running, as given in the table below. After
``core_rst_n`` is released, ``lookup_ready`` and ``update_ready`` stay low
for about 270 cycles while the table is cleared.

=============== ================================ ===================================
Reset           Minimum length                   Released through
=============== ================================ ===================================
``core_rst_n``  8 ``core_clk`` rising edges      two-stage synchronizer, then two
                                                 distribution registers
``ring_rst_n``  4 ``ring_clk`` rising edges      two-stage synchronizer
``trst_n``      none, acts without ``tck``       two-stage synchronizer on release
=============== ================================ ===================================

Test
====

``test_mode`` must be 0 in functional use and in BIST, so the chip ties it
low or drives it from its own test controller. Scan is entered with
``test_mode`` and ``scan_enable`` at 1, which switches both functional trees
to ``tck``. ``tck`` runs at up to 50 MHz, the 36 chains are 954 to 959
flops long (run top-route-15), and the shift procedure and port timing are
given in the Boulia-MGT Test Description, section Scan. BIST is started
through the TAP or the ring, and needs ``core_clk`` running.

Cells
=====

The placed cells of the block are counted by kind in the table below. A
cell's kind is read from its master and from the name that the flow gave it:
fill and decap and well taps by master type, port buffers by their names
(``input*``, ``output*``, ``port_buffer*``, ``output_buffer*``), clock cells
by tracing every clock pin back to the ports (which takes in the clock gates
and muxes) together with the tree's dummy loads, hold buffers by ``HB*``
masters and ``hold*`` names, and repeaters as the buffers and inverters that
repair added. The rest is the synthesized logic with its registers. Most of
the excess over the requirements' estimate is hold buffers and repeaters.

.. include:: integration_cells.inc

Layout
======

The routed top and slice are shown in the figures below, with the cells
coloured by region and the clock trees in red. Each picture carries its own
legend and names its run. Signal routing is not drawn, and neither are the
clock nets that drive registers only. The pictures are written by
``make layout-pictures``.

.. figure:: ../runs/mgt_top_routed.png
   :width: 100%

   ``mgt_top``, run top-route-15. The north band holds the request entry,
   the register file, the BIST control and the TAP. The south band holds the
   copy buffers and outputs, and the ring node sits at the west edge.

.. figure:: ../runs/mgt_top_routed_centre.png
   :width: 100%

   Centre of the south band of ``mgt_top`` (x = 300 to 600 um), run
   top-route-15, where the copy arbiter and outputs sit among the copy
   buffers.

.. figure:: ../runs/mgt_slice_routed.png
   :width: 60%

   ``mgt_slice``, run slice-final-2, with its four SRAMs drawn as outlines.

Views
=====

The views of the block are collected by ``make handoff``. Every
timing view rests on the typical-only Liberty model of the SRAM, used at
every corner, so every timing figure of these notes is an estimate. The
power and IR figures are estimates for the same reason.
