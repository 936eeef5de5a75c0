==========================================
slice-place-2: slice outline at 53 percent
==========================================

The first placed slice (slice-place-1) used the plan's 98.28 x 116.37 um
outline and came out at 47.8% utilization, below the specification's 53%. Its
first timing was -63.4 ps, from the chain-end lockup latches placed far from
their ``scan_out`` pins; the flow now moves each latch beside its pin, which
gave +27.7 ps.

With the complete RTL (19,188 cells) the outline was reduced to
96.444 x 115.02 um. The stage report::

    STAGE mgt_slice place utilization 53.1%
    STAGE mgt_slice place instances 22804
    STAGE mgt_slice place setup WNS -14.6 TNS -14.6 hold WNS -9.0 ps
    STAGE mgt_slice 4_place 316 s

The one failing endpoint is ``u_expand.vector_final``, started at
``g_bank[1].u_entry_buffer.read_pointer[0]``: 17 levels, seven of them fanout
buffers on the entry buffer's read select, ending in a chain of AND5 gates. It
is within the 50 ps allowed at placement and is left for the clock tree and
repair stages. The hold figure comes from ideal clocks and is repaired after
the clock tree.

The scan stitch built four chains of 889 flops (longest over mean 1.000), and
the floorplan check passed on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1
     - slice-place-2
   * - Outline (um)
     - 98.28 x 116.37
     - 96.444 x 115.02
   * - Utilization
     - 47.8%
     - 53.1%
   * - WNS (ps)
     - +27.7
     - -14.6
   * - Placed instances
     - 18,650
     - 22,804
