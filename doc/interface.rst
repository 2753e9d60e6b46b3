Ember-PCL interface
===================

Ember-PCL classifies one search key per core cycle against four banks of
256 rules and returns the action of the best matching rule. This guide gives
what you see at the ports and registers. It is the reference for the
testbench and the reference model, so every rule that a check relies on is
stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.19 GHz (0.840 ns). Scan shift clock in scan mode.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous assertion.
   * - ``clk_sense``
     - in
     - Sensor reference clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``sense_rst_n``
     - in
     - Sensor reset, active low, asynchronous assertion.
   * - ``clk_axi_out``
     - out
     - The AXI clock, for the control ring.
   * - ``test_mode``
     - in
     - Scan mode. Hold it low in functional operation.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[19:0]``
     - in
     - Scan chain inputs, four chains in each bank and four in the spine.
   * - ``scan_out[19:0]``
     - out
     - Scan chain outputs. They are 0 in the RTL, because the chains are
       stitched after placement.

``clk_axi_out`` passes every other ``clk_core`` pulse. Its period is
1.680 ns and it is high for 0.420 ns (25% duty cycle). Each rising edge is a
rising edge of ``clk_core``, so you can treat the two as one clock that
ticks every other core cycle. ``clk_axi_out`` is held low while the core
reset is asserted and makes its first rising edge at the fourth ``clk_core``
edge after ``rst_core_n`` rises. With ``test_mode`` high it carries
``clk_core``.

Key port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``key_valid``
     - in
     - A key is offered.
   * - ``key_data[103:0]``
     - in
     - The IPv4 five-tuple, laid out below.
   * - ``key_ready``
     - out
     - The block takes the key at this edge if ``key_valid`` is also high.

A key is accepted at a rising edge of ``clk_core`` where ``key_valid`` and
``key_ready`` are both high. ``key_ready`` is low while the core reset is
asserted (it falls as soon as ``rst_core_n`` falls, without a clock) and
until the release given under resets. It is also low for exactly one cycle
for each row write, as described under row writes. At all other times it is
high, so a parser that always offers a key gets one accepted every cycle.

.. list-table:: Five-tuple layout
   :header-rows: 1

   * - Bits
     - Field
   * - 103:72
     - Source IPv4 address
   * - 71:40
     - Destination IPv4 address
   * - 39:24
     - Source port
   * - 23:8
     - Destination port
   * - 7:0
     - IP protocol

The search key is 120 bits wide: ``{hit[15:0], key_data[103:0]}``, where
``hit[i]`` is the result of range checker ``i`` for this key. Bit 0 of the
search key is bit 0 of the protocol and bit 119 is ``hit[15]``.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - A result is presented for one cycle. There is no back-pressure.
   * - ``res_hit``
     - out
     - Some enabled rule of some bank matched the key.
   * - ``res_rule[9:0]``
     - out
     - ``{bank[1:0], index[7:0]}`` of the winning rule, 0 on a miss.
   * - ``res_priority[11:0]``
     - out
     - The winning rule's priority, 0 on a miss.
   * - ``res_action[19:0]``
     - out
     - The winning rule's action, or ``DEFAULT_ACTION`` on a miss.
   * - ``droop_flag``
     - out
     - The sensor's droop flag, synchronized to ``clk_core``.

Results leave in the order the keys were accepted. A key accepted at core
edge E0 has its result driven after edge E11 so that the action stage samples
it with ``res_valid`` high at edge E12, twelve cycles later. While
``res_valid`` is low, ``res_hit``, ``res_rule``, ``res_priority`` and
``res_action`` are all zero. While the core reset is asserted the whole
result port is low, from the moment ``rst_core_n`` falls.

``droop_flag`` follows the sensor's droop output within four core cycles
after the next ``clk_sense`` edge. The core reset does not affect it.

Classification
--------------

Each bank holds ``RULES`` rules (256 unless the block is built otherwise),
numbered from 0. Rules at or above ``RULES`` do not exist and never match,
whatever the tables and the rule-enable vector hold there. Within one bank, rule ``r`` matches a key when it is enabled
and, for every table ``t`` from 0 to 19, bit ``r`` of row ``s`` of table ``t``
is 1, where ``s`` is search key bits ``6t+5`` down to ``6t``. The bank's
winner is its matching rule with the lowest index. Its action word, row
``r`` of the bank's action table, is ``{priority[11:0], action[19:0]}``.

