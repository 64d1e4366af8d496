Protocol models
===============

Two protocols carry most of the ordering risk in the engine: the hand-over
of the DFI between the memory controller and the engine, and the
sequencer's issue, tag and credit pipeline. We model-checked both in Murphi
before ``sfe_dfi_mux`` and ``sfe_seq`` were written. The models are
``model/dfi_handover.m`` and ``model/seq_pipeline.m``.

``make model`` translates each model with rumur, compiles the verifier with
``cc -std=c11 -O2 -mcx16`` and runs it with four threads under
``build/model/``. A model fails on any error, on a ``cover`` line that is
never reached, and on a run over five minutes. The target then rebuilds
each model once for every protocol choice that the models rejected (a
constant set back to the rejected value) and expects the verifier to fail
with the stated message. Every check is therefore seen to fail on a bad
protocol. The target is not part of CI.

Both models fire one rule per core cycle, so every actor moves in step and
register delays are explicit. Timing is scaled down to keep the counters
small, but the order of the real values is kept: the read latency exceeds
tRTP plus the hand-shake, and tRFC exceeds the hand-shake, as in DDR5-5600.
Fields that carry no information in a state (the row of a closed bank, the
timers of an idle engine, empty pipeline slots) are undefined, so that they
do not multiply the states.

DFI hand-over model
-------------------

The model has five actors on one subchannel with two banks.

- The controller issues ACT, RD, PRE, PREab and REFab under its own timers
  while it owns the DFI. It may grant when ``mc_scan_req`` is high and all
  banks are closed in its own view, and may take the DFI back at any time
  by dropping ``mc_scan_gnt``. After its own reset its first command is
  PREab.
- The sequencer requests, waits ``T_GRANT`` owned cycles, and then issues
  any legal order of ACT, RD and PRE. When ``mc_scan_gnt`` falls, or when
  it has nothing left to read, it drains: no new ACT, the rows in which it
  issued a RD are read to their end, every bank is precharged, and it waits
  ``T_RP`` and the release wait after its last PRE and RD before dropping
  ``mc_scan_req``.
- The multiplexer holds the ownership register and the recovery. Its own
  counters see the engine's commands, so they survive ``rst_n``.
- The DRAM keeps each bank's state, opener, row and timers for both owners,
  and returns read data after RL for one burst.
- The environment asserts ``rst_n`` in any cycle for any length, asserts
  ``mc_rst_n`` in any cycle, and can set a flag after which no reset comes,
  so that liveness is checked on paths without resets.

Every message is checked against the state of its receiver. A command that
a bank's state does not accept, a command from the side that does not own
the DFI, read data that reaches the side that did not issue it, and read
data that its receiver did not ask for are errors.

.. list-table:: Hand-over model sizes (core cycles)
   :header-rows: 1

   * - item
     - model
     - DDR5-5600 default
   * - banks, rows the engine picks from
     - 2, 2
     - 32, 65,536
   * - bursts in a row
     - 2
     - 64
   * - tRP, tRAS, tRTP, tRFC
     - 2, 3, 1, 5
     - 23, 45, 11, 413
   * - RL, burst on the data bus (also tCCD)
     - 3, 2
     - 23, 4
   * - release wait after the last RD
     - RL + 4
     - ``T_RL`` + 6
   * - ``T_GRANT``
     - 5
     - 413
   * - ``mc_rst_n`` length
     - 5
     - 72 (see below)

The properties are these.

- One side drives the DFI: the controller and the engine (or the recovery)
  never both hold it.
- The multiplexer's owner is the side that holds the DFI, and the engine
  holds it only while ``mc_scan_req`` is high.
- Bank order and timing, checked at the DRAM on every command from either
  owner: ACT only to a closed bank after tRP and tRFC, RD only to an open
  row that its own side opened, PRE and PREab after tRAS and tRTP, REFab
  only with every bank closed after tRP, nothing inside tRFC, and no two
  bursts on the data bus at once.
- Read data reaches the side that issued the RD, or is discarded while
  ``mc_rst_n`` is low or the recovery runs.
