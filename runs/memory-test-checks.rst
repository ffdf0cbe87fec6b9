Memory self-test checks
=======================

Release 2.2 adds the memory self-test to both tops and keeps the SRAMs out
of a scan test (specification, section Memory self-test and SRAM test
isolation). Four of our own checks now judge that: scan capture, the timed
scan shift, the four-state reset check and the clock check. The RTL and
layouts of release 2.2 did not exist yet, so no changed check has been seen
to pass on a design with the self-test. Each was run on release 2.1
instead, whose SRAMs are not isolated, and on copies of release 2.1 with a
planted fault where release 2.1 alone could not show a condition failing.

The build folder's levels pointed at release 2.1's final layouts, chain
files and tile views. Every run used ``THREADS=3`` and the scripts as they
stand at commit bd47e74. The planted copies lived in folders of their own,
passed as ``BUILD=`` or ``RESET_STATES_RTL=``.

Scan capture
------------

The testbench loads every SRAM model's table with a known word per address
(memory number, address and its complement) before the first shift. It
samples ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of every macro a quarter
period before each rising edge, judges the enables at every edge of
``A_CLK`` or ``A_BIST_CLK`` and ``A_BIST_EN`` in every cycle, and compares
the tables after the last unload. The check fails on an enable that is high
or unknown at an edge, an ``A_BIST_EN`` other than 0, a changed table word
and any unknown value captured. The SRAM-driven unknown bits are no longer
excepted. A bank whose every flop loads an SRAM output is taken as a read
data bank, which must hold in every capture. Its enable must be off, it
needs no loading, and an unknown ``D`` counts as differing from the shifted
bit, so that its hold is seen on the untouched SRAMs' unknown outputs.

==========================================  ==========  ==========  ============  ============  ============  ==========
figure                                      base 2.1    512 2.1     base,         base, test    512,          tile 2.1
                                                                    enables low   port driven   enables low
==========================================  ==========  ==========  ============  ============  ============  ==========
random and directed patterns                64 + 11     64 + 11     64 + 11       8 + 11        8 + 11        1,000 + 9
edges with ``A_MEN`` not low, SRAM 0        148,201     127,531     0             0             0             (no SRAM)
edges with ``A_BIST_MEN`` not low, SRAM 0   0           0           0             42,245        0
cycles with ``A_BIST_EN`` not 0, SRAM 0     0           0           0             8,347         0
table words changed, each SRAM              all         all         0             0             0
unknown values captured                     0           0           19,200        4,864         2,496         0
read data banks opened                      (none)      4 of 4      (none)        (none)        4 of 4
simulation                                  305 s       327 s       391 s         90 s          102 s         48 s
verdict                                     FAIL        FAIL        FAIL          FAIL          FAIL          PASS
==========================================  ==========  ==========  ============  ============  ============  ==========

"Enables low" ties each macro's ``A_MEN`` to the tie cell of its
``A_BIST_MEN`` in a copy of the final netlist. "Test port driven" also moves
the old ``A_MEN`` net to ``A_BIST_MEN`` and the ``A_WEN`` net to
``A_BIST_EN``. The base top's release 2.1 run printed::

    check-scan-capture: bicske_dds: u_sram0.u_memory A_MEN high or unknown in shift or capture
    check-scan-capture: bicske_dds:   148148 times in shift and 53 in capture of 217283, first in pattern 0
    check-scan-capture: bicske_dds: u_sram0.u_memory table changed
    check-scan-capture: bicske_dds:   256 of 256 words, first word 0

the derivative's, besides the same lines::

    check-scan-capture: bicske_dds_512: u_sram0.u_read_data_gate, an SRAM read data bank, had its enable on in capture
    check-scan-capture: bicske_dds_512:   net net6827, first in pattern 4, in 35 of 75 patterns

and the copies::

    check-scan-capture: bicske_dds:   19200 times, 19200 of them from an SRAM, first u_sram1.read_data[3]$_DFF_PP0_ in pattern 0
    check-scan-capture: bicske_dds: u_sram0.u_memory A_BIST_MEN high or unknown in shift or capture
    check-scan-capture: bicske_dds: u_sram0.u_memory A_BIST_EN not 0 in shift or capture

Release 2.1 itself captures no unknown value once the tables are loaded,
because its SRAMs are read from the chain flops in every shift and return
known words. The unknown rule was therefore seen to fail only on the copies,
where no read ever sets ``A_DOUT``. Without the loaded tables the same check
had passed release 2.1 with 128 unknown bits from the SRAMs.

Scan shift
----------

The zero-delay check takes its chain lengths from the chain files and
assumes no length or flop count. Only the number of chains per level (4 and
5) is fixed. It passed release 2.1 unchanged (chains of 2,857 to 2,858 and
2,869 to 2,870 with one of 94, 5 s each).

The timed check no longer lists the SRAMs' violations apart. The kit's model
checks their pins only while an enable is high, so an isolated SRAM has none.
On release 2.1's base top, with its release run's fast SDF
(``SCAN_TIMED_SDF``), the check failed on 826 violations in 59 s of
simulation::

    timed shift: 247 $hold violations at scan_shift_tb.dut.u_sram0.u_memory

