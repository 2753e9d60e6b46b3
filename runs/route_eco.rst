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

Patches lost, and the fix
-------------------------

In bank-route-5 and top-route-3 the stage kept its swaps, and the database
it wrote had been extracted in the same session. Extraction drops the
router's patches, so sign-off's routing check on the top found 16,893
markers where the router had left none:

.. code-block:: text

     10796 Min Area/M2
      2268 Min Area/M4
       985 Min Area/M3
       920 Corner Spacing/M3
       815 Min Area/M5
       711 Corner Spacing/M4

Both sign-off runs were stopped, the router's own database was put back as
the routed database of both levels, without the swaps, and the final
stage ran again. The swaps had changed the top's setup in the flow's own
timing from -56.3 ps to -53.6 ps, and the bank's not at all, so nothing was
given up. The stage now writes its swaps as a list, and the check applies
them to the router's own database in a fresh session and saves it before
it extracts. On the copy of bank-route-4 it applied 82 swaps and gave the
same figures as above. Its routing on that copy was not checked by
sign-off: the run was stopped with the others. It has not yet run in a
whole pass.
