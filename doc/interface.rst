Interface
=========

``sfe_top`` takes scan descriptors and predicate programs over APB, reads
DRAM rows through the PHY while it owns the DFI, and sends one result
packet for each filtered row on the ``res_`` stream. Whenever it does not
own the DFI, the controller's traffic passes through it. ``sfe_part`` is
the hardened filter partition, placed four times inside it. What follows
is seen at their ports, and a testbench can be written from it alone.
Times are in ``clk_core`` cycles (714 ps) unless stated otherwise.

Top ports
---------

All ``mc_`` and ``res_`` ports are timed against ``clk_core``, which the
controller receives as ``ctrl_clk``. Their budgets count from the mean
clock arrival at the top's registers, and *Integration notes*, Clock for
the controller, gives how far ``ctrl_clk`` leaves after it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``ck_ref``
     - in
     - 1
     -
     - 2.8 GHz DRAM reference, to the PHY only
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - engine reset, active low
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``mc_rst_n``
     - in
     - 1
     - ``clk_core``
     - controller reset, active low, synchronous
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - 0 and 0 in function, 1 and 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 66 each
     - ``scan_clk``
     - one bit a chain
   * - ``ctrl_clk``
     - out
     - 1
     -
     - ``clk_core`` forwarded to the controller
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - read data, ready, error
   * - ``mc_dfi_address_{a,b}_p{0,1}``
     - in
     - 14 each
     - ``clk_core``
     - command and address (CA) bus, subchannel a or b, phase 0 or 1
   * - ``mc_dfi_cs_n_{a,b}_p{0,1}``
     - in
     - 1 each
     - ``clk_core``
     - chip select, active low
   * - ``mc_dfi_wrdata_{a,b}_p{0,1}``
     - in
     - 80 each
     - ``clk_core``
     - write data, two beats of 40 bits
   * - ``mc_dfi_wrdata_en_{a,b}_p{0,1}``
     - in
     - 1 each
     - ``clk_core``
     - write data valid
   * - ``mc_dfi_reset_n``
     - in
     - 1
     - ``clk_core``
     - DRAM reset, passed through
   * - ``mc_scan_gnt``
     - in
     - 1
     - ``clk_core``
     - DFI granted to the engine
   * - ``mc_dfi_rddata_{a,b}_p{0,1}``
     - out
     - 80 each
     - ``clk_core``
     - read data, two beats of 40 bits
   * - ``mc_dfi_rddata_valid_{a,b}_p{0,1}``
     - out
     - 1 each
     - ``clk_core``
     - read data valid
   * - ``mc_scan_req``
     - out
     - 1
     - ``clk_core``
     - the engine requests or holds the DFI
   * - ``res_data``
     - out
     - 256
     - ``clk_core``
     - lane 0 in bits 127:0, lane 1 in bits 255:128
   * - ``res_lane_valid``, ``res_last``
     - out
     - 2 each
     - ``clk_core``
     - word valid and last word of a packet, one bit a lane
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - OR of ``res_lane_valid``
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - both lanes advance when ``res_valid`` and ``res_ready`` are high

Partition ports
---------------

``sfe_part`` is the hardened filter partition. Every input except ``clk``,
``out_ready`` and the scan and mode pins is registered at the pins, and
every output comes from a register. ``out_ready`` enables the output
queue in the cycle it arrives, so its budget leaves room for that fan-out.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and synchronous reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14 each
     - one bit a chain
   * - ``row_valid``
     - in
     - 1
     - a row word is present
   * - ``row_buf``
     - in
     - 1
     - staging buffer that the word goes to
   * - ``row_addr``
     - in
     - 8
     - word index in the row
   * - ``row_last``
     - in
     - 1
     - the row is complete after this word
   * - ``row_data``
     - in
     - 128
     - corrected data
   * - ``row_free``
     - out
     - 2
     - one-cycle pulse when a buffer's row has left the filter
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 10, 32
     - program word write, taken in the cycle it is valid
   * - ``out_valid``, ``out_last``, ``out_data``
     - out
     - 1, 1, 128
     - result packet words
   * - ``out_ready``
     - in
     - 1
     - the word is taken when ``out_valid`` and ``out_ready`` are high

