Function checks
===============

The sign-off command's function checks ran on both levels from a clean
clone, as ``make ci`` runs them (commit 4e968d1 and its CI changes after
it). The bank is tested where it stands, through the top's testbench, so
its bench and mutants are those of the four copies.

.. code-block:: text

   [function] PASS  bench        13 of 13 items passed, 79 s
   [function] OPEN  mutants      1 of 2 items passed, 123 s
   [function]         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   [function] SIGNOFF PARTIAL pcl_bank (not signed off): 2 passed; open: mutants
   [function] PASS  bench        14 of 14 items passed, 72 s
   [function] PASS  mutants      2 of 2 items passed, 168 s
   [function] SIGNOFF PARTIAL ember_pcl (not signed off): 3 passed

At the top level a scratch run of coverage gave 100% of 358 lines and 129
branches, and the mutants 93.3% of all (28 of 30) and 95% of control logic
(19 of 20). Its survivors were two bits of the range compare and the
staging write hold while ``COMMIT_BUSY`` is set. The hold cannot be seen at
the ports with the slave's present timing, because the write response of
the commit outlasts ``COMMIT_BUSY``.

At the bank level the survivors are bit 2 of the priority encoder's index
within a group, one partial-AND bit (rule 178) and one table bit (rule 49,
table 13), which the rule sets of the ten runs never reach, the stride-row
check of a table write, which the spine's own check hides, and the write
register's clock-gate test enable, which shows only when the bank's write
inputs change between writes. The bank's mutant score stands in the pending
list. A sweep run that loads one bank with 256 exact rules and sends every
rule's key and its one-slice near misses is the better test for the first
three.

Sweep run
---------

The sweep run (``+test=sweep``) loads 256 exact rules into one bank at a
time, works out each rule's key from the table rows, and sends every rule's
own key (it must hit that rule) and one key per table that differs from it
in exactly one slice (it must miss). It repeats this for all four banks. A
new check also fails when a held staging write is accepted before the
commit's key slot, which the commit-hold mutant showed in one run:

.. code-block:: text

   ERROR cycle 126: response held write 0x044 accepted 6 cycles after a commit, while COMMIT_BUSY was set

.. list-table:: Mutants caught, from ``make ci`` on a clean clone (function-2)
   :header-rows: 1

   * - Level
     - All (bar 85%)
     - Control (bar 70%)
   * - ``pcl_bank``
     - 93.3% (28 of 30)
     - 75% (15 of 20)
   * - ``ember_pcl``
     - 100% (30 of 30)
     - 100% (20 of 20)

The bank's survivors are listed here as weaknesses of the testbench. The
stride-row check of a table write and the write register's clock-gate test
enable cannot be reached from the top, because the spine rejects table rows
above 63 and changes the bank's write inputs only in a write slot. A stuck
action-table lookup enable and three stuck stride-table chip enables only
add SRAM reads on idle cycles, which no port shows. The design was not
changed for any of them.

With the sweep run in, coverage at the top level (coverage-1) read:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 154 s
   lines: 100 % (at least 90), 380 of 380 covered
   branches: 100 % (at least 90), 123 of 123 covered

Not run: gate-level simulation, and coverage at the bank level.

Bank-level case and the sensor's sample count (function-3)
-----------------------------------------------------------

The bench gained a run of its own at bank level, ``+test=bank_direct``. One
more ``pcl_bank`` sits in the bench beside the top, clocked only in that
run, with ``scan_en`` low, and the reference model keeps a fifth bank for
it. The run writes rows 64 to 255 of all 20 tables and shows by lookups
that no table changed, and follows each enable, action and stride write
with seven cycles in which the write inputs change while ``in_wr_valid`` is
low, and shows that each write stored its own data. The sensor run now
counts what reaches the sensor's pins (a sample count and a count of each
setting in its simulation model): after each of 12 AXI resets at 2 to 35
cycles into a settings transfer, the cancelled write reaches the sensor at
most once and the new write exactly once. The repeated blocks of the runs
became shared tasks.

Each new check was seen to fail once on a bad input, in scratch copies of
the RTL or the model that were not kept:

.. code-block:: text

   ERROR cycle 1424: the sensor write after the AXI reset reached the sensor 0 times, not once
   ERROR cycle 1370: the cancelled sensor write reached the sensor 2 times
   ERROR cycle 618: one sample: 7 samples reached the sensor, expected 1
   ERROR cycle 812: bank: key 483aff566b3ba08b3a9df4776efb08: got hit 1 rule 77 priority 2206 action 0x6fa9c, expected hit 1 rule 255 priority 2197 action 0xdaa10
   ERROR cycle 628: bank: key 4113f3b722072dfd8d9d7724800459: got hit 0 rule 0 ..., expected hit 1 rule 11 priority 2842 action 0x89b47

The last two are the sign-off command's mutant 5 (the write clock gate's
test enable) and mutant 94 (the stride-row check stuck at 1) replayed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 380 s
   PASS  bench        15 of 15 items passed, 386 s
   PASS  mutants      2 of 2 items passed, 675 s

.. list-table:: Mutants caught at the bank (function-3, ``make function-bank``)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - All (bar 85%)
     - 93.3% (28 of 30)
     - 100% (30 of 30)
   * - Control (bar 70%)
     - 75% (15 of 20)
     - 80% (16 of 20)
   * - Bank lines and branches
     - not run
     - 100% of 89 lines and 15 branches

Four control mutants survive. Mutant 92 holds the action SRAM's lookup
enable at 1, and mutants 97, 105 and 108 hold a stride table's chip
enable at 1. Each only adds SRAM reads on idle cycles, which no port shows.
No assertion on the SRAMs' enables was added: the design plan states only
that the action SRAM is read for a key with a hit, and an assertion inside
the bank would break the sign-off rule that the bench observes the design
at its ports. They stay listed as weaknesses of the bench.