Four-state reset
----------------

A monitor bound into the SRAM macro (``MEMORY_MODULE``) fails on an unknown
``A_MEN``, ``A_WEN``, ``A_REN``, ``A_BIST_MEN``, ``A_BIST_WEN`` or ``A_BIST_REN``
in the low phase of ``A_CLK`` and an unknown ``A_BIST_EN`` at any time after
the core reset. ``+memories=4`` sets the number of macros that must be
watched. ``ID`` is compared on every read, and ``BIST_CONTROL``,
``BIST_STATUS`` and the twelve failure registers must read 0 without an
error. ``TABLE_STATE`` must read 1 after every core reset and the last
written value after an APB reset alone, and each round writes the other value.
The clock gate monitor was left unchanged, and it watches the new gates too.

.. list-table::
   :header-rows: 1
   :widths: 40 24 24 12

   * - run
     - base
     - derivative
     - verdict
   * - release 2.1 RTL
     - 4 of 4 ``ID`` reads and 60 of 60 self-test reads wrong
     - 5 of 5 ``ID`` reads and 75 of 75 self-test reads wrong
     - FAIL
   * - release 2.1 RTL without the new register reads (``+memories=4``
       only)
     - 4 of 4 SRAMs watched, none unknown
     - 4 of 4 SRAMs watched, none unknown
     - PASS
   * - copy of the SRAM wrapper with an unreset ``A_BIST_EN``, same
       plusargs
     - 3,456 of 3,456 samples unknown
     - not run
     - FAIL
   * - the same with an unreset ``A_BIST_MEN``
     - 3,456 of 3,456 samples unknown
     - not run
     - FAIL
   * - ``+memories=3``
     - 4 SRAMs watched where 3 are expected
     - not run
     - FAIL

Each run took a few seconds. The failures printed::

    ERROR: ... ID reads dd540002 with apb_pslverr 0, expected dd540003
    ERROR: ... TABLE_STATE at 0150 reads 00000000 with apb_pslverr 1, expected 00000001
    ERROR: ... SRAM reset_states_tb.dut.u_sram2.u_memory: A_BIST_EN is unknown at 142.5 ns
    ERROR: ... SRAM reset_states_tb.dut.u_sram3.u_memory: enables {A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN} are 000x00 at 157.5 ns

Clock trees
-----------

The timer takes ``A_BIST_CLK`` for no register clock pin, because the
macro's views give it timing checks but no register, so
``scripts/timing_figures.tcl`` now also lists every input of a memory that
the clock reaches. ``scripts/check_clocks.py`` reports each SRAM's
``A_CLK`` and ``A_BIST_CLK`` with their insertion, holds them to the top's
4.6 ns, judges the block's skew again with the SRAM clock pins against 0.8
ns, and with ``--self-test`` (both tops) fails where an SRAM has no
``A_BIST_CLK`` on ``clk``. Each check ran in about 20 s, most of it in the
timing tables.

- Release 2.1 failed at both tops and all three corners, with one line
  for each SRAM, such as ``check-clocks: bicske_dds slow: SRAM
  u_sram0.u_memory has no A_BIST_CLK on clk, where the top has the
  self-test``. Its SRAM clock pins raise the block's skew at the slow
  corner from 0.263 to 0.373 ns at the base top and from 0.244 to 0.384 ns
  at the derivative.
- A copy of both tops with each ``A_BIST_CLK`` moved to its ``A_CLK`` net, in
  the database and the netlist, reported ``SRAM u_sram0.u_memory insertion
  A_CLK 1.657 ns (slew 0.071 ns), A_BIST_CLK 1.657 ns (slew 0.071 ns)`` at
  the base top's slow corner and no fault of the new rules. It still failed,
  on the four clock nets that the old parasitics cover only in part.
- In that copy's tables, an ``A_BIST_CLK`` arrival raised to 4.7 ns in the
  view with tile models and to 2.9 ns in the flat view failed ``insertion
  4.700 ns at u_sram1.u_memory/A_BIST_CLK is over 4.6 ns`` and ``skew 1.293
  ns across the block with the SRAM clock pins is over 0.8 ns``.

Not covered and open
--------------------

- ``make check-reset-states`` and ``check-reset-states-bicske_dds_512`` are
  part of ``make ci`` and fail on the tree until the self-test's RTL is in
  it. Scan capture and the clock check wait for the new layouts in the same
  way.
- The read data banks are found by their flops alone. A read data register
  that shares its gate with other flops would be taken as an ordinary bank
  and fail as never seen loading until it is listed.
- The capture check runs in zero delay and samples the pins once a cycle,
  so a glitch of ``A_BIST_EN`` between samples is not seen.
- The clock check does not show that ``A_BIST_CLK`` is on ``A_CLK``'s net,
  only that it is on ``clk`` within the limits. In the copy the two pins
  were within 1 ps of each other.
- The reset bench starts no self-test run, so a reset during a run is left
  to the function benches.
- No sign-off fault entry plants the new faults. The copies above were made
  by hand.