A partition takes one row word a cycle with no back-pressure. A buffer may
be written only after the top has seen its ``row_free`` pulse, or after
reset, when both buffers are free. Words of a row may arrive in any order
and with gaps. A word written twice holds the later data. The word with
``row_last`` set is written like the others, and it must be the row's last
word to arrive. The filter then reads the buffer from word 0 to word 255,
so a word that the row did not write is read with the buffer's earlier
content, which resets and test mode leave as it was. Rows are filtered in
the order in which their ``row_last`` words arrived. A row is filtered with
the program as written up to two cycles before its ``row_last`` word
arrives, and the program must not change from then until that row's
``row_free`` pulse. ``rst_n`` acts at the second ``clk`` edge after it
falls and ends at the second edge after it rises. It must be held low for
at least 32 cycles.

While ``out_ready`` is low the partition goes on filtering into its result
buffer and stalls only once that is full. Starting with no packet held, it
completes at least as many of the next rows as fit into 256 words of
packets, up to five, and gives their ``row_free`` pulses. Packets then
leave whole and in order once ``out_ready`` rises.

Clocks and modes
----------------

``clk_core`` is the PHY's ``clk_core`` pin. In shift mode (``test_mode``
= 1) the core tree, the partitions, the PHY's ``dfi_clk`` pin and
``ctrl_clk`` run on ``scan_clk``, and the APB logic also runs on
``scan_clk``. While ``test_mode`` is 1 every ``dfi_cs_n`` pin and
``dfi_reset_n`` of the PHY are held high and every ``dfi_wrdata_en`` pin is
held low, so scan shift never sends a command, a write strobe or a reset
pulse to the DRAM. While the chains shift, ``rst_n`` and
``presetn`` must be held high, because the reset synchronizers are
bypassed in test mode and a reset would clear the chains' registers.

Shift defines no register function. Every register can hold chain data,
so no port carries a defined value other than ``ctrl_clk``, the held DFI
pins above and the timing of the APB outputs, which change only at rising
edges of ``scan_clk``. After a shift, ``scan_en`` falls and all three
resets are asserted while ``test_mode`` is still 1, for at least six
``scan_clk`` edges, which bring the reset to the partitions' registers.
``test_mode`` then falls while the resets are held for their minimum
lengths. Until ``mc_rst_n`` has acted, the PHY's command pins can carry
chain data, so the DRAM is initialized again after a scan test.

While ``test_mode`` is 1 the partitions never enable their staging and
result memories, whatever the registers in front of them hold, so a shift
neither writes nor reads them. No reset clears them either, and a staging
buffer keeps the words that it held before the scan test.

In function mode each ``scan_out`` port shows the last register of its chain,
which may hold no reset value, so it can be unknown after reset and carries
no meaning outside shift.

