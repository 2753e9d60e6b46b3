Bank, fifth routed pass
=======================

bank-route-5 rebuilt the bank from synthesis with four changes, each from a
figure of bank-signoff-3, and bank-signoff-4 is its whole sign-off run
(``signoff run signoff/pcl_bank.toml -D bank_work=build/pcl_bank_r5``, so
that the top of top-route-3 could keep the bank of bank-route-4 meanwhile).

#. No hold check at the SRAMs' data pins, in either mode
   (``constraints/pcl_bank_func.sdc`` and ``pcl_bank_scan.sdc``). The write
   data register never changes at an edge where an SRAM writes. The SRAM
   simulation models check that in every simulation, and
   ``make write-hold-bad`` shows the check stopping a run with two writes on
   back-to-back cycles. The write clock gate now lands at the other flops'
   mean rather than 25 ps after it.
#. A BUFx16f for each SRAM's clock pin, beside the nearest flop leaf buffer
   and fed from that leaf's input, instead of the SRAM on the leaf itself.
#. M5 straps 2.7 um apart over the logic, and every clock buffer moved onto
   the nearest strap pair (see the power grid record).
#. The post-route ECO stage (see its record).

Routing
-------

Global routing had no overflow with the denser straps. The detailed router
stopped at its cap of 15 iterations with 18 markers, where bank-route-4
reached 3:

.. code-block:: text

   16619 6983 6736 1546 726 578 370 355 309 241 74 22 20 18 18

Four of them are shorts, which LVS reports: VDD to ``net9160``, two bits of
``u_table[17].read_data``, and two pairs of signal nets. The ECO stage kept
its swaps (hold TNS -27,128 ps to -27,060 ps in the flow's constraints, no
setup change), because the flow's own timing already met setup there
(+2.7 ps).