Between the four banks the winner is the one with the lowest priority value.
When two or more winners have the same priority, the lowest bank number wins.
If no bank has a match, ``res_hit`` is 0 and ``res_action`` is
``DEFAULT_ACTION``.

Prefix, ternary and exact matches over the key are all expressed in the
table contents. A rule that does not care about slice ``t`` has bit ``r`` set
in all 64 rows of table ``t``. A port range is expressed through one of the
range checkers and a ternary match on its hit bit.

Range checkers
--------------

Checker ``i`` (0 to 15) compares one port of the key with its bounds.
``hit[i]`` is 1 when the checker is enabled and ``LOW <= port <= HIGH``,
where the port is the source port when ``SELECT`` is 0 and the destination
port when it is 1. A checker with ``LOW`` above ``HIGH`` never hits.

AXI4-Lite port
--------------

The control port is an AXI4-Lite slave with 12-bit addresses and 32-bit data
on ``clk_axi_out``. Ports: ``axi_awvalid``, ``axi_awready``,
``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.

The slave serves one write and one read at a time. Edges below are rising
edges of ``clk_axi_out``.

* The write readies are registered. The slave raises ``axi_awready`` and
  ``axi_wready`` together, for one cycle, after an edge at which it saw
  ``axi_awvalid`` and ``axi_wvalid`` both high, no write response waiting
  and the write not held (see row writes and sensor). The write is accepted
  at the next edge. You must keep both valids and the address and data
  stable until then, as AXI requires. A master that waits for
  ``axi_awready`` before it raises ``axi_wvalid`` never completes a write.
* The register takes the new value at the accepting edge, byte by byte as
  ``axi_wstrb`` gives. ``axi_bvalid`` rises after that edge and stays high
  until ``axi_bready`` is seen at an edge. The next write's readies can rise
  only after that edge, so with ``axi_bready`` held high the slave accepts
  one write every three cycles.
* ``axi_arready`` is high whenever no read data is waiting. A read is
  accepted at the edge where ``axi_arvalid`` and ``axi_arready`` are high.
  ``axi_rdata`` holds the register's value at the accepting edge, with
  ``axi_rvalid`` high from that edge until ``axi_rready`` is seen. With
  ``axi_rready`` held high the slave accepts one read every two cycles.
* A read and a write of the same register accepted at one edge: the read
  returns the value from before the write.
* Address bits 1:0 are ignored. An address that is not in the map below
  returns ``SLVERR`` (``axi_bresp`` or ``axi_rresp`` = 2) and changes
  nothing, and a read of it returns 0. All other accesses return ``OKAY``,
  except a rejected commit and a sensor write while the sensor domain is in
  reset (see sensor). A write to a read-only register returns ``OKAY``
  and changes nothing.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - AXI
     - 0x50434C01
     - Identification
   * - 0x004
     - ``CONFIG``
     - RO
     - AXI
     - 0x14040100 at 256 rules
     - [15:0] ``RULES``, [23:16] banks (4), [31:24] tables per bank (20)
   * - 0x008
     - ``STATUS``
     - RO
     - AXI
     - 0
     - [0] ``COMMIT_BUSY``, [1] ``COMMIT_ERROR``, [2] ``SENSE_BUSY``
   * - 0x00C
     - ``DEFAULT_ACTION``
     - RW
     - core
     - 0
     - [19:0] action returned on a miss
   * - 0x040 + 4k
     - ``ROW_DATA0`` to ``ROW_DATA7``
     - RW
     - AXI
     - 0
     - Bits 32k+31 to 32k of the staged row (k = 0 to 7)
   * - 0x060
     - ``ROW_TARGET``
     - RW
     - AXI
     - 0
     - [4:0] target, [9:8] bank, [23:16] row
   * - 0x064
     - ``ROW_COMMIT``
     - WO
     - AXI
     - 0
     - [0] commit the staged row, reads 0
   * - 0x100 + 8i
     - ``CHECK_BOUNDS<i>``
     - RW
     - core
     - 0
     - [15:0] ``LOW``, [31:16] ``HIGH`` of checker i (0 to 15)
   * - 0x104 + 8i
     - ``CHECK_CTRL<i>``
     - RW
     - core
     - 0
     - [0] ``ENABLE``, [1] ``SELECT`` (0 source port, 1 destination port)
   * - 0x200
     - ``SENSE_CTRL``
     - RW
     - AXI
     - 0
     - [0] ``ENABLE``, [13:8] ``TRIM``
   * - 0x204
     - ``SENSE_SAMPLE``
     - WO
     - AXI
     - 0
     - [0] request one temperature sample, reads 0
   * - 0x208
     - ``SENSE_DATA``
     - RO
     - AXI
     - 0
     - [9:0] last temperature sample, [16] ``droop_flag`` at the accepting
       edge

