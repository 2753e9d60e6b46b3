Ember-PCL design review
=======================

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
design's own hazards. Each fault below has a failing case and a fix in the
plan or the design. The last column names the testbench run, check or flow
run that shows the fix. Testbench runs are named by their ``+test`` value.

Faults in the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All three resets released together. The core reset holds the
       divider, so ``clk_axi`` makes no edge while ``axi_rst_n`` is low, and
       the AXI domain keeps its power-up state. A stale commit writes a
       random row.
     - high
     - The AXI reset synchronizer runs on ``clk_core``, is also asserted by
       the core reset, and stays asserted until ``clk_axi`` has made two
       rising edges after both resets and the divider are released.
     - ``+test=reset_all`` (all resets released together, an AXI reset
       inside a core reset and a core reset inside an AXI reset, with a
       write response and a commit waiting)
   * - R2
     - The divider hangs on the balanced trunk, so the AXI registers are
       clocked 230 to 375 ps after the core registers and over the 595 ps
       insertion limit.
     - high
     - The divider is clocked from an early tap of the trunk that is left
       out of balancing, so the AXI registers land at the core registers'
       mean arrival.
     - Clock tree stage of the top. The divider is fed from the spine's
       delay chain, which the clock balance stage then shortens with it.
       The divider's clock input now runs through a repeater every 80 um.
       On the routed top the AXI registers' mean arrival is 548.0 ps at SS
       against the boundary registers' 512.4 ps (top-signoff-5). In
       shift, the test clock muxes now tap the core tree where the AXI and
       sensor registers meet the core mean (top-route-8). With the delay
       chain spread along the spine's root net, the clock balance moves the
       divider's feed to the chain net that brings the AXI registers
       nearest the core mean: 7.8 ps after it on placement wires, and
       476.9 ps at SS against the boundary registers' 489.8 ps on the
       routed top (top-signoff-15; 496.6 ps against 457.3 ps in
       release-2's top-signoff-14, built without the spread). Flat
       insertion is 582.9 ps at a table SRAM of a bank, within 595 ps,
       since the bank's last clock branches stand at their loads (flat-14
       in release-4; 635.3 ps in flat-13, 632.1 ps in flat-11). In
       release-4 the AXI registers stood at 430.8 ps at SS against the
       boundary registers' 468.7 ps (top-signoff-17; 461.9 ps against
       486.0 ps in release-3's top-signoff-16); flat skew is still open.
   * - R7
     - A 1.4% top share of the 2% IR budget is short of the 1.67% that the
       top needs at a 50 um bump pitch.
     - medium
     - The share was first set at 0.4% in a bank and 1.6% at the top. The
       specification now gives 0.8% to a bank and 1.2% to the top, 2% in
       all, because the routed bank's drop lies in its cell rails and via
       stacks while the top with its bump map drops 0.96%.
     - IR runs of each level: the bank dropped 1.87% with M5 straps
       5.4 um apart (bank-signoff-3) and 0.46% on VDD and 0.45% on VSS with
       them 2.7 um apart (bank-signoff-4, and again in bank-signoff-12 and
       bank-signoff-15), within 0.8%; the top drops 1.05% on VDD, 0.78% on
       VSS and 0.15% and 0.22% on the sensor's rails, within 1.2%
       (top-signoff-11; 1.07% and 0.68% in top-signoff-14, 1.05% and 0.75% in top-signoff-13; 1.09% in
       top-signoff-9, 0.78% on VDD in
       top-signoff-8, before the bank stations).

Cases from a second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An asynchronous reset that reaches the D logic of synchronously
       reset registers directly is not timed. A commit flag can clear two
       cycles after the staging registers, and a half-cleared row is
       written.
     - high
     - Each reset synchronizer is followed by one ordinary register, which
       resets the domain's logic and the divider, so assertion is timed.
       The asynchronous output only gates the ports and stops the divider's
       clock gate.
     - ``+test=axi_reset`` and ``+test=core_reset`` (reset in mid-traffic,
       then an access in the first cycle); sign-off timing of every reset
       register
   * - C2
     - The key, result and droop budgets have no stated clock arrival for
       the parser and the action stage, so a budget counted from the clock
       pin fails setup or hold in silicon.
     - medium
     - Port delays count from the mean clock arrival at the boundary
       registers (``at_mean_arrival``), and the integration notes give that
       arrival for each corner once the clock tree is built.
     - Sign-off timing, port budgets and skew. The bank's registers on port
       paths spread 113 ps around their mean at SS, over the 42 ps limit
       (open).
   * - C3
     - A master that pipelines its writes loads the next row's first data
       word before the key port has taken the committed row.
     - high
     - Writes to the staging, target and commit registers are held while
       ``COMMIT_BUSY`` is set.
     - ``+test=axi_protocol`` (writes right behind a commit) and
       ``+test=rowwrite`` (row data staged right behind a commit)
   * - C4
     - A short AXI reset during a sensor transfer leaves the cancelled
       request in the sensor side's synchronizer. Its acknowledge answers
       the next write, so that write never reaches the sensor.
     - medium
     - After an AXI reset the AXI side starts the next transfer only after
       four ``clk_sense`` heartbeat edges and with the sensor side's
       acknowledge low. The acknowledge synchronizer has no reset. A
       cancelled write reaches the sensor at most once.
     - ``+test=sensor`` (twelve AXI resets at 2 to 35 cycles into a
       settings transfer, each followed at once by a new write; the sensor
       model counts the settings that reach its pins, and the run fails
       unless the cancelled write arrives at most once and the new one
       exactly once) and ``+test=sense_reset`` (function-3)