- No state is without a successor, and from every state the controller can
  get the DFI back and a request can reach the scan (rumur's ``liveness``,
  which holds when a state that satisfies it is reachable from every
  state).

The model leaves out the second subchannel, bank groups, tRRD, tFAW,
writes and the controller's refresh scheduling. Both owners' commands pass
one register, so the model does not count the PHY or R0 stages. The
release margin below says what they cost. The reset of the timing
registers by ``rst_n`` is not modelled (decision 4).

Sequencer pipeline model
------------------------

The model holds the tables of ``sfe_seq`` and the partitions' view of
them, on one subchannel with two banks and two partitions of two staging
buffers.

- Descriptor head: the next row of each bank. A descriptor reads two rows
  of each bank.
- Bank table: open row, its partition and buffer, and bursts issued.
- Rotation: the next bank, the next partition and the bank of the last RD.
- Credit table: one bit a buffer, taken at ACT and returned by
  ``row_free``.
- Buffer table: the bank and row that the header will carry, and whether
  the row's last word has passed the tag FIFO.
- RD tag FIFO: partition, buffer, word and last flag, pushed at RD and
  popped by the returning data.
- The read return in the PHY, the spine stages from the tag FIFO to the
  ``row_`` port register, and the staging write.
- Partitions: each buffer free, filling or filtering, with the words
  written. Rows are filtered in the order of their ``row_last`` words, and a
  filter may finish in any cycle. ``row_free`` reaches the credit table two
  cycles later.

The sequencer is deterministic. In each cycle it issues a RD if tCCD has
passed, alternating between the open rows, otherwise an ACT for the next
bank in the list whose row can be taken into the next partition with a free
buffer, otherwise a PRE for a bank whose row is fully read. The only stalls
are tCCD and a missing credit, as in the architecture. The environment
pushes a descriptor when the queue is empty, finishes filters, and asserts
``mc_rst_n``. An abort drops the queue, the open rows and the tags, keeps
the credit and buffer tables, sends one closing word with ``row_last``
through the spine for each row that was given to a partition and is not
complete, and discards the returns that arrive in the window after it.

.. list-table:: Pipeline model sizes (core cycles)
   :header-rows: 1

   * - item
     - model
     - design
   * - partitions, buffers each
     - 2, 2
     - 4, 2
   * - banks, rows a bank in a descriptor
     - 2, 2
     - up to 4 a subchannel, up to 65,536
   * - row
     - 2 bursts of one word
     - 64 bursts of four words
   * - RD to its tag's pop, pop to the staging write
     - 3, 2
     - up to ``T_RL`` + 6, 4
   * - tCCD, tag FIFO entries
     - 2, 2
     - 4, 18 (decision 14)
   * - abort window
     - 5
     - ``T_RL`` + 6

The properties are these.

- Buffer ownership: a buffer is written only after its credit was taken,
  never while it holds a row that has reached ``row_last``, and no credit
  comes back while a read to its buffer is in flight. The credit table
  agrees with the buffer table, and an open row owns its buffer.
- Data: every word lands in the buffer and word that its RD was tagged
  with, and carries the bank and row recorded for that buffer. No word is
  written twice, and no data arrives without a tag outside the abort
  window. The tag FIFO never overflows.
- Order: the word with ``row_last`` is the last word of its row, and every
  row that has not reached its filter still has its ``row_last`` word on
  the way.
- Deadlock: from every state every credit can come back and a descriptor
  can complete.

A read latency of 2 hid counterexample H, because the abort state then
outlasts every return whatever its length, so the model uses 3. With tCCD
of 2 the tag FIFO then holds two tags, and a ``cover`` line shows that it
fills.

The model leaves out the second subchannel (decision 15), DDR timing other
than tCCD (the hand-over model checks it), the partitions' result path and
back-pressure (a filter may take any time), ``rst_n`` (it clears both sides
of every table together) and the DFI hand-over inside a scan.

Results
-------

The figures below come from two runs with rumur 2025.02.02 of the Debian
package, on a machine shared with other jobs. A whole ``make model``,
variants included, takes about three minutes.

