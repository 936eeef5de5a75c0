=====================================================================
release-1.0: make signoff from a clean checkout
=====================================================================

``make signoff`` from the clean checkout passed at both levels with every
project check passing (ended 07:51 UTC on 2026-12-28, exit 0), and
``signoff run --release`` passed at both levels on this build. ``make
handoff`` has not been run on it, so release 1.0 is **not** yet made.

The run
=======

- A fresh clone of commit 0215572 (the commit that records top-route-15),
  with ``build/`` linked to an empty folder and an empty environment but
  for ``PATH``, ``FLOW_HOME`` and ``HOME``::

      make THREADS=8 signoff

  The RTL, bench, constraints and flow scripts at 0215572 are those of
  every later commit up to the one that adds this record; the later commits
  change documents and add a probe that no stage reads
  (``make top-probe-trunk-layers``).
- Started 20:55 UTC on 2026-12-27. The working session ended during
  ``5_4_modes`` and stopped it; the same command in the same folder was
  started again at 02:10 UTC on 2026-12-28. The stages' input signatures
  found every finished stage up to date, so the run carried on with
  ``5_4_modes`` from its start. ``make signoff`` empties its summary when it
  starts, so its summary and ``build.log`` cover the second part only; the
  first part's output was kept beside the build.
- ``signoff run signoff/mgt_slice.toml --release`` ran on the clean slice
  build during the first part, and ``signoff run signoff/mgt_top.toml
  --release -j 3`` was started beside the whole runs at 06:29 UTC, once the
  top's GDS was merged, each with its own output folder.

Stage times
===========

Seconds, as the stages print them, on 8 threads::

    mgt_slice  synthesis and link about 66, floorplan 9, pdn 24, place 188,
               tree 36, cts 166, grt 170, route 1,647, eco 62, final 59,
               GDS merge about 7, views 27 + 29 + 28
    mgt_top    synthesis about 34, link about 8, floorplan 9, pdn 209,
               place 441, tree 419, cts 448, grt 1,640, route 4,166,
               eco 7,075, modes 3,336 (second part), port clock 3,343,
               port paths 3,544, endpoints 3,307, vt 1,338,
               clock vt 452, final 149, GDS merge about 14

The first part finished every stage through the top's ``5_3_eco`` by
01:38 UTC (4 h 43 min); the second ran ``5_4_modes`` to the top's GDS merge
and ended the build step at 06:28 UTC (4 h 18 min): about 9 h of building,
besides the part of ``5_4_modes`` that the stop threw away. Times come from
the stages' own lines and, for synthesis, link and the GDS merges, from the
files' dates.

Repeatability
=============

Every database that the run made equals the builds recorded in
top-route-15 and slice-final-2 byte for byte, as far as they were compared
(SHA-256 or MD5 of the files):

- the slice's final netlist and fast timing view;
- the top's ``5_cts``, ``5_2_route``, ``5_3_eco``, ``5_4_modes``,
  ``5_5_port_clock``, ``5_6_port_paths``, ``5_7_endpoints`` and ``5_8_vt``
  databases, the final database and the final netlist;
- the top's SPEF, but for its ``*DATE`` line;
- the top's GDS, read record by record with the date fields of its library
  and cell headers blanked (a one-off comparison, not a check of the
  project).

The stage figures printed on the way equal those of top-route-15 line for
line (final stage: setup 0.0 ps at both corners on the flow's constraints,
hold +9.9 ps at SS and +8.5 ps at FF, 43,024 cells, 64.6%).

Verdicts so far
===============

Steps of ``make signoff`` (its summary)::

    build            PASS
    mgt_slice        PASS    SIGNOFF PASS mgt_slice: 29 passed (06:28 to 06:39 UTC)
    mgt_top          PASS    SIGNOFF PASS mgt_top: 30 passed (06:39 to 07:26 UTC)
    project-checks   PASS    project checks: 5 passed, 0 failed (07:26 to 07:51 UTC)

The top's whole run gave top-route-15's figures: setup 0.0 ps where the
lockup latches borrow, hold +1.919 ps (FF, shift), IR drop 1.88%, no DRC
violation (drc 2,803 s), 43,024 placed cells, and its ``record`` check
compared 20 of 20 figures with ``runs/signoff.csv``. The project checks:
scan shift through 4 and 36 chains, the four-state reset simulation on RTL
and netlists of both levels, BIST on the netlist (4 runs), flat timing in
every mode at both corners (setup 0.0 ps at SS where the lockup latches
borrow, hold +5.9 ps at FF), layout figures; the same as top-route-15's.

``signoff run --release``::

    mgt_slice        SIGNOFF PASS, 29 checks (first part, clean slice build)
    mgt_top          SIGNOFF PASS mgt_top: 30 passed, record 20 of 20 (-j 3, 06:29 to 08:28 UTC)

``make handoff`` has not been run on the release build.

What is left
============

``make handoff`` on this build (with ``HANDOFF_RUN_SLICE`` and
``HANDOFF_RUN_TOP`` set to ``release-1.0``), its result here, and the run
table's row.