Bits outside the listed fields read as 0. A write to ``ROW_COMMIT`` or
``SENSE_SAMPLE`` acts only when ``axi_wstrb[0]`` and ``axi_wdata[0]`` are
both 1. Any other write to them returns ``OKAY`` and does nothing. Every
write to ``SENSE_CTRL`` starts a transfer to the sensor, whatever its
strobes. While the sensor domain is in reset, every write to
``SENSE_CTRL`` or ``SENSE_SAMPLE`` returns ``SLVERR`` instead (see sensor).

Registers in the core domain are written from AXI over a synchronous
crossing and read back the same way. A key accepted from the fourth core
cycle after the write's accepting edge onward uses the new value. A key
accepted earlier whose result has not yet left the block may use either
value. A read accepted at the next edge after the write returns the new
value. If you need an exact cut-over between keys, use a row write, which is
ordered with the keys.

Row writes
~~~~~~~~~~

A row write replaces one row of one table of one bank. You stage the row in
``ROW_DATA0`` to ``ROW_DATA7`` and ``ROW_TARGET``, then write 1 to
``ROW_COMMIT``.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Table
     - Row
     - Data used
   * - 0 to 19
     - Stride table t
     - 0 to 63
     - All 256 bits, bit r for rule r
   * - 20
     - Action table
     - 0 to ``RULES`` - 1
     - Bits 31:0, ``{priority[11:0], action[19:0]}``
   * - 21
     - Rule-enable vector
     - ignored
     - Bits 0 to ``RULES`` - 1, bit r enables rule r

A commit whose target is above 21, or whose row is out of range for its
target, is rejected: the write returns ``SLVERR``, nothing is written to the
tables, and ``COMMIT_ERROR`` is set until the next accepted commit. A read
at the commit's accepting edge returns the old ``COMMIT_ERROR``, and a read
at the next ``clk_axi_out`` edge the new one. A stride table row of 64 or
above is therefore never written.

An accepted commit sets ``COMMIT_BUSY``. The key port then drops
``key_ready`` for one cycle, and the row write takes that key slot down the
pipeline. Every key accepted before the slot is classified with the old row,
and every key accepted after it with the new row. No key sees a mix. While
``COMMIT_BUSY`` is set, a write to ``ROW_DATA0`` to ``ROW_DATA7``,
``ROW_TARGET`` or ``ROW_COMMIT`` is held: the slave does not raise its
readies until ``COMMIT_BUSY`` clears, so the staged row cannot change before
the key port has taken it. Writes to other registers are not held, but
because the slave takes one write at a time, a held write also delays every
write queued behind it.

The table below gives the sequence in core cycles. W is the
``clk_axi_out`` edge that accepts the ``ROW_COMMIT`` write, so W+2, W+4 and
so on are also ``clk_axi_out`` edges.

.. list-table:: Commit sequence
   :header-rows: 1

   * - Edge
     - Inside the block
     - At the ports
   * - W
     - Commit request set
     - ``axi_bvalid`` rises. A read at W still returns ``COMMIT_BUSY`` = 0.
   * - W+1
     - Key port takes the request
     - ``key_ready`` falls
   * - W+2
     - Write takes the E0 slot, acknowledge raised
     - No key is accepted at W+2. ``key_ready`` rises. A read returns
       ``COMMIT_BUSY`` = 1.
   * - W+3
     - Row, target and data taken from the staging registers (E1)
     -
   * - W+4
     - AXI side sees the acknowledge and drops the request. Bank station
       (E2).
     -
   * - W+5
     - Bank input register (E3). Acknowledge dropped.
     -
   * - W+6
     - Stride table written (E4)
     - A read returns ``COMMIT_BUSY`` = 0. The readies of a held write rise.
   * - W+8
     - Rule-enable vector written (E6)
     - A held write, such as the next commit, is accepted at the earliest
   * - W+10
     - Action table written (E8)
     -

