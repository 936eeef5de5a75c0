=========
Run table
=========

Every run of the flow that decided something is listed below, newest last.
Timing is at SS with both corners loaded, 30 ps setup uncertainty and 5%
derates; placement runs use ideal clocks and placement parasitics, so hold is
only indicative. Utilization is cells, taps and macros over the outline (the
top counts the slices as macros). Overflow is the global placer's final
overflow, and for top-route-3 to top-route-8 the global router's. The
final rows read extracted parasitics; cells of top-cts-11 count every
instance, those of top-route-4 to top-route-8 leave out fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - slice-synth-1
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 17,842
     -
   * - slice-place-1
     - slice
     - placement
     - +27.7
     - 0
     - -7.9
     - 0.19
     - not routed
     - 18,650
     - 47.8%
   * - slice-place-2
     - slice
     - placement
     - -14.6
     - -14.6
     - -9.0
     - 0.195
     - not routed
     - 22,804
     - 53.1%
   * - top-place-1
     - top
     - placement
     - -904.7
     - -538,853
     - -9,991
     -
     - not routed
     - 38,649
     - 63.5%
   * - top-place-2
     - top
     - placement
     - -728.8
     - -410,044
     - +4.8
     - 0.19
     - not routed
     - 40,867
     - 63.5%
   * - top-place-3
     - top
     - placement
     - -134.5
     - -1,536
     - +0.8
     -
     - not routed
     - 40,919
     - 63.6%
   * - top-place-4
     - top
     - placement
     - -214.7
     - -4,579
     - +4.3
     -
     - not routed
     - 40,994
     - 63.6%
   * - top-place-5
     - top
     - placement
     - -134.5
     - -1,281
     - +0.8
     -
     - not routed
     - 41,024
     - 63.6%
   * - top-place-6
     - top
     - placement
     - -0.9
     - -1.6
     - +13.9
     -
     - not routed
     - 41,821
     - 63.6%
   * - slice-final-1
     - slice
     - GDS
     - +2.3
     - 0
     - +5.2
     - 0
     - 0
     - 24,864
     - 58.4%
   * - top-cts-3
     - top
     - clock tree
     - -66.2
     - -1,030
     - -205.3
     -
     - not routed
     - 52,271
     - 64.3%
   * - top-cts-10
     - top
     - clock tree
     - -5.5
     - -33
     - -31.3
     -
     - not routed
     - 46,764
     - 64.0%
   * - top-route-3
     - top
     - global routing
     - -153.2
     - -616
     - -29.9
     - 0
     - detailed routing unfinished
     - 
     - 
   * - slice-ir-1
     - slice
     - GDS (branch)
     - -6.8
     -
     -
     - 0
     - 0
     -
     -
   * - slice-ir-2
     - slice
     - GDS (branch)
     - +8.2
     - 0
     - +5.9
     - 0
     - 0
     -
     -
   * - slice-final-2
     - slice
     - GDS, signed off
     - +8.9
     - 0
     - +5.9
     - 0
     - 0
     - 24,868
     - 58.4%
   * - top-cts-11
     - top
     - clock tree
     - -13.7
     - -187
     - -38.0
     -
     - not routed
     - 47,526
     - 64.1%
   * - top-route-4
     - top
     - GDS
     - -18.5
     - -19
     - +2.6
     - 0
     - 0
     - 41,510
     - 64.5%
   * - top-route-5
     - top
     - GDS
     - -63.7
     - -394
     - -35.4
     - 0
     - 0
     - 42,112
     - 64.6%
   * - top-route-6
     - top
     - GDS
     - -46.0
     - -390
     - -11.3
     - 0
     - 0
     - 42,096
     - 64.6%
   * - top-route-7
     - top
     - GDS, ECO and final stages again in two rounds
     - -38.3
     - -68
     - +4.9
     - 0
     - 0
     - 42,263
     - 64.6%
   * - top-route-8
     - top
     - GDS, repair of the sign-off modes' port checks and final stage
     - -30.3
     - -147
     - +8.5
     - 0
     - 0
     - 42,855
     - 64.6%
   * - top-route-9
     - top
     - GDS, port registers' clock branches, port paths and final stage
     - -17.2
     - -20
     - +8.5
     - 0
     - 0
     - 42,971
     - 64.6%
   * - top-route-10
     - top
     - GDS, late port leaves moved, long-wire repeater and port paths again, final stage
     - -14.3
     - -45
     - +8.5
     - 0
     - 0
     - 43,018
     - 64.6%
   * - top-route-11
     - top
     - GDS, endpoint ECO on the sign-off modes' figures, final stage
     - -3.0
     - -9
     - +8.5
     - 0
     - 0
     - 43,024
     - 64.6%
   * - top-route-12
     - top
     - a second endpoint ECO round and final stage, not kept (its GDS replaced by top-route-11's)
     - -2.3
     - -4
     - +8.5
     - 0
     - 0
     - 43,024
     - 64.6%
   * - top-route-13
     - top
     - GDS, SLVT swaps on the worst setup paths (no routing), final stage
     - 0.0
     - 0
     - +8.5
     - 0
     - 0
     - 43,024
     - 64.6%
   * - top-route-14
     - top
     - GDS, SLVT swaps with a 27 ps margin on port paths (no routing), final stage
     - 0.0
     - 0
     - +8.5
     - 0
     - 0
     - 43,024
     - 64.6%
   * - top-route-15
     - top
     - GDS, SLVT swaps on the slices' clock trunk (no routing), final stage
     - 0.0
     - 0
     - +8.5
     - 0
     - 0
     - 43,024
     - 64.6%
   * - top-grt-1
     - top
     - probe: global routes of the tree stage's database with the clock on M4-M7 and M4-M5; global and detailed route stages with M4-M5 beside the release run (detailed route stopped twice by its memory cap)
     -
     -
     -
     - 0
     -
     -
     -
   * - top-route-16
     - top
     - stopped in 5_6_port_paths of its second pass: the mended RTL, routed with 0 violations and taken to GDS once; its sign-off run found a function fault of the port clock stage, and the stages ran again from 5_5_port_clock after four flow mends; its build is not kept, and top-route-17 lays the same RTL out again (figures of the global and detailed route stages)
     - -53.6
     - -1,182
     - -115.7
     - 0
     - 0
     - 238,854 (every instance)
     - 64.6%
   * - top-route-17
     - top
     - stopped in 5_7_endpoints: the slice built again and signed off (SIGNOFF PASS); the top's stages to 5_4_modes repeat top-route-16's, and 5_5_port_clock's new feed took every port register within 40 ps of the mean (figures of the global and detailed route stages)
     - -53.6
     - -1,182
     - -115.7
     - 0
     - 0
     - 238,854 (every instance)
     - 64.6%
   * - top-route-18
     - top
     - stopped in 5_3_eco: both levels built again from an empty build, the top on 14 threads; the slice signed off again (SIGNOFF PASS); the top's stages to global routing repeat top-route-17's, and detailed routing is new and clean (figures of the global and detailed route stages)
     - -53.6
     - -1,182
     - -115.7
     - 0
     - 0
     - 238,854 (every instance)
     - 64.6%
   * - signoff-9a22619
     - both
     - ``make signoff`` of commit 9a22619 on 8 threads, to its end, on two other machines; its build was not kept, and only the failing item of the top's sign-off run was read: hold at FF in shift (``runs/signoff-9a22619.rst``)
     -
     -
     - -0.945 (FF, shift)
     -
     -
     -
     -
   * - top-route-19
     - top
     - running in 5_3_eco: both levels built again from an empty build with the flow that adds 5_11_hold_vt, the top on 14 threads; the slice signed off again (SIGNOFF PASS); the top's stages to detailed routing repeat top-route-18's figures; a probe of the slower-Vt hold swaps on its routed database (figures of the global and detailed route stages)
     - -53.6
     - -1,182
     - -115.7
     - 0
     - 0
     - 238,854 (every instance)
     - 64.6%