.. list-table:: Runs of ``make model`` (4 threads, liveness included)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``dfi_handover``
     - 7,971
     - 48,521
     - 10 to 12 s
     - pass
   * - ``seq_pipeline``
     - 1,987,732
     - 7,381,316
     - 116 to 137 s
     - pass

Most of the time goes into rumur's liveness pass. Each rejected choice,
restored alone, fails within a few hundred states:

.. list-table:: Rejected choices, each restored alone
   :header-rows: 1

   * - model
     - constant
     - message
   * - ``dfi_handover``
     - ``GRANT_WITHOUT_READS`` false
     - controller read data delivered to the engine
   * - ``dfi_handover``
     - ``RECOVERY_ONLY_AFTER_ACT`` false
     - PREab inside tRFC
   * - ``dfi_handover``
     - ``RETURN_MARGIN`` 0
     - engine read data delivered to the controller
   * - ``dfi_handover``
     - ``MC_RESET_CYCLES`` 3
     - PREab inside tRFC, or read data the controller did not ask for
   * - ``seq_pipeline``
     - ``COMPLETE_AT_POP`` false
     - every unfinished row has its row_last on the way
   * - ``seq_pipeline``
     - ``CLOSE_THROUGH_SPINE`` false
     - buffer written while it holds an unfinished row
   * - ``seq_pipeline``
     - ``CREDITS_KEPT_ON_ABORT`` false
     - no credit comes back while a read to its buffer is in flight
   * - ``seq_pipeline``
     - ``RESTART_AFTER_WINDOW`` false
     - read data with no tag

By hand we also mutated the tag written at RD (word always 0, and the other
buffer) and saw "burst lands in the wrong buffer or word" and the credit
invariant fail. The hand-over model passes with ``T_GRANT`` down to
tRFC - 3 and ``mc_rst_n`` down to RL + burst - 1, so the hand-shake itself
adds three cycles of margin to ``T_GRANT``.

Decisions
---------

These are the choices the models settled. ``sfe_dfi_mux`` and ``sfe_seq``
follow them, and the specification takes them over.

1. The controller grants only after the data of its last RD has returned.
   While the engine owns the DFI, ``mc_dfi_rddata_valid_*`` stay 0, so a
   later word would be lost (counterexample A).
2. On ``rst_n`` the recovery sends PREab only if the engine has issued an
   ACT since it took the DFI. Otherwise it drops ``mc_scan_req`` at once
   and sends nothing, because the DRAM may still be inside tRFC or tRP of
   the controller's last command (counterexample B).
3. The recovery starts when ``rst_n`` is asserted while ``mc_scan_req`` is
   high and either the engine owns the DFI or ``mc_scan_gnt`` is high in
   that cycle. Otherwise ``mc_scan_req`` falls at once.
4. The recovery counts the engine's ACT and RD at the multiplexer, and
   keeps its own copies of ``T_RAS``, ``T_RTP``, ``T_RL`` and ``T_RP``,
   taken when the engine takes the DFI and reset only by ``mc_rst_n``.
   ``rst_n`` resets the timing registers to their defaults, and a
   programmed ``T_RL`` above 23 would otherwise release the DFI before the
   last returns.
5. The owner becomes the engine when ``mc_scan_req`` is high and
   ``mc_scan_gnt`` is seen high, and returns to the controller in the cycle
   in which ``mc_scan_req`` is low. ``mc_rst_n`` forces it to the controller.
   ``T_GRANT`` counts owned cycles before the first command.
6. The release wait must cover RL plus the burst less one cycle at the
   point where ``mc_dfi_rddata_valid`` is masked (counterexample C). With
   four-cycle bursts that is ``T_RL`` + 3, so ``T_RL`` + 6 leaves three
   cycles for the command register and R0. The wait counts from the cycle
   in which the RD leaves the sequencer, and the mask uses the ownership
   register in the cycle of R0's output.
7. After ``mc_scan_gnt`` falls the sequencer activates nothing, reads to
   their end only the rows in which it has issued a RD, precharges a row
   with no RD after tRAS, and releases after ``T_RP`` and ``T_RL`` + 6. A
   grant that falls during the ``T_GRANT`` wait is released at once with no
   command.
8. The sequencer raises ``mc_scan_req`` only while ``mc_scan_gnt`` is low
   and the recovery is idle, a level check that survives ``rst_n``.