A key accepted at W+1 or earlier uses the old row, and a key accepted at
W+3 or later the new one. Row writes reach the banks at least eight core
cycles apart. A full row (eight data words, the target and the commit) takes
at least 30 ``clk_axi_out`` cycles over AXI, and an action row, which needs
only ``ROW_DATA0``, takes at least nine.

The tables and the action table cannot be read back. Software keeps its own
copy. All rules are disabled after a core reset, so you write a rule's table
rows and action before enabling it. To change a live rule, disable it, rewrite
its rows and enable it again, so that no key matches a half-written rule.

Sensor
------

``SENSE_CTRL`` and ``SENSE_SAMPLE`` start a transfer to the sensor interface
on ``clk_sense``, with a four-phase request and acknowledge handshake.
``SENSE_BUSY`` is set from the edge after the accepting edge until the
handshake has returned to idle. A ``STATUS`` read accepted at the next
``clk_axi_out`` edge after the accepting edge returns ``SENSE_BUSY`` = 1. A
control transfer takes about six ``clk_sense`` periods. A write to either
register while ``SENSE_BUSY`` is set is held until it clears, unless the
sensor domain is in reset.

The sensor domain counts as in reset for sensor writes accepted from the
4th ``clk_axi_out`` edge after the first ``clk_sense`` edge after
``sense_rst_n`` falls, up to the 3rd ``clk_axi_out`` edge after the sensor
interface leaves reset. Such a write is not held, whatever ``SENSE_BUSY``
shows: it returns ``SLVERR`` and has no effect. ``SENSE_CTRL`` keeps its
value, no transfer starts, and ``SENSE_BUSY`` and ``SENSE_DATA`` do not
change because of it. Writes to other registers are never held by the
sensor.

A control transfer loads ``ENABLE`` and ``TRIM`` into the sensor. A sample
raises the sensor's sample input for one ``clk_sense`` cycle, waits for its
valid output, stores the temperature and completes. With the sensor disabled
(the last ``ENABLE`` sent to it was 0, or a sensor reset came after it), a
sample completes without waiting for valid, and ``SENSE_DATA`` takes the
last temperature held by the sensor interface (0 after a sensor reset).
``SENSE_DATA`` gives the last stored temperature.

Each accepted write is carried out exactly once, with these exceptions:

* An AXI reset cancels a transfer that is waiting or in progress. The
  cancelled write may still reach the sensor, but only once. After the AXI
  domain is released, the next transfer starts only after four ``clk_sense``
  edges at which the sensor interface is out of reset, and once the sensor
  side's acknowledge is low, so a cancelled request
  can never acknowledge the next write. ``SENSE_BUSY`` can read 1 with no
  transfer waiting, also after it has read 0, until four ``clk_sense``
  periods after the AXI domain's reset is asserted.
* A sensor reset keeps an acknowledge that the AXI side has not yet seen, so
  a finished transfer is not repeated. A transfer that the sensor interface
  has not yet taken, or a sample still waiting for valid, is taken again when
  the sensor interface leaves reset, and ``SENSE_BUSY`` stays set until it
  completes. Sensor writes made meanwhile are rejected as above.

Resets
------

