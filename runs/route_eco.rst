Post-route ECO
==============

The last timing misses are fixed on the routed database by a stage of its
own between detailed routing and the final stage
(``flow/scripts/route_eco.tcl``; its check was a script of its own until
the stage went to one corner a session).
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

One corner a session, on the extracted wires
--------------------------------------------

bank-signoff-5 read setup 13 ps worse than the stage's own session had
timed its 36 hold swaps, so the stage made no swap from then on. Its
sessions were then compared with sign-off's on bank-route-5's routed
database, path by path:

* The stage's session read the write command path
  (``wr_valid_q`` to ``u_table[12].u_ram/addr_in[0]``) at +228.8 ps; a
  session with sign-off's libraries, extraction and constraints read it at
  +61.6 ps. The stage's nets had their pin loads alone (``place8188/Y``
  at 2.5 fF against 19.1 fF, the clock input at 4.5 fF against 23.1 fF):
  the timer takes extracted parasitics only from a SPEF file, and the
  stage extracted and timed straight away. Every verdict of the earlier
  stage, including the -2,468 ps of the second trial above, was read
  without the routed wires.
* With the extraction written to SPEF and read back, the stage's session
  gave every delay of that path as sign-off's did, and its worst setup
  slack at the slow corner was sign-off's -79.4 ps
  (``wr_row_q[5]`` to ``u_table[2].u_ram``).
* The database's own SDC pins each port's budget to one register's clock
  pin. Reading the flow's constraints over it stopped the session in
  ``enqueueRefPinInputDelays`` (segmentation fault), so the stage now loads
  the database with no constraints, extracts, and reads the flow's own
  constraints with the tree built; the port budgets then stand on the
  layout's mean arrival, as in sign-off. Its fast corner then read hold at
  -13.0 ps, sign-off's bank-signoff-6 figure.
* The SPEF writer escapes the brackets in the scan stitch's net names
  (``scan_out_buffer\[0\]``), which the reader then does not find: four
  nets were left with pin loads only. The stage unescapes them before it
  reads the file, and stops if any driven net is left without parasitics
  (only the tree's 35 dummy loads, which drive no net, may be). Without the
  unescape, the session stopped with "8 drivers partly without parasitics".

The stage (``flow/scripts/route_eco.tcl``) now runs five sessions of one
corner each: setup swaps at the slow corner (RVT to LVT); at the fast
corner, the setup swaps that take the hold slack through their cell below
10 ps and lower than it was are undone, then hold swaps; at the slow
corner, the hold swaps that take the setup slack through their cell below
10 ps and lower than it was are undone; then the check, one session a
corner, keeps the swaps only if worst slack and TNS of setup and hold are
no worse at both corners and one of them is better. The typical corner is
not timed by the stage.

On a copy of bank-route-5 (commit f008cae; bank-route-5e in the runs
table), the check read:

.. code-block:: text

   route_eco: slow corner, worst setup     -79.4 ps before,     -58.5 ps after
   route_eco: slow corner, setup TNS     -8960.8 ps before,   -4805.6 ps after
   route_eco: slow corner, worst hold       11.2 ps before,      11.2 ps after
   route_eco: fast corner, worst setup      58.7 ps before,      58.6 ps after
   route_eco: fast corner, worst hold      -13.0 ps before,     -13.0 ps after
   route_eco: fast corner, hold TNS        -26.6 ps before,     -22.5 ps after
   route_eco: the swaps are kept, 5_route.odb rewritten

It kept 483 swaps: 481 for setup (128 BUFx5, 74 BUFx6f, 53 BUFx2, 44
BUFx3, 42 AOI21x1, 41 INVx6 and others, RVT to LVT) and 2 for hold; 2
setup swaps were undone by the fast corner's guard. A second pass found no
RVT cell left on a failing setup path. SLVT cells, which the specification
allows on up to 28% of the cells, are not in the flow's libraries, so the
stage cannot use them. The version with the unescape and the annotation
check (the main line after commit f008cae) made the same 483 swaps on the
same copy and wrote a byte-identical database.

The check on a bad input (``make bank-route-eco-bad``): on a copy of the
router's database, tests/cases/route_eco_bad.tcl moves the LVT logic cells
of the 50 worst failing setup paths to RVT (26 swaps), and the check must
keep the router's database:

.. code-block:: text

   route_eco_bad: 26 swaps to a slower threshold on 50 failing setup paths
   route_eco: the swaps are not kept, 5_route.odb is the router's database
   bank-route-eco-bad: the check kept the router's database

SLVT and slew (bank-route-9)
----------------------------

Setup swaps may now go on to SLVT (``ECO_SLVT=1``): the slow corner's
session reads the kit's SLVT LEF and its combinational SLVT Liberty for the
corner, and a cell on a failing setup path steps RVT to LVT, then LVT to
SLVT, each step kept only if its endpoint's slack improves, while SLVT
stays within 5% of the logic cells (``ECO_SLVT_SHARE``; the specification
allows 28%). The final stage merges the SLVT cells' layout, and the bank's
views and sign-off read their Liberty. Then the driver of each net with a
pin over its slew limit takes the same steps while the net's worst slew
improves; these count as setup swaps, so the fast corner's guard looks at
their hold.

bank-route-9 rebuilt the bank from an empty build folder at commit a611db3
on 10 threads. Its router's database timed exactly as bank-route-5's
(-79.4 ps, TNS -8,960.8 ps at SS), with 18 markers after the 15th
iteration, as before. The stage read:

.. code-block:: text

   route_eco: slow corner, setup pass 1, 1264 swaps, as timed in this session: worst setup -27.8 ps, setup TNS -451.0 ps, worst hold 11.2 ps, hold TNS 0.0 ps
   route_eco: slow corner, setup pass 2, 0 swaps, as timed in this session: worst setup -27.8 ps, setup TNS -451.0 ps, worst hold 11.2 ps, hold TNS 0.0 ps
   route_eco: slew, 6 swaps on the drivers of 9 nets, pins over the limit 40 -> 22, as timed in this session
   route_eco: 7 setup swaps undone below the guard
   route_eco: slow corner, worst setup     -79.4 ps before,     -27.8 ps after
   route_eco: slow corner, setup TNS     -8960.8 ps before,    -451.0 ps after
   route_eco: slow corner, worst hold       11.2 ps before,      11.2 ps after
   route_eco: fast corner, worst setup      58.7 ps before,      68.5 ps after
   route_eco: fast corner, worst hold      -13.0 ps before,     -13.0 ps after
   route_eco: fast corner, hold TNS        -26.6 ps before,     -22.5 ps after
   route_eco: the swaps are kept, 5_route.odb rewritten

It kept 796 swaps (462 RVT to SLVT, 319 LVT to SLVT, 13 RVT to LVT for
setup and slew, 2 LVT to RVT for hold); the final netlist has 781 SLVT
cells. The pass counts each step of a chain, so its 1,264 are more than
the swaps kept. The worst setup path left, ``rst_n`` to
``enable_q[255]``, is a port path whose capture register's clock comes
about 61 ps before the bank's mean; it is a clock matter, not one that a
swap reaches. The hold miss at FF (``scan_in[1]`` to a scan input) needs
delay that no swap gives: the two hold swaps took its TNS from -26.6 ps
to -22.5 ps only. Of the 22 pins left over the slew limit in the
session, 4 are on nets driven by flops' QN pins, whose drivers the stage
did not swap (a probe on the same database found them skipped).
