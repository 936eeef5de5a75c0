===========================================================================
signoff-9a22619: ``make signoff`` of commit 9a22619 on its default 8 threads
===========================================================================

signoff-9a22619 is ``make signoff`` on a clean checkout of commit 9a22619,
with ``THREADS`` left at its default of 8, run to its end on two machines
other than the one of the other run records. It builds the slice, its
timing views and the top to the final stage, then runs the whole sign-off
of each level and the project checks. Commit 9a22619 has the RTL of
c9afea5, with the top's three mends, and the flow of eeb01c8, the same as
top-route-17 and top-route-18. The stages up to global routing do not
depend on the thread count; from detailed routing on, the top's layout on 8
threads is its own, neither top-route-17's (10 threads) nor
top-route-18's (14).

What was read
=============

The run's build, logs and reports were not kept here. One line of it was
read, the item of the top's sign-off run that failed and was not on the
pending list, which was empty at 9a22619; both machines gave it::

    mgt_top:slack:hold/shift/FF: -0.000945 ns (at least 0), update_valid to u_update_skid.second_data[64]$_SDFFE_PN0P_/D; 2 of 13435 endpoints miss, by 0.001446 ns in all

So the top misses hold by 0.945 ps at FF in shift on the update skid
buffer's ``second_data[64]``; a second endpoint misses by the remaining
0.501 ps, and its name was not read. No other figure of the run was read:
not its stage lines, not the other checks of either sign-off run, not the
project checks, and not the summary of ``make signoff``. This record does
not say that anything else in the run passed.

The miss
========

The endpoint is the one that top-route-16's first pass left 0.3 ps short of
hold at FF in shift (``runs/top-route-16.rst``). There, ``5_10_leaf_vt``,
the last stage before the final one, swapped to SLVT the buffer of
``tck``'s branch into the core clock mux, the register's leaf buffer and
the balancing buffer that drives that leaf alone, and had no buffer left to
swap, since the one above drives 17 leaves; every cell of the data side from ``update_valid`` is LVT, and no
slower Vt of the same outline is loaded, so no swap can slow it; and the
endpoint ECO (``5_7_endpoints``) could put in no delay cell, since one
costs about 2.75 ps of setup at SS for each ps of hold at FF and the path
kept 13.9 ps of setup at SS before its clock was made faster. The stage
lines of signoff-9a22619 were not read, so whether its 8-thread layout
misses for the same cause is not known.

Where it stands
===============

The item is listed in ``signoff/pending`` with this figure, so the top's
sign-off run of the same layout ends in SIGNOFF OPEN at best, not SIGNOFF
PASS. Not tried: loading a slower Vt (RVT) for the data-side cells, so that
``5_10_leaf_vt`` or the endpoint ECO could slow a data-side cell of this
path in place of a delay cell. The top is still not signed off on the
mended RTL.