Each reset is asserted asynchronously at its pin and released on its own
domain's clock. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_core_n``
     - Keys and row writes in flight (no result is produced for them), the
       range checkers, ``DEFAULT_ACTION`` and every rule-enable vector (all
       rules disabled). ``key_ready`` and the result port are low.
       ``clk_axi_out`` stops. The AXI domain is reset too (below).
     - The stride tables, the action tables and ``droop_flag``.
   * - ``axi_rst_n``
     - The AXI slave, any response waiting, the row staging registers,
       ``ROW_TARGET``, ``COMMIT_BUSY`` and ``COMMIT_ERROR``, ``SENSE_CTRL``,
       the temperature in ``SENSE_DATA`` and a sensor transfer waiting or in
       progress.
     - Lookups, results, the core-domain registers, the tables,
       ``droop_flag`` and the settings already sent to the sensor.
   * - ``sense_rst_n``
     - The sensor interface (back to idle), the sensor's enable and trim
       inputs (the sensor is disabled), its temperature and ``droop_flag``.
       ``SENSE_DATA`` bits 9:0 are cleared and read 0 until the next sample
       is stored. A sample that meets a sensor reset stores 0. Sensor
       writes return ``SLVERR`` (see sensor).
     - Everything else, ``SENSE_CTRL`` included. Write ``SENSE_CTRL``
       again after a sensor reset to enable the sensor.

While the AXI domain is in reset, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, from the moment
``axi_rst_n`` or ``rst_core_n`` falls and also while no clock runs. A commit
accepted before an AXI reset is written in full, because the key port takes
it at the first core edge after the accepting edge, before the reset can
block it. A core reset within nine core cycles of a commit leaves the row
either written or not, never written in part.

Release times are counted from the first rising edge of the named clock
after the pin rises. One more edge can pass when the pin changes close to an
edge.

.. list-table:: Release timing
   :header-rows: 1

   * - Pin released
     - Effect
   * - ``rst_core_n``
     - ``key_ready`` rises after the 4th ``clk_core`` edge, and a key is
       accepted at the 5th. ``clk_axi_out`` makes its first rising edge at
       the 4th.
   * - ``rst_core_n``, or ``axi_rst_n`` alone
     - ``axi_arready`` rises after the 4th ``clk_axi_out`` edge (after the
       10th ``clk_core`` edge for the core reset). A read offered then is
       accepted at the 5th ``clk_axi_out`` edge, and a write at the 6th,
       since its readies follow the valids by one cycle.
   * - ``sense_rst_n``
     - The sensor interface leaves reset at the 3rd ``clk_sense`` edge.
       ``droop_flag`` follows the sensor within four core cycles after the
       4th. A waiting sensor transfer is then carried out. A sensor write
       accepted up to the 3rd ``clk_axi_out`` edge after the 3rd
       ``clk_sense`` edge returns ``SLVERR`` (see sensor).

When ``sense_rst_n`` falls, ``droop_flag`` goes low within four core cycles
after the 2nd ``clk_sense`` edge, and a read of ``SENSE_DATA`` accepted from
the 4th ``clk_axi_out`` edge after the first ``clk_sense`` edge after the fall
onward returns 0 in bits 9:0. When both ``axi_rst_n`` and ``rst_core_n`` are
released, the later of the two counts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A key and a row write to a row that the key uses
     - Ordered by the write's key slot, as in the commit sequence.
   * - A rule enabled or disabled while keys are in flight
     - The rule-enable vector is a row write (target 21), so it is ordered
       with the keys in the same way.
   * - A commit while another is pending
     - The second ``ROW_COMMIT`` write is held until ``COMMIT_BUSY``
       clears, and the rows are written in commit order.
   * - A core-domain register written while keys flow
     - Keys accepted from the fourth core cycle after the accepting edge
       use the new value. For earlier keys still in flight the order is
       free.
   * - An AXI read and write of one register at one edge
     - The read returns the value from before the write.
   * - A sensor write while ``SENSE_BUSY`` is set
     - Held until ``SENSE_BUSY`` clears, then carried out.
   * - A sensor write while the sensor domain is in reset
     - Not held. Returns ``SLVERR`` and has no effect (see sensor).
   * - A reset and a transfer in progress
     - As given under resets and sensor.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Key accepted to result sampled
     - 12 core cycles
   * - Keys accepted per cycle, no row write pending
     - 1
   * - Key slots taken by one row write
     - 1
   * - Row writes at a bank's inputs
     - At least 8 core cycles apart
   * - AXI writes, ``axi_bready`` held high
     - One every 3 ``clk_axi_out`` cycles
   * - AXI reads, ``axi_rready`` held high
     - One every 2 ``clk_axi_out`` cycles
