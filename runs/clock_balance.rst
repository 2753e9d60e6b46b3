Clock balance between the levels
================================

The routed top of top-signoff-1 clocked the spine's core registers about
110 ps after the banks' registers, and flat timing (flat-1) read 286 ps of
skew. This record follows the second pass, which measured where the error
came from and moved the balance to a stage of its own.

Where the estimate went wrong
-----------------------------

The tree's hook on the top (``flow/scripts/top_cts_repair.tcl``) balances
the spine to the banks on the flow's placement estimate, with the bank's
views from its clock tree stage. Three figures were compared on the layout
of top-route-1 (scratch sessions, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Hook, after the tree
     - Fresh session, M5 wires
     - Fresh session, M7 wires
     - Sign-off, extracted
   * - North-west bank pin
     - about 300 ps
     - 243.7 ps
     - 210.8 ps
     - 188 ps
   * - Spine register ``u_range.hit[8]``
     - \-
     - 589.7 ps
     - \-
     - 592.6 ps

The hook's own figures for the same trunk were about 50 ps later than a
fresh session's on the saved database, and the trunk's 80 um hops run on
M7, not on M5. The bank's view from its tree stage gave its registers'
mean as the midpoint of its earliest and latest clock tree paths (334.8 ps),
about 50 ps after the routed bank's mean.

A post-route ECO was tried first, on a copy of top-route-1: extraction in
the flow's session, three chain buffers taken out, incremental global
route and one detailed-route pass. The detailed router reported 377,144
violations at 20% of its first pass, with 15.8 GB in use, and the run was
stopped; in a fresh session the incremental global route gives every net
new guides. The balance was moved before global routing instead.

The stage as built
------------------

``flow/scripts/top_clock_balance.tcl`` runs between the tree and global
routing, in a session of its own. It times the bank pins with M7 wires,
takes 23 ps off them (the difference to sign-off above), adds the routed
bank's mean clock arrival from its extracted views (``pcl_bank_ss.mean``,
written by the views session), and takes buffers out of the spine's delay
chain at the port one at a time until the core registers' mean meets that
figure. The AXI divider and the spine's clock gates hang below the chain's
removed end, so they move with it. On the tree stage of this pass, with the
bank's tree-stage mean in place of the routed one (a trial of the script):

.. code-block:: text

   top_clock_balance: spine core registers 113.6 ps after the banks' registers (bank's own tree 352.1 ps), chain of 12 buffers
   top_clock_balance: took out spine_clock_delay_12, spine core registers now 87.3 ps after the banks'
   ...
   top_clock_balance: took out spine_clock_delay_8, spine core registers now -7.2 ps after the banks'

Spine clock gates
-----------------

The tree builder hangs each of the spine's 81 clock gates on a leaf and
gives its registers a small tree of their own, so the range checkers'
bounds and the ingress write data came about 100 ps after the other core
registers, and the first hold repair after global routing (found 1,548
endpoints, -277.8 ps on a shift hop into ``u_ingress.write_data``) had
placed 26 buffers in 900 iterations when it was stopped. The tree's hook
now feeds each gate from the spine tree's net within 100 um that brings its
registers nearest the core mean, with at most six gates added to a net. A
first version also offered the delay chain at the port as taps; it hung
all 81 gates there, and the added load delayed every register behind the
chain by 60 ps (gated groups then 652.7 to 854.8 ps, on the hook's
estimate). With the spine's tree alone, the gated groups came to 17 to
57 ps after the core mean in a fresh session, from about 100 ps.

The run of the second pass
--------------------------

On the top's tree of top-cts-7, with the routed bank's mean of 340.6 ps
(bank-route-4's extracted views), the stage took five buffers out of the
chain (top-balance-1):

.. code-block:: text

   top_clock_balance: core registers at 667.1 ps, 81 gated groups at 684.2 to 724.5 ps
   top_clock_balance: spine core registers 125.1 ps after the banks' registers (bank's own tree 340.6 ps), chain of 12 buffers
   top_clock_balance: took out spine_clock_delay_8, spine core registers now 4.3 ps after the banks'
   top_clock_balance: bank registers at 542.7 ps, core registers at 550.4 ps, gated groups at 567.1 to 607.4 ps, AXI registers at 544.9 ps

Sign-off on the routed top (top-signoff-2) read the spine's ``clk_core``
registers at a mean of 543.5 ps and the ``clk_axi`` registers at 555.8 ps
at SS. Setup at SS went from -242.6 ps (top-signoff-1) to -53.0 ps; the
flat figures are in :doc:`own_checks`.