Top chain ``14 p + j`` (``p`` 0 to 3, ``j`` 0 to 13) runs through top
registers and then through chain ``j`` of ``u_part<p>``. Chains 56 to 65
hold top registers only. Every chain inverts, because the kit's scan flop
has only an inverted output, and holds at most 1,000 registers.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - sequencer, descriptor queue, ECC, spine, merge, partitions, core
       registers, the core side of the APB crossing
     - pass-through registers, DFI ownership and its recovery
     - 32 ``clk_core`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - the APB side of the crossing
     - every core register
     - 4 ``pclk`` cycles
   * - ``mc_rst_n``
     - pass-through registers, DFI ownership, the recovery; aborts a scan
     - core registers, the program, the queue outside a scan
     - 72 ``clk_core`` cycles

``rst_n`` and ``presetn`` may be asserted at any time. Their release is
synchronized. Inside the core the reset takes effect two ``clk_core``
edges after ``rst_n`` falls and ends four edges after it rises (the
synchronizer and its pipeline), and reaches the partitions two edges
later, so every register is reset on one edge and a command is never
changed in part. The minimum length of ``rst_n`` covers that delay, the
partitions' pipelines and the synchronizer that tells the APB side that
the core is in reset. The APB logic enters reset two ``pclk`` edges after
``presetn`` falls and leaves it four edges after it rises. ``mc_rst_n`` is
held long enough for every read return in flight to arrive and be
discarded (largest ``T_RL`` 63, plus the burst, the command register and
R0), and for ``tRAS`` and ``tRTP`` of the engine's last ACT and RD to
pass. After it the controller must treat every bank as open.

While a reset is asserted, the ports of the logic behind it take no
transfer:

- ``rst_n`` low: ``res_lane_valid``, ``res_valid`` and ``res_last`` are 0,
  ``mc_scan_req`` is driven by the recovery only, and every APB access,
  to a reserved address or the program window as well, ends after three
  wait states with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. The wait
  states cover the synchronizer, so that an access that starts just after
  ``rst_n`` rises is served.
- ``presetn`` low: from the third ``pclk`` edge after ``presetn`` falls,
  ``apb_pready`` and ``apb_pslverr`` are 0 and no access is accepted.
- ``mc_rst_n`` low: the PHY's command pins carry deselect, ``mc_scan_req``
  is 0, ``mc_dfi_rddata_valid_*`` are 0 and the engine issues nothing.
  The ``dfi_reset_n`` register keeps following ``mc_dfi_reset_n``, so a
  controller reset alone never pulses the DRAM reset.

The first access after a reset ends may start in the first ``pclk`` cycle
after ``presetn`` rises, and a core register access is then held in wait
states until the core is out of reset.

What each reset does alone:

- ``rst_n`` alone with no scan running never touches the controller's
  traffic. The pass-through keeps passing commands and read data.
- ``rst_n`` alone while the engine owns the DFI starts the recovery in the
  DFI multiplexer, which runs on ``mc_rst_n`` and keeps its own copies of
  the timing values, taken when the engine takes the DFI. It waits until
  ``T_RAS`` has passed since the last ACT, ``T_RTP`` since the last RD
  and ``T_RL`` + 6 since the last RD, sends PREab on both subchannels,
  waits ``T_RP`` and drops ``mc_scan_req``. If the engine has sent no ACT
  since it took the DFI, the recovery sends nothing and drops
  ``mc_scan_req`` at once, because the DRAM may still be inside the
  controller's last ``tRFC``. This goes on whether ``rst_n`` is
  still low or not. The sequencer requests the DFI again only after the
  release is complete. Results of the interrupted scan are lost, and a
  packet on ``res_`` may end without its last word.
- ``presetn`` alone ends a pending APB access. The core finishes any
  register access that already reached it.
- ``mc_rst_n`` alone during a scan aborts the scan. A scan runs while a
  descriptor is queued or being read, from its push until the engine has
  released the DFI. Ownership returns to the controller at once, the
  sequencer drops its open rows, its read tags and the descriptor queue,
  and returns that arrive later are discarded.
  Every row that had been given to a partition but not completed is closed
  with one word carrying ``row_last``, and its packet carries the
  ``aborted`` flag in the header. Its payload is undefined. A row counts as
  completed when the tag of its last word has been popped by returning
  data. Closing words enter the read path behind every word already in it.
  The partitions' buffer credits are kept, so a buffer that is still being
  filtered is never given a new row. Returns that arrive within ``T_RL`` +
  6 cycles after the abort are discarded. ``EVENTS.ABORT`` is set. With no scan running, ``mc_rst_n`` alone changes no core state.

APB registers
-------------

Accesses to core registers cross to ``clk_core`` by a request and
acknowledge handshake, so every access takes wait states (about six
``pclk`` cycles). Reserved addresses read 0 and ignore writes, without an
error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5FE0_00nn
     - nn = ``LANES``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``OWNER`` (engine owns the DFI), [2]
       ``QUEUE_FULL``, [5:3] ``QUEUE_COUNT``, [6] ``RECOVERY``
   * - 0x008
     - ``EVENTS``
     - W1C
     - 0
     - [0] ``ABORT`` (scan aborted by ``mc_rst_n``), [1] ``UNCORRECTABLE``
   * - 0x00C
     - ``ECC_CORR``
     - RO, write clears
     - 0
     - corrected single errors, saturating at 0xFFFF_FFFF
   * - 0x010
     - ``ECC_UNCORR``
     - RO, write clears
     - 0
     - beats with a double error, saturating
   * - 0x014
     - ``ROWS_READ``
     - RO, write clears
     - 0
     - rows read whole into staging (an aborted row is not counted)
   * - 0x020 to 0x04C
     - ``T_RCD``, ``T_RP``, ``T_RAS``, ``T_RC``, ``T_RRD_S``,
       ``T_RRD_L``, ``T_FAW``, ``T_CCD_S``, ``T_CCD_L``, ``T_RTP``,
       ``T_RL``, ``T_GRANT``
     - RW
     - 23, 23, 45, 68, 4, 7, 16, 4, 7, 11, 23, 413
     - [9:0] DDR5 timing in ``clk_core`` cycles, ``T_RL`` in [5:0]
   * - 0x060
     - ``DESC_BANKS``
     - RW
     - 0
     - [4:0], [9:5], [14:10], [19:15] banks 0 to 3 as {BG[2:0], BA[1:0]},
       [21:20] bank count minus 1, [25:24] subchannel mask (bit 0 a,
       bit 1 b)
   * - 0x064
     - ``DESC_ROW``
     - RW
     - 0
     - [15:0] first row
   * - 0x068
     - ``DESC_COUNT``
     - RW
     - 0
     - [15:0] rows in each bank, [23:16] descriptor ID
   * - 0x06C
     - ``DESC_PUSH``
     - WO
     -
     - a write queues ``DESC_BANKS``, ``DESC_ROW`` and ``DESC_COUNT``,
       reads return 0
   * - 0x800 to 0xFFF
     - program window
     - WO
     -
     - word ``paddr[10:2]`` of the predicate program, reads return 0

Bits outside the listed fields read 0 and ignore writes.

``BUSY`` is 1 while a descriptor is queued or being read, while any row
given to a partition has not come back, and while the recovery runs. A
row comes back once its buffer's ``row_free`` pulse has been seen and its
packet's header has reached the merge, since the sequencer reuses the
buffer only then. With ``res_ready`` low, ``BUSY`` can therefore stay 1
after every row has been filtered. Writes to the timing registers and to the program
window are refused with ``apb_pslverr`` while ``BUSY`` is 1, and change
nothing. A push is refused with ``apb_pslverr`` when the queue is full
(four entries), when the row count is 0, when the subchannel mask is 0, or
when two listed banks are equal. The descriptor being read is not one of
the four entries. The sequencer takes the queue's head before any grant,
so ``QUEUE_COUNT`` counts only the queued descriptors and five descriptors
can be accepted. ``STATUS``, ``EVENTS`` and the counters can be read
whatever ``BUSY`` is.

A descriptor reads, on each subchannel in its mask, the rows ``DESC_ROW``
to ``DESC_ROW + count - 1`` of each listed bank. Rows past 65535 wrap. The
engine requests the DFI while a descriptor is queued, and releases it when
the queue is empty and every row has been read and precharged. The order
in which rows are read and given to partitions is free. In this design
subchannel a's rows go to ``u_part0`` and ``u_part1`` and subchannel b's
to ``u_part2`` and ``u_part3``.

Where requests meet
-------------------

- A write that clears ``EVENTS`` or a counter in the cycle in which the
  hardware sets or counts: the new event is kept, and the counter holds
  that cycle's count.
- A push and the sequencer taking the queue head in one cycle: both take
  effect, and the queue count does not change.
- The controller's commands while the engine owns the DFI are dropped.
  ``mc_dfi_wrdata_en`` is then forced low at the PHY.
- ``mc_scan_gnt`` falling in the cycle in which the engine drops
  ``mc_scan_req``: the release completes, and the DFI returns to the
  controller.
- Packets from several partitions wait for a lane. The choice between
  them is free, and one lane carries one packet from start to end.
- ``res_ready`` low stalls both lanes. No word is lost, and the
  partitions stall once the overflow buffers are full.

DFI ownership
-------------

Ownership changes by a four-phase handshake. The engine raises
``mc_scan_req``. The controller precharges all banks, receives the data of
its last RD, completes its own timings and raises ``mc_scan_gnt``. The engine owns the DFI from the cycle
after it sees ``mc_scan_gnt`` high, and waits ``T_GRANT`` cycles before its
first command, which covers ``tRP`` or ``tRFC`` of the controller's last
command. To take the DFI back, the controller drops ``mc_scan_gnt``. The
engine then completes every row in which it has issued a RD, precharges
its open banks and waits ``T_RP`` and ``T_RL`` + 6 after its last PRE and
RD. It then drops ``mc_scan_req``, and the controller owns the DFI from
that cycle on. The engine also drops ``mc_scan_req`` when it has nothing
left to read. It raises it again only after ``mc_scan_gnt`` has fallen.

While the controller owns the DFI, the pass-through registers every
``mc_dfi_`` input once on its way to the PHY and every PHY output once on
its way to ``mc_dfi_rddata*``: exactly one cycle each way. While the
engine owns it, the sequencer drives the PHY and ``mc_dfi_rddata_valid_*``
are held at 0.

DFI command format
------------------

Each subchannel carries at most one command a core cycle. A command starts
in phase 0 (``cs_n_p0`` = 0). Phase 1 carries the second half of a
two-cycle command, with ``cs_n_p1`` = 1. CA bits are numbered CA13 to CA0.

.. list-table::
   :header-rows: 1

   * - command
     - phase 0 CA
     - phase 1 CA
   * - ACT
     - [1:0] = 00, [5:2] = R[3:0], [7:6] = BA, [10:8] = BG, [13:11] = 0
     - [11:0] = R[15:4], [13:12] = 0
   * - RD
     - [4:0] = 11101, [5] = 1, [7:6] = BA, [10:8] = BG, [13:11] = 0
     - [8:0] = C[10:2], [9] = 1, [10] = 1, [13:11] = 0
   * - WR
     - [4:0] = 01101, otherwise as RD
     - as RD
   * - PREpb
     - [4:0] = 11011, [7:6] = BA, [10:8] = BG, others 0
     - deselect
   * - PREab
     - [4:0] = 01011, [10] = 0, others 0
     - deselect
   * - REFab
     - [4:0] = 10011, [10] = 0, others 0
     - deselect

A row is 1024 columns of 4 KB across the subchannel. A BL16 burst covers
16 columns, C[3:0] = 0, and brings 512 bits of data, which are four row
words. Word ``w`` of a row comes from burst ``w / 4`` (C[10:4]) as its
word ``w % 4``.

Read data
---------

If the PHY samples a RD at clock edge ``n``, it drives the burst's four
words after edges ``n + T_RL`` to ``n + T_RL + 3`` with
``dfi_rddata_valid_x_p0`` and ``_p1`` high. Each word carries four beats
of 40 bits: beat 0 in ``rddata_p0[39:0]``, beat 1 in ``rddata_p0[79:40]``,
beat 2 in ``rddata_p1[39:0]``, beat 3 in ``rddata_p1[79:40]``. A beat holds
32 data bits in [31:0] and 8 check bits in [39:32]. The corrected row
word holds beat ``i``'s data in bits ``32 i + 31`` to ``32 i``.

ECC
---

Each beat is a (40,32) SEC-DED code word. Data bit ``j`` has the syndrome
column given below, check bit ``k`` has the column with bit ``k`` alone.
The syndrome is the XOR of the columns of all bits that are set. A zero
syndrome is clean. A syndrome equal to a column is a single error in that
bit, which is corrected and counted in ``ECC_CORR``. Any other syndrome is
uncorrectable: the data passes as read, ``ECC_UNCORR`` counts the beat and
``EVENTS.UNCORRECTABLE`` is set.

.. list-table::
   :header-rows: 1

   * - data bits
     - syndrome columns (hex)
   * - 0 to 7
     - 07 0B 0D 0E 13 15 16 19
   * - 8 to 15
     - 1A 1C 23 25 26 29 2A 2C
   * - 16 to 23
     - 31 32 34 38 43 45 46 49
   * - 24 to 31
     - 4A 4C 51 52 54 58 61 62

Predicate program
-----------------

Each partition holds one program, written through the program window. All
four partitions get every write. The program words are reset to 0.

.. list-table::
   :header-rows: 1

   * - word (``cfg_addr``)
     - fields
   * - 0x000 + 8c
     - column c: [11:0] bit offset in the record, [17:12] width minus 1,
       [20:18] operation, [21] projected
   * - 0x001 + 8c, 0x002 + 8c
     - column c: constant A, low and high 32 bits
   * - 0x003 + 8c, 0x004 + 8c
     - column c: constant B, low and high 32 bits
   * - 0x080 + t
     - term t (0 to 3): two bits a column, column c in [2c+1:2c]; 0
       ignore, 1 true, 2 complement, 3 ignore
   * - 0x090
     - [3:0] term enables, [8:4] column count N (1 to 16), [20:9] record
       length L in bits minus 1

A column's field is the ``w`` bits of the record starting at its offset,
least significant bit first, taken as an unsigned number. Operations: 0
equal A, 1 not equal A, 2 less than A, 3 greater or equal A, 4 range (A
at most the field at most B), 5 outside that range, 6 and 7 always false.
Constants are compared as 64-bit unsigned numbers.

A term is true when each of its true literals has a true column and each
complement literal a false one. Literals of columns at or above N are
ignored. A record passes when any enabled term is true, so no enabled term
means no record passes.

A program is valid when L is a multiple of 8 from 8 to 4096, N is 1 to
16, and each column ends inside the record and later than the column
before it: ``offset(c) + width(c) <= L`` and ``offset(c) + width(c) >
offset(c-1) + width(c-1)``. Fields may overlap. The engine's results are
undefined for a program that is not valid, and such a program can stop a
partition until ``rst_n``.

Row bit ``i`` is bit ``i % 128`` of row word ``i / 128``. Record ``k``
starts at row bit ``k L``, and a row holds ``K = floor(32768 / L)``
records. The bits after the last whole record are not read.

Throughput: a partition filters a row word in one cycle when at most
``LANES`` fields end in it and its records add at most 128 payload bits.
A record adds its pass bit and, if it passes, the widths of its projected
columns, all in the word in which its last column ends. A word in which
``F`` fields end takes at least ``ceil(F / LANES)`` cycles, and one whose
records add ``B`` bits at least ``ceil(B / 128)``. These figures hold
while ``out_ready`` is high and the result buffer holds no word. When every word
of a row takes one cycle, the row takes 256 cycles and at most 8 more, and
fewer when its last record ends before word 255.

Result packets
--------------

A partition sends one packet for each row: a header word, the payload and
a trailer word, with ``out_last`` on the trailer. The payload is a bit
stream. For each record in order, it holds the record's pass bit and, if
the record passes, its projected fields in column order, each of its own
width, least significant bit first. The stream fills payload word bits
from bit 0 of the first word upward, and the last word is padded with
zeros. A row whose payload is empty has no payload words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - [0]
     - staging buffer of the row
   * - header
     - [1]
     - ``aborted`` (set at the top)
   * - header
     - [3:2]
     - partition (set at the top)
   * - header
     - [11:4]
     - descriptor ID (set at the top)
   * - header
     - [12]
     - subchannel, 0 for a (set at the top)
   * - header
     - [17:13]
     - bank {BG, BA} (set at the top)
   * - header
     - [33:18]
     - row (set at the top)
   * - trailer
     - [15:0]
     - records in the row, K
   * - trailer
     - [31:16]
     - records that passed
   * - trailer
     - [55:32]
     - payload length in bits

All other header and trailer bits are 0. The partition sends the header
with bit 0 (its staging buffer) and all others 0, and the top fills in the
rest.

On ``res_``, each lane carries whole packets, one after another, from one
partition at a time, and each lane carries at most 128 bits a cycle. A
lane stays with its packet until the last word, so a packet that its
partition is still filtering leaves at that filter's rate. At full
selectivity the bench measured 90.2 bits a cycle in each lane over its
packets (``FIGURE result_bits_per_lane_cycle``): 127 bits a cycle for a
packet held in ``u_result`` and 65 for one cut through from its filter. A
scan whose results exceed what the lanes carry fills the overflow buffers
and then slows the scan. The workload's program keeps the payload below
128 bits a cycle for each lane.