9. ``mc_rst_n`` lasts at least 72 cycles (counterexample D). After it the
   controller treats every bank as possibly open and sends PREab first. The
   controller keeps tRFC of its own last REFab across its reset, which 72
   cycles do not cover.
10. A row is complete when the tag of its last burst has been popped. An
    abort closes every row given to a partition whose last tag has not been
    popped, including rows with no RD yet (counterexample E).
11. Closing words enter the read path at the tag FIFO, one a cycle behind
    any word already popped, so they reach the partition after every word
    of their row (counterexample F). A closing word carries ``row_last`` and
    the row's last word address, and its payload is undefined.
12. ``mc_rst_n`` leaves the credit table and the buffer table alone. Only a
    ``row_free`` pulse returns a credit (counterexample G).
13. For ``T_RL`` + 6 cycles after an abort every return is discarded. A
    return that finds the tag FIFO empty outside that window is a design
    error and is asserted in the RTL (counterexample H). The first RD after
    an abort needs a new grant, so it comes later than the window.
14. One tag is pushed for each RD: partition, buffer, burst index and a
    last flag. Its four words take word addresses from a counter, and the
    tag pops with the fourth. The FIFO holds every RD issued in the last
    ``T_RL`` + 6 cycles, ``ceil((T_RL + 6) / 4)`` = 18 entries at ``T_RL`` =
    63 and tCCD of 4, per subchannel. The plan states no stall for it, so
    overflow is asserted, never stalled on.
15. A partition fills from one subchannel at a time, because it takes one
    word a cycle. The sequencer gives a second row to a partition that is
    still filling only from the same subchannel. This follows from the
    partition's port, not from the model, which has one subchannel.
16. The skip decision needs only the credit table. The model shows that a
    credit never comes back while a read to its buffer is in flight, so the
    count of reads in the ``T_RL`` + 6 window serves only the release and
    the abort window.
17. When several commands are ready under DDR timing, the sequencer issues
    a RD first, then an ACT, then a PRE, in the order the model checked.

Specification changes
---------------------

The interface specification needs these changes.

- DFI ownership: "The controller precharges all banks, completes its own
  timings and raises ``mc_scan_gnt``" becomes "The controller precharges
  all banks, receives the data of its last RD and raises ``mc_scan_gnt``.
  Its own tRP and tRFC may still run, and ``T_GRANT`` covers them." The
  old text also contradicted the next sentence, in which ``T_GRANT`` covers
  the controller's timings.
- Resets, ``rst_n`` alone while the engine owns the DFI: add decisions 2,
  3 and 4.
- Resets, table: the minimum length of ``mc_rst_n`` becomes 72 cycles.
  The stated reason, the largest ``T_RL`` (63) plus one burst, is already
  67 cycles before the command register and R0 are counted.
- Resets, ``mc_rst_n`` alone during a scan: a row is complete when its last
  word has passed the tag FIFO, closing words follow the row's words, the
  credits are kept, and returns in the ``T_RL`` + 6 window after the abort
  are discarded (decisions 10 to 13). After the reset the controller must
  send PREab before any other command.

Counterexamples and bench tests
-------------------------------

Each counterexample is given in model cycles and then as the test that the
top-level testbench replays at real timing.

A. Controller data at the grant (``+test=handover``). Model: c0 controller
   ACT b0, c2 RD b0 (data in c5 and c6), c3 the engine requests and the
   controller precharges b0, c4 the controller grants, c5 the first word
   reaches the controller, c6 the owner is the engine and the second word
   is lost. Bench: the controller's RD, PRE after tRAS and tRTP, then a
   grant in the first cycle after its last data word. Check that every
   word of every controller RD appears on ``mc_dfi_rddata_valid_*`` and that
   the engine's tag FIFO pops nothing before its own first RD returns.

B. Recovery inside tRFC (``+test=reset_engine``). Model: c0 REFab and the
   engine's request, c1 grant, c2 the engine owns the DFI and waits
   ``T_GRANT``, c3 ``rst_n``, and the recovery's PREab lands 3 cycles after
   REFab. Bench: REFab, grant one cycle later, ``rst_n`` 2 to 10 cycles
   after the grant and also in the grant's own cycle. Check that no engine
   command reaches the PHY, that ``mc_scan_req`` falls within three cycles,
   and that the PHY model reports no timing error.

