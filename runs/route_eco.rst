Post-route ECO
==============

The last timing misses are fixed on the routed database by a stage of its
own between detailed routing and the final stage
(``flow/scripts/route_eco.tcl`` and ``flow/scripts/route_eco_check.tcl``).
An earlier try inserted buffers and rerouted in a fresh session: its
incremental global route gave every net new guides, and the detailed router
then reported 377,144 violations (see the clock balance record). The stage
therefore changes no placement and no route. ASAP7 draws each cell alike at
every threshold voltage, with the same outline and pins (the LEF views of a
cell differ only in their implant layers), so a threshold-voltage swap keeps
every connection.

Trials on bank-route-4
----------------------

The trials ran on a copy of the routed bank of bank-route-4 with the flow's
constraints, which time both the functional and the shift clocks.

#. The first version read its failing paths and swapped cells while it
   walked them. The timer invalidates its path objects on a swap, and the
   session stopped in ``sta::Path::vertex`` with a segmentation fault. The
   paths are now read out before any swap.
#. The second version swapped cells on failing setup paths (RVT to LVT),
   then on failing hold paths (LVT to RVT), checking the session's own
   worst slack after each swap. In the session, setup then read -2,468 ps,
   while a fresh session on the saved database read +11.5 ps at the same
   paths. The session's timing is not trusted after many swaps.
#. The stage now checks each swap only at its own endpoint and at the
   swapped cell, writes the result to ``5_4_route_eco.odb``, and a second
   session extracts and times it afresh. The swaps are kept only if setup
   and hold are no worse and one of them is better.

.. code-block:: text

   route_eco: before, worst setup -4.8 ps, worst hold -123.8 ps, setup TNS -29.0 ps
   route_eco: setup pass 1, 54 swaps, worst setup 11.5 ps, worst hold -123.8 ps, setup TNS 0.0 ps
   route_eco_check: worst setup      -4.8 ps before,      11.5 ps after
   route_eco_check: setup TNS       -29.0 ps before,       0.0 ps after
   route_eco_check: worst hold     -123.8 ps before,    -123.8 ps after
   route_eco_check: hold TNS     -28473.5 ps before,  -28403.7 ps after
   route_eco_check: the swaps are kept, 5_route.odb rewritten

The swaps mend setup. They do little for hold, because the hold buffers
that repair inserts are RVT already and RVT is the slowest threshold the
flow loads. Hold misses that remain after routing need the repair after
global routing to see them (see the AXI output record).
