Bank, sixth pass: the router to its own stop
============================================

bank-route-5 stopped at its cap of 15 detailed-route iterations with 18
markers, 4 of them shorts that LVS then found (bank-signoff-4). The counts
were still falling over the last iterations:

.. code-block:: text

   16619 6983 6736 1546 726 578 370 355 309 241 74 32 22 20 20 18

Electrical margins, stopped at global route (bank-route-6a)
-----------------------------------------------------------

A first try also set the repair's slew and capacitance margins to 20%, for
the 40 pins over the slew limit at SS in bank-signoff-4. From the same
placement, the hold repair after the tree then went through instead of
stopping: 2,479 hold buffers against 68, and the setup repair after global
routing started from a worse design:

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-route-5
     - bank-route-6a
   * - Hold buffers after the tree
     - 68 (stopped at -71.2 ps)
     - 2,479 (to +2.9 ps)
   * - Setup after the tree's repair
     - -35.7 ps
     - -53.7 ps
   * - Setup at the start of the repair after global routing
     - -95.5 ps, TNS -1,489.1 ps, 379 endpoints
     - -135.9 ps, TNS -7,415.8 ps, 518 endpoints

The run was stopped during that repair. The margins were taken out, and
the pass was started again from bank-route-5's global route with only the
router's cap raised (``DETAILED_ROUTE_END_ITERATION`` 64), so that its
first fifteen iterations repeat bank-route-5's.

Router to its own stop, stopped (bank-route-6)
----------------------------------------------

From bank-route-5's global route, on 7 threads, the router repeated
bank-route-5's fifteen iterations marker for marker and then stayed
between 18 and 22:

.. code-block:: text

   16619 6983 6736 1546 726 578 370 355 309 241 74 32 22 20 20 18
   18 22 21 19 19

Six iterations past the old cap left one marker more than at the cap, so
the run was stopped after 21 iterations (3 h 20 min) as not converging.
At the old cap the markers are bank-route-5's (bank-signoff-5): 12 M3
spacings between VDD straps and signal wires at the east edge of the third
channel (x 228 to 231 um), the M2 spacing at ``u_table[17]`` and the 4
shorts. Where the later iterations left theirs was not read, because the
stopped run wrote no report. Since more iterations did not bring the count
down, the next attempt is at the strap geometry at that channel edge, a
change to the bank's grid and a whole bank pass. The cap stays at 15 on
the main line.
