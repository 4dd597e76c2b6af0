R30: revision B's floorplan, power grid and placement
=====================================================

Revision B is revision A's frozen netlist on an outline without the east 3% strip, which the host DMA's command queue takes. The flow builds it with ``REVISION=b`` in ``build/revb/``, from a copy of revision A's scan-inserted database (``build/flow/1_scan.odb``), through the same stages from the floorplan on. The revision reaches each stage as the environment variable ``FLOW_REVISION``, and each stage's build folder as ``FLOW_BUILD_DIR``, which ``flow/settings.tcl`` reads in place of ``build/flow``.

The floorplan stage keeps revision A's height of 2,219.52 um and takes 3% off revision A's 7,238 sites of width, rounded down to 7,020 sites, so the die is 3,229.20 um wide. The macros are placed by revision A's rules on revision A's width, so none moves. Revision B does not run the pin placer. It copies every pin shape from revision A's pin table (``doc/pins-a.csv``), and the east pins keep their y on the new edge. The power grid stage needed no change, because it puts the feed points at both ends of each met5 strap that reaches the die edge, wherever that edge is.

This run was made from a copy of run R24's ``1_scan.odb`` and views, at commit ``ba05631`` with three threads (``make place REVISION=b``), and the record's figures come from its logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (R24)
     - Revision B (R30)
   * - die (um)
     - 3,329.48 x 2,219.52
     - 3,229.20 x 2,219.52
   * - die area (um2)
     - 7,389,847
     - 7,167,274 (the limits' goal is 7,096,000 to 7,168,200)
   * - core x (um)
     - 11.04 to 3,318.44
     - 11.04 to 3,218.16
   * - starting utilization
     - 41.97%
     - 43.30% (at most 48%)
   * - taps
     - 67,677
     - 64,738
   * - met5 feed points west and east, ``vccd1`` / ``vssd1``
     - 70 and 81 / 71 and 82
     - 70 and 81 / 71 and 82
   * - global placement: HPWL, final congestion, area with inflation
     - 10.64 m, 1.2349, 1,675,056 um2
     - 10.80 m, 1.2526, 1,694,844 um2
   * - repair: buffers from ``repair_design``
     - 12,820
     - 13,198
   * - after legalization: worst setup slack and TNS at ss, hold, pins over the slew limit
     - -0.28 ns, -1.39 ns, +0.69 ns, 41
     - -0.28 ns, -0.28 ns, +0.69 ns, 54
   * - design area after repair
     - 3,326,499 um2
     - 3,328,730 um2

Placement on the narrower core costs 1.5% of wire length and nothing in placed slack. Revision B's worst path ends in the RS solver (``g_state[8].psi_below[4]``). The easternmost macro edge stands at 2,507.46 um, 710.7 um west of the new core edge, so the east strip held only logic in revision A.

Revision A unchanged
--------------------

Revision A's floorplan built by the changed flow (``make floorplan``) is byte for byte R24's ``2_floorplan.odb``. ``scripts/compare_floorplans.tcl`` also compares die, core, rows, every instance's place and orientation, every pin shape, blockages and obstructions:

.. code-block:: text

   FIRST_DB=<R24>/2_floorplan.odb SECOND_DB=build/flow/2_floorplan.odb openroad -exit scripts/compare_floorplans.tcl
   compare: 145125 items, 0 differ

The same comparison of revision A against revision B finds the die, the core, 808 row ends, the 35 east pins and the renumbered taps, and no macro.

Pin tables
----------

``make pin-table`` wrote ``doc/pins-a.csv`` from revision A's floorplan, and ``make pin-table REVISION=b`` wrote ``doc/pins-b.csv`` from revision B's. Each has 126 signal pins. The tables differ only in the 35 east rows, whose x goes from 3,329.48 to 3,229.20 um with the same layer, y and size. A table written from R24's ``final.odb`` equals ``doc/pins-a.csv``, so the pins did not move between floorplan and final database.

Floorplan check
---------------

``make check-floorplan REVISION=b`` on the repaired database ``build/revb/4_place.odb``:

.. code-block:: text

   PASS utilization      43.30% (at most 48%), cells 907140 um2, macros 2113777 um2
   PASS outline          3229.20 x 2219.52 um (expected 3229.20 x 2219.52), 7167274 um2 (goal 7096000 to 7168200)
   PASS keep-out         277.44 um square, 0 intruders
   PASS pin-sides        0 misplaced
   PASS pin-coordinates  0 of 126 pins away from revision A's table (east pins on the new edge)
   PASS pin-east-order   35 east pins, 35 in the table, {out_data[0]} {out_data[1]} {out_data[2]} ...
   PASS macro-orient     banks north 3 (R0), south 3 (MX)
   PASS macro-setback    0 faces with pins closer than 20 um to the core edge
   PASS macro-spacing    0 pairs closer than 60 um
   PASS macro-core       easternmost macro edge 2507.46 um, core edge 3218.16 um
   PASS scan-chains      8 of 8 chains from scan_in to scan_out, 13622 of 13622 scan flops, lengths 641 1854 1854 1855 1854 1855 1854 1855
   PASS scan-clocks      0 flops on the wrong clock
   PASS scan-balance     core_clk chains 1854 1854 1855 1854 1855 1854 1855
   PASS scan-ends        0 chains end on a synchronizer's first stage
   PASS routing-layers   signals met1-met4, clocks met3-met4, supplies met4 met5 (limits met4, met5), 0 pins above met4
   check_floorplan: all passed

``make check-floorplan-broken REVISION=b`` moves ``in_data[0]`` one met3 track north in a copy of the same database, and the check must fail:

.. code-block:: text

   moved in_data[0] north by 0.68 um to y 1056.380 um
   FAIL pin-coordinates  1 of 126 pins away from revision A's table (east pins on the new edge) {in_data[0]}
   check_floorplan: 1 failed

Revision A's check, with its new pin-coordinates and pin-east-order lines, passes on R24's ``4_place.odb`` (``make check-floorplan CHECK_DB=...``). On revision B's power grid database the check fails scan-chains alone (0 of 8 chains), because the chains are stitched in the place stage, so it is run from global placement on.

Sign-off configuration
----------------------

``signoff validate signoff/shrew_gcd_revb.toml`` found the keys, types and limits valid. ``signoff run signoff/shrew_gcd_revb.toml --early`` gave SIGNOFF PARTIAL with constrained (19 items), exceptions (3), sdc (21) and placement (2, taps only) passed, on ``build/revb/4_1_global.odb`` and again on ``build/revb/4_place.odb``. The lock was not applicable in the build's working copy.

Not run
-------

Clock trees, routing, the ECO, the final database and GDS of revision B were not run, so its frozen, equiv and every layout and timing check of the full sign-off were not judged. The frozen check also needs revision A's ``build/flow/final.odb`` in the same build. The hand-off views of both revisions are written into ``build/handoff/``, so revision B's would overwrite revision A's, and ``make signoff`` still signs off revision A alone (``SIGNOFF_REVISIONS``).