C. Release too early (``+test=handover``). Model: with the release wait at
   RL the last word of the engine's last burst reaches the controller.
   Bench: the grant falls during a scan with ``T_RL`` at 23 and at 63.
   Check that ``mc_scan_req`` falls no earlier than ``T_RL`` + 6 after the
   engine's last RD and that ``mc_dfi_rddata_valid_*`` stay 0 throughout.

D. ``mc_rst_n`` too short (``+test=reset_mc``). Model, with the reset one
   cycle shorter than RL + burst - 1: c0 ACT, c1 RD (data in c4 and c5), c2
   to c4 ``mc_rst_n``, and the second word reaches the controller in c5,
   after its reset. The same variant also finds the controller's own PREab
   inside tRFC of a REFab sent just before the reset. Bench: ``T_RL`` = 63,
   an engine RD, then
   ``mc_rst_n`` from the next cycle for exactly 72 cycles. Check that
   ``mc_dfi_rddata_valid_*`` stay 0 after the reset ends and that the
   controller's PREab meets tRAS and tRTP of the engine's last ACT and RD.

E. Row counted complete at its last RD (``+test=reset_mc``). Model: c1 ACT
   b0 into partition 0 buffer 0, c2 RD word 0, c3 ACT b1 into partition 1
   buffer 0, c4 RD b1 word 0, c5 b0 word 0 leaves the tag FIFO, c6 RD b0
   word 1, its last, c7 ``mc_rst_n`` while that word is still in the PHY.
   Its tag is dropped, the word is discarded, no closing word is sent, and
   buffer 0 of partition 0 never reaches its filter. Bench: ``mc_rst_n`` 1 to
   ``T_RL`` + 2 cycles after the last RD of a row. Check that the partition
   gets exactly one ``row_last`` for that buffer (a header with ``aborted``
   set), that ``row_free`` follows and that ``BUSY`` falls.

F. Closing word ahead of data (``+test=reset_mc``). Model: c1 ACT b0, c2 RD
   b0 word 0, c3 ACT b1, c4 RD b1 word 0, c5 ``mc_rst_n`` as b0 word 0
   leaves the tag FIFO. A closing word written straight into the partition
   reaches it in c6, and the data word arrives in c7 into a buffer that is
   already filtering. Bench:
   ``mc_rst_n`` in each of the six cycles after a RD's data reaches R0.
   Check that the ``row_last`` word is the last word written into the
   buffer.

G. Credits returned by the abort (``+test=reset_mc``). Model: as in E up to
   c6, c7 PRE b0, c8 RD b1 word 1, c9 b0 word 1 passes the tag FIFO and
   ``mc_rst_n`` is asserted. A sequencer that frees the credits of complete
   rows frees buffer 0 of partition 0 while that word is still in the
   spine. Bench: hold ``res_ready`` low so
   that aborted rows stay in their filters, abort twice at the minimum
   spacing, push a new descriptor and grant. Check that no buffer is written
   before its ``row_free`` pulse.

H. Returns after the abort (``+test=reset_mc``). Model: c1 ACT b0, c2 RD,
   c3 ``mc_rst_n``, c4 the closing word, and the return arriving in c5
   finds no tag, because the sequencer left its abort state with the
   closing word instead of after the window. Bench:
   ``mc_rst_n`` in the cycle after a RD with ``T_RL`` = 63. Check that none
   of the returns in flight is written and that the first RD after the next
   grant lands in its own buffer.

The testbench also replays these passing cases: the grant falling during
the ``T_GRANT`` wait, the grant falling with one row half read and another
bank opened but not read, the grant falling in the cycle in which the
engine drops ``mc_scan_req``, ``rst_n`` during the drain and after the
release, ``mc_rst_n`` during the ``T_GRANT`` wait and during the recovery,
and a tag FIFO filled to 18 entries by RDs at tCCD with ``T_RL`` = 63.
